// --------------------------------------------------------------
// crag_bank_filter.sv   Recent-address filter and output-queue room
// --------------------------------------------------------------
module crag_bank_filter
  import crag_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // Candidate register
  input  logic [SUCCESSORS-1:0]             candidate_valid,
  input  logic [SUCCESSORS-1:0][ADDR_W-1:0] candidate_addr,
  input  logic [TENANT_W-1:0]               candidate_tenant,

  // Flush
  input  logic                              discard_valid,
  input  logic [TENANT_W-1:0]               discard_tenant,
  input  logic                              squash_valid,
  input  logic [TENANT_W-1:0]               squash_tenant,

  // Output queue slots in use
  input  logic [3:0]                        queue_used,

  // Accepted candidates, in candidate order
  output logic                              pass_any,
  output logic [SUCCESSORS-1:0]             pass_valid,
  output logic [SUCCESSORS-1:0][ADDR_W-1:0] pass_addr,
  output logic [TENANT_W-1:0]               pass_tenant,

  output logic [1:0]                        queue_drops,
  output logic [1:0]                        filter_drops
);

  localparam int PTR_W = $clog2(FILTER_DEPTH);

  localparam logic [PTR_W-1:0] LAST_ENTRY = PTR_W'(FILTER_DEPTH - 1);

  logic [FILTER_DEPTH-1:0]  entry_valid;
  logic [1:0]               entry_age     [FILTER_DEPTH];
  logic [TENANT_W-1:0]      entry_tenant  [FILTER_DEPTH];
  logic [ADDR_W-1:0]        entry_addr    [FILTER_DEPTH];
  logic [PTR_W-1:0]         write_ptr;
  logic [7:0]               tick_counter;
  logic                     tick;

  logic                     squashed;
  logic [SUCCESSORS-1:0]    live;
  logic [SUCCESSORS-1:0]    fresh;
  logic [SUCCESSORS-1:0]    repeat_in_hit;
  logic [SUCCESSORS-1:0]    repeat_in_filter;
  logic [SUCCESSORS-1:0]    keep;
  logic [SUCCESSORS-1:0]    no_room;
  logic [SUCCESSORS-1:0]    room;
  logic [FILTER_DEPTH-1:0]  at_slot [SUCCESSORS];
  logic [FILTER_DEPTH-1:0]  take    [SUCCESSORS];
  logic [SUCCESSORS-1:0]    repeated;
  logic [FILTER_DEPTH-1:0]  same_tenant;
  logic [1:0]               pass_count;
  logic [PTR_W-1:0]         slot_ptr [SUCCESSORS+1];
  logic                     gate_enable;
  logic                     gated_clk;

  // Repeats within the hit and against the filter
  assign squashed = squash_valid & (candidate_tenant == squash_tenant);
  assign live     = squashed ? '0 : candidate_valid;

  always_comb begin
    for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
      same_tenant[entry] = entry_valid[entry] & (entry_tenant[entry] == candidate_tenant);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SUCCESSORS; slot++) begin
      repeat_in_hit[slot]    = 1'b0;
      repeat_in_filter[slot] = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        repeat_in_hit[slot] = repeat_in_hit[slot] | (live[earlier] & (candidate_addr[earlier] == candidate_addr[slot]));
      end
      for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
        repeat_in_filter[slot] = repeat_in_filter[slot] | (same_tenant[entry] & (entry_addr[entry] == candidate_addr[slot]));
      end
      fresh[slot] = live[slot] & ~repeat_in_hit[slot] & ~repeat_in_filter[slot];
    end
  end

  // Output-queue room, oldest candidate first
  assign room[0] = (queue_used < 4'(OUTQ_DEPTH));
  assign room[1] = (queue_used < 4'(OUTQ_DEPTH - 1));
  assign room[2] = (queue_used < 4'(OUTQ_DEPTH - 2));

  assign keep[0] = fresh[0] & room[0];
  assign keep[1] = fresh[1] & (fresh[0] ? room[1] : room[0]);
  assign keep[2] = fresh[2] & ((fresh[0] & fresh[1]) ? room[2] : ((fresh[0] | fresh[1]) ? room[1] : room[0]));

  assign repeated     = live & ~fresh;
  assign no_room      = fresh & ~keep;
  assign filter_drops = 2'(repeated[0]) + 2'(repeated[1]) + 2'(repeated[2]);
  assign queue_drops  = 2'(no_room[0]) + 2'(no_room[1]) + 2'(no_room[2]);

  assign pass_any    = |candidate_valid;
  assign pass_valid  = keep;
  assign pass_addr   = candidate_addr;
  assign pass_tenant = candidate_tenant;
  assign pass_count  = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);

  // Entry positions: each accepted candidate takes the next entry after the write pointer
  always_comb begin
    slot_ptr[0] = write_ptr;
    for (int slot = 1; slot <= SUCCESSORS; slot++) begin
      slot_ptr[slot] = (slot_ptr[slot-1] == LAST_ENTRY) ? '0 : slot_ptr[slot-1] + PTR_W'(1);
    end
  end

  always_comb begin
    for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
      at_slot[0][entry] = (slot_ptr[0] == PTR_W'(entry));
      at_slot[1][entry] = (slot_ptr[1] == PTR_W'(entry));
      at_slot[2][entry] = (slot_ptr[2] == PTR_W'(entry));
      take[0][entry]    = keep[0] & at_slot[0][entry];
      take[1][entry]    = keep[1] & (keep[0] ? at_slot[1][entry] : at_slot[0][entry]);
      take[2][entry]    = keep[2] & ((keep[0] & keep[1]) ? at_slot[2][entry]
                                   : ((keep[0] | keep[1]) ? at_slot[1][entry] : at_slot[0][entry]));
    end
  end

  // Expiry tick
  assign tick = (tick_counter == 8'hff);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_counter <= '0;
    end else begin
      tick_counter <= tick_counter + 8'd1;
    end
  end

  // Entry clock gate
  assign gate_enable = reset | (|candidate_valid) | tick | discard_valid;

  crag_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= slot_ptr[pass_count];
    end
  end

  // Entries: written at age 0, aged and expired at each tick
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
      if (reset) begin
        entry_valid[entry]  <= 1'b0;
        entry_age[entry]    <= '0;
        entry_tenant[entry] <= '0;
        entry_addr[entry]   <= '0;
      end else if (take[0][entry] || take[1][entry] || take[2][entry]) begin
        entry_valid[entry]  <= 1'b1;
        entry_age[entry]    <= '0;
        entry_tenant[entry] <= candidate_tenant;
        entry_addr[entry]   <= take[0][entry] ? candidate_addr[0] : (take[1][entry] ? candidate_addr[1] : candidate_addr[2]);
      end else begin
        if ((discard_valid && (entry_tenant[entry] == discard_tenant)) || (tick && (entry_age[entry] == 2'd3))) begin
          entry_valid[entry] <= 1'b0;
        end
        if (tick && (entry_age[entry] != 2'd3)) begin
          entry_age[entry] <= entry_age[entry] + 2'd1;
        end
      end
    end
  end

endmodule
