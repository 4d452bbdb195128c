// --------------------------------------------------------------
// crag_top_issue.sv   Issue queue and prefetch output register
// --------------------------------------------------------------
module crag_top_issue
  import crag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the arbiter
  input  logic                  push_valid,
  input  logic [ADDR_W-1:0]     push_addr,
  input  logic [TENANT_W-1:0]   push_tenant,
  output logic                  room,

  // Slot under flush
  input  logic                  flush_active,
  input  logic [TENANT_W-1:0]   flush_tenant,

  // Prefetch output register
  input  logic                  pf_ready,
  output logic                  pf_valid_q,
  output logic [ADDR_W-1:0]     pf_addr_q,
  output logic [TENANT_W-1:0]   pf_tenant_q
);

  localparam int FILL_W = $clog2(ISSUE_DEPTH + 1);

  logic [ISSUE_DEPTH-1:0]                 tail_select;
  logic [ISSUE_DEPTH-1:0]                 head_select;
  logic [FILL_W-1:0]                      entry_count;
  logic [ISSUE_DEPTH-1:0]                 entry_valid;
  logic [ISSUE_DEPTH-1:0][ADDR_W-1:0]     entry_addr;
  logic [ISSUE_DEPTH-1:0][TENANT_W-1:0]   entry_tenant;
  logic [ISSUE_DEPTH-1:0]                 entry_write;
  logic [ISSUE_DEPTH-1:0]                 entry_kill;
  logic [ISSUE_DEPTH-1:0]                 entry_clk;

  logic [ADDR_W-1:0]                      head_addr;
  logic [TENANT_W-1:0]                    head_tenant;
  logic                                   head_live;
  logic                                   pf_open;
  logic                                   pf_load;
  logic                                   pop;

  assign room = (entry_count != FILL_W'(ISSUE_DEPTH));

  // ------------------------------------------------------------
  // Head of the queue
  // ------------------------------------------------------------
  assign head_live = |(head_select & entry_valid & ~entry_kill);

  always_comb begin
    head_addr   = '0;
    head_tenant = '0;
    for (int i = 0; i < ISSUE_DEPTH; i++) begin
      head_addr   = head_addr | ({ADDR_W{head_select[i]}} & entry_addr[i]);
      head_tenant = head_tenant | ({TENANT_W{head_select[i]}} & entry_tenant[i]);
    end
  end

  assign pf_open = !pf_valid_q || pf_ready;
  assign pf_load = head_live && pf_open;

  // A dead head is discarded without waiting for the output register
  assign pop = (entry_count != '0) && (pf_load || !head_live);

  // ------------------------------------------------------------
  // Entry writes and kills
  // ------------------------------------------------------------
  assign entry_write = tail_select & {ISSUE_DEPTH{push_valid}};

  for (genvar i = 0; i < ISSUE_DEPTH; i++) begin : g_entry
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
      addr_q   <= push_addr;
      tenant_q <= push_tenant;
    end

    assign entry_addr[i]   = addr_q;
    assign entry_tenant[i] = tenant_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ISSUE_DEPTH; i++) begin
        if (entry_write[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (entry_kill[i] || (pop && head_select[i])) begin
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
      tail_select <= ISSUE_DEPTH'(1);
      head_select <= ISSUE_DEPTH'(1);
      entry_count <= '0;
    end else begin
      if (push_valid) begin
        tail_select <= {tail_select[ISSUE_DEPTH-2:0], tail_select[ISSUE_DEPTH-1]};
      end
      if (pop) begin
        head_select <= {head_select[ISSUE_DEPTH-2:0], head_select[ISSUE_DEPTH-1]};
      end
      entry_count <= entry_count + FILL_W'(push_valid) - FILL_W'(pop);
    end
  end

  // ------------------------------------------------------------
  // Prefetch output register
  // ------------------------------------------------------------
  // The data loads whenever the register is open, so the late head check
  // reaches only the valid bit. It is masked with that check so that an
  // unwritten entry never shows on the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid_q  <= 1'b0;
      pf_addr_q   <= '0;
      pf_tenant_q <= '0;
    end else if (pf_open) begin
      pf_valid_q  <= head_live;
      pf_addr_q   <= head_addr & {ADDR_W{head_live}};
      pf_tenant_q <= head_tenant & {TENANT_W{head_live}};
    end
  end

endmodule
