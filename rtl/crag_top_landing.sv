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

  localparam int PTR_W   = $clog2(LAND_DEPTH);
  localparam int FILL_W  = $clog2(LAND_DEPTH + 1);

  logic [PTR_W-1:0]                       write_ptr;
  logic [PTR_W-1:0]                       read_ptr;
  logic [FILL_W-1:0]                     entry_count;
  logic [LAND_DEPTH-1:0]                  entry_valid;
  logic [LAND_DEPTH-1:0][ADDR_W-1:0]      entry_addr;
  logic [LAND_DEPTH-1:0][TENANT_W-1:0]    entry_tenant;
  logic [LAND_DEPTH-1:0]                  entry_write;
  logic [LAND_DEPTH-1:0]                  entry_kill;
  logic [LAND_DEPTH-1:0]                  entry_clk;

  logic                                   head_valid;
  logic                                   head_live;
  logic                                   pop;

  // ------------------------------------------------------------
  // Head of the buffer
  // ------------------------------------------------------------
  assign head_valid   = entry_valid[read_ptr];
  assign head_addr    = entry_addr[read_ptr];
  assign head_tenant  = entry_tenant[read_ptr];
  assign head_live    = head_valid && !(flush_active && (head_tenant == flush_tenant));
  assign head_request = head_live;

  // A dead head (killed or of the slot under flush) leaves without a grant
  assign pop = (entry_count != '0) && (grant || !head_live);

  // ------------------------------------------------------------
  // Entry writes and kills
  // ------------------------------------------------------------
  // Every candidate is written, because the bank only sends with credit.
  // A candidate of the slot under flush is killed at the next edge and
  // its credit returns when it leaves the head.
  for (genvar i = 0; i < LAND_DEPTH; i++) begin : g_entry
    assign entry_write[i] = cand_valid && (write_ptr == PTR_W'(i));
    assign entry_kill[i]  = flush_active && (entry_tenant[i] == flush_tenant);

    crag_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ADDR_W-1:0]   addr_q;
    logic [TENANT_W-1:0] tenant_q;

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
        end else if (entry_kill[i] || (pop && (read_ptr == PTR_W'(i)))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Pointers and count
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      entry_count <= '0;
    end else begin
      if (cand_valid) begin
        write_ptr <= (write_ptr == PTR_W'(LAND_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(LAND_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      entry_count <= entry_count + FILL_W'(cand_valid) - FILL_W'(pop);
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
