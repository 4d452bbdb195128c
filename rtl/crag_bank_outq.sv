// --------------------------------------------------------------
// crag_bank_outq.sv   Output queue, credit and candidate port
// --------------------------------------------------------------
module crag_bank_outq
  import crag_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // Accepted candidates, in candidate order
  input  logic                              pass_any,
  input  logic [SUCCESSORS-1:0]             pass_valid,
  input  logic [SUCCESSORS-1:0][ADDR_W-1:0] pass_addr,
  input  logic [TENANT_W-1:0]               pass_tenant,

  // Flush
  input  logic                              discard_valid,
  input  logic [TENANT_W-1:0]               discard_tenant,
  input  logic                              squash_valid,
  input  logic [TENANT_W-1:0]               squash_tenant,

  output logic [3:0]                        queue_used,

  // Candidate port
  input  logic                              credit_return,
  output logic                              cand_valid,
  output logic [ADDR_W-1:0]                 cand_addr,
  output logic [TENANT_W-1:0]               cand_tenant
);

  localparam int PTR_W    = $clog2(OUTQ_DEPTH);
  localparam int CREDIT_W = $clog2(LAND_DEPTH + 1);

  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(OUTQ_DEPTH - 1);

  logic [OUTQ_DEPTH-1:0]    entry_valid;
  logic [TENANT_W-1:0]      entry_tenant [OUTQ_DEPTH];
  logic [ADDR_W-1:0]        entry_addr   [OUTQ_DEPTH];
  logic [PTR_W-1:0]         head;
  logic [PTR_W-1:0]         tail;
  logic [PTR_W-1:0]         slot_ptr [SUCCESSORS+1];
  logic [1:0]               pass_count;
  logic [OUTQ_DEPTH-1:0]    at_slot [SUCCESSORS];
  logic [OUTQ_DEPTH-1:0]    take    [SUCCESSORS];
  logic [CREDIT_W-1:0]      credit;

  logic                     head_live;
  logic                     send;
  logic                     pop;
  logic                     gate_enable;
  logic                     gated_clk;

  assign pass_count = 2'(pass_valid[0]) + 2'(pass_valid[1]) + 2'(pass_valid[2]);

  // Entry positions: each accepted candidate takes the next slot after the tail
  always_comb begin
    slot_ptr[0] = tail;
    for (int slot = 1; slot <= SUCCESSORS; slot++) begin
      slot_ptr[slot] = (slot_ptr[slot-1] == LAST_SLOT) ? '0 : slot_ptr[slot-1] + PTR_W'(1);
    end
  end

  always_comb begin
    for (int slot = 0; slot < OUTQ_DEPTH; slot++) begin
      at_slot[0][slot] = (slot_ptr[0] == PTR_W'(slot));
      at_slot[1][slot] = (slot_ptr[1] == PTR_W'(slot));
      at_slot[2][slot] = (slot_ptr[2] == PTR_W'(slot));
      take[0][slot]    = pass_valid[0] & at_slot[0][slot];
      take[1][slot]    = pass_valid[1] & (pass_valid[0] ? at_slot[1][slot] : at_slot[0][slot]);
      take[2][slot]    = pass_valid[2] & ((pass_valid[0] & pass_valid[1]) ? at_slot[2][slot]
                                        : ((pass_valid[0] | pass_valid[1]) ? at_slot[1][slot] : at_slot[0][slot]));
    end
  end

  // Head: send with credit, skip an entry that a flush removed
  assign head_live = (queue_used != '0) & entry_valid[head]
                   & ~(squash_valid & (entry_tenant[head] == squash_tenant));
  assign send      = head_live & (credit != '0);
  assign pop       = (queue_used != '0) & (send | ~head_live);

  // Storage clock gate
  assign gate_enable = reset | pass_any | pop | discard_valid;

  crag_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head       <= '0;
      tail       <= '0;
      queue_used <= '0;
    end else begin
      if (pop) begin
        head <= (head == LAST_SLOT) ? '0 : head + PTR_W'(1);
      end
      tail       <= slot_ptr[pass_count];
      queue_used <= queue_used + 4'(pass_count) - 4'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < OUTQ_DEPTH; slot++) begin
      if (reset) begin
        entry_valid[slot]  <= 1'b0;
        entry_tenant[slot] <= '0;
        entry_addr[slot]   <= '0;
      end else if (take[0][slot] || take[1][slot] || take[2][slot]) begin
        entry_valid[slot]  <= 1'b1;
        entry_tenant[slot] <= pass_tenant;
        entry_addr[slot]   <= take[0][slot] ? pass_addr[0] : (take[1][slot] ? pass_addr[1] : pass_addr[2]);
      end else if (discard_valid && (entry_tenant[slot] == discard_tenant)) begin
        entry_valid[slot]  <= 1'b0;
      end
    end
  end

  // Credit and output register
  always_ff @(posedge clk) begin
    if (reset) begin
      credit      <= CREDIT_W'(LAND_DEPTH);
      cand_valid  <= 1'b0;
      cand_addr   <= '0;
      cand_tenant <= '0;
    end else begin
      credit     <= credit - CREDIT_W'(send) + CREDIT_W'(credit_return);
      cand_valid <= send;
      if (send) begin
        cand_addr   <= entry_addr[head];
        cand_tenant <= entry_tenant[head];
      end
    end
  end

endmodule
