// --------------------------------------------------------------
// crag_top_landing.sv   Landing buffer and credit return of one bank
// --------------------------------------------------------------
module crag_top_landing
  import crag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Candidates from the bank
  input  logic                  cand_valid,
  input  logic [ADDR_W-1:0]     cand_addr,
  input  logic [TENANT_W-1:0]   cand_tenant,
  output logic                  cand_credit,

  // Slot under flush
  input  logic                  flush_active,
  input  logic [TENANT_W-1:0]   flush_tenant,

  // Arbiter
  input  logic                  grant,
  output logic                  head_request,
  output logic [ADDR_W-1:0]     head_addr,
  output logic [TENANT_W-1:0]   head_tenant
);

  localparam int FILL_W = $clog2(LAND_DEPTH + 1);

  logic [LAND_DEPTH-1:0]                  write_select;
  logic [LAND_DEPTH-1:0]                  read_select;
  logic [FILL_W-1:0]                      entry_count;
  logic [LAND_DEPTH-1:0]                  entry_valid;
  logic [LAND_DEPTH-1:0][ADDR_W-1:0]      entry_addr;
  logic [LAND_DEPTH-1:0][TENANT_W-1:0]    entry_tenant;
  logic [LAND_DEPTH-1:0]                  entry_write;
  logic [LAND_DEPTH-1:0]                  entry_kill;
  logic [LAND_DEPTH-1:0]                  entry_clk;

  logic                                   head_live;
  logic                                   pop;
  logic [FILL_W-1:0]                      count_after_pop;

  // ------------------------------------------------------------
  // Head of the buffer
  // ------------------------------------------------------------
  // The pointers are one-hot so that the head is a single AND-OR level.
  // The request leaves out the flush compare to keep it short: an entry of
  // the slot is killed at the next edge, and one that moves to the issue
  // queue in that cycle is killed there before it can reach the output.
  assign head_live = |(read_select & entry_valid);

  always_comb begin
    head_addr   = '0;
    head_tenant = '0;
    for (int i = 0; i < LAND_DEPTH; i++) begin
      head_addr   = head_addr | ({ADDR_W{read_select[i]}} & entry_addr[i]);
      head_tenant = head_tenant | ({TENANT_W{read_select[i]}} & entry_tenant[i]);
    end
  end

  assign head_request = head_live;

  // A killed head leaves without a grant
  assign pop = (entry_count != '0) && (grant || !head_live);

  // ------------------------------------------------------------
  // Entry writes and kills
  // ------------------------------------------------------------
  // Every candidate is written, because the bank only sends with credit.
  // A candidate of the slot under flush is killed at the next edge and
  // its credit returns when it leaves the head.
  assign entry_write = write_select & {LAND_DEPTH{cand_valid}};

  for (genvar i = 0; i < LAND_DEPTH; i++) begin : g_entry
    logic [ADDR_W-1:0]   addr_q;
    logic [TENANT_W-1:0] tenant_q;

    assign entry_kill[i] = flush_active && (entry_tenant[i] == flush_tenant);

    crag_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      addr_q   <= cand_addr;
      tenant_q <= cand_tenant;
    end

    assign entry_addr[i]   = addr_q;
    assign entry_tenant[i] = tenant_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < LAND_DEPTH; i++) begin
        if (entry_write[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (entry_kill[i] || (pop && read_select[i])) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Pointers and count
  // ------------------------------------------------------------
  // The candidate valid comes from the far end of the row, so it only
  // selects between counts prepared from the pop.
  assign count_after_pop = entry_count - FILL_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= LAND_DEPTH'(1);
      read_select  <= LAND_DEPTH'(1);
      entry_count  <= '0;
    end else begin
      if (cand_valid) begin
        write_select <= {write_select[LAND_DEPTH-2:0], write_select[LAND_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[LAND_DEPTH-2:0], read_select[LAND_DEPTH-1]};
      end
      if (cand_valid) begin
        entry_count <= count_after_pop + 1'b1;
      end else begin
        entry_count <= count_after_pop;
      end
    end
  end

  // ------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------
  // At most one entry leaves per cycle, so one pulse per cycle covers
  // every credit and no count of owed credits is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_credit <= 1'b0;
    end else begin
      cand_credit <= pop;
    end
  end

endmodule
