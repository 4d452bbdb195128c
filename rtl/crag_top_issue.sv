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

  localparam int PTR_W   = $clog2(ISSUE_DEPTH);
  localparam int FILL_W  = $clog2(ISSUE_DEPTH + 1);

  logic [PTR_W-1:0]                       tail_ptr;
  logic [PTR_W-1:0]                       head_ptr;
  logic [FILL_W-1:0]                     entry_count;
  logic [ISSUE_DEPTH-1:0]                 entry_valid;
  logic [ISSUE_DEPTH-1:0][ADDR_W-1:0]     entry_addr;
  logic [ISSUE_DEPTH-1:0][TENANT_W-1:0]   entry_tenant;
  logic [ISSUE_DEPTH-1:0]                 entry_write;
  logic [ISSUE_DEPTH-1:0]                 entry_kill;
  logic [ISSUE_DEPTH-1:0]                 entry_clk;

  logic                                   head_valid;
  logic [ADDR_W-1:0]                      head_addr;
  logic [TENANT_W-1:0]                    head_tenant;
  logic                                   head_live;
  logic                                   pf_load;
  logic                                   pop;

  assign room = (entry_count != FILL_W'(ISSUE_DEPTH));

  // ------------------------------------------------------------
  // Head of the queue
  // ------------------------------------------------------------
  assign head_valid  = entry_valid[head_ptr];
  assign head_addr   = entry_addr[head_ptr];
  assign head_tenant = entry_tenant[head_ptr];
  assign head_live   = head_valid && !(flush_active && (head_tenant == flush_tenant));

  assign pf_load = head_live && (!pf_valid_q || pf_ready);

  // A dead head is discarded without waiting for the output register
  assign pop = (entry_count != '0) && (pf_load || !head_live);

  // ------------------------------------------------------------
  // Entry writes and kills
  // ------------------------------------------------------------
  for (genvar i = 0; i < ISSUE_DEPTH; i++) begin : g_entry
    assign entry_write[i] = push_valid && (tail_ptr == PTR_W'(i));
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
        end else if (entry_kill[i] || (pop && (head_ptr == PTR_W'(i)))) begin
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
      tail_ptr    <= '0;
      head_ptr    <= '0;
      entry_count <= '0;
    end else begin
      if (push_valid) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 1'b1;
      end
      entry_count <= entry_count + FILL_W'(push_valid) - FILL_W'(pop);
    end
  end

  // ------------------------------------------------------------
  // Prefetch output register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid_q  <= 1'b0;
      pf_addr_q   <= '0;
      pf_tenant_q <= '0;
    end else if (pf_load) begin
      pf_valid_q  <= 1'b1;
      pf_addr_q   <= head_addr;
      pf_tenant_q <= head_tenant;
    end else if (pf_ready) begin
      pf_valid_q  <= 1'b0;
    end
  end

endmodule
