// --------------------------------------------------------------
// bank_queue_proof.sv   Filter and output queue ignore idle slots
// --------------------------------------------------------------
// Two copies of the filter and output queue see the same inputs, but
// for the address of a candidate slot that is not valid, which each
// copy takes freely. Both give the same outputs and keep the same
// state, so an address in such a slot never reaches the bank's ports.

module bank_queue_proof
  import crag_pkg::*;
(
  input logic                              reset_in,
  input logic [SUCCESSORS-1:0]             candidate_valid_in,
  input logic [SUCCESSORS-1:0][ADDR_W-1:0] first_addr_in,
  input logic [SUCCESSORS-1:0][ADDR_W-1:0] second_addr_in,
  input logic [TENANT_W-1:0]               candidate_tenant_in,
  input logic                              purge_valid_in,
  input logic [TENANT_W-1:0]               purge_tenant_in,
  input logic                              squash_valid_in,
  input logic [TENANT_W-1:0]               squash_tenant_in,
  input logic                              credit_in
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // ------------------------------------------------------------
  // Inputs, held for a whole cycle
  // ------------------------------------------------------------
  // The clock gates latch their enables while the clock is low, so the
  // free inputs change only at the rising edge, as register outputs do.
  logic                                    reset;
  logic [SUCCESSORS-1:0]                   candidate_valid;
  logic [1:0][SUCCESSORS-1:0][ADDR_W-1:0]  candidate_addr;
  logic [TENANT_W-1:0]                     candidate_tenant;
  logic                                    purge_valid;
  logic [TENANT_W-1:0]                     purge_tenant;
  logic                                    squash_valid;
  logic [TENANT_W-1:0]                     squash_tenant;
  logic                                    credit;

  always @(posedge clk) begin
    reset             <= reset_in;
    candidate_valid   <= candidate_valid_in;
    candidate_addr[0] <= first_addr_in;
    candidate_addr[1] <= second_addr_in;
    candidate_tenant  <= candidate_tenant_in;
    purge_valid       <= purge_valid_in;
    purge_tenant      <= purge_tenant_in;
    squash_valid      <= squash_valid_in;
    squash_tenant     <= squash_tenant_in;
    credit            <= credit_in;
  end

  always @* begin
    for (int slot = 0; slot < SUCCESSORS; slot++) begin
      if (candidate_valid[slot]) begin
        assume (candidate_addr[0][slot] == candidate_addr[1][slot]);
      end
    end
  end

  // ------------------------------------------------------------
  // Two copies of the filter and output queue
  // ------------------------------------------------------------
  logic [1:0][3:0]                          queue_used;
  logic [1:0]                               pass_any;
  logic [1:0][SUCCESSORS-1:0]               pass_valid;
  logic [1:0][SUCCESSORS-1:0][ADDR_W-1:0]   pass_addr;
  logic [1:0][TENANT_W-1:0]                 pass_tenant;
  logic [1:0][1:0]                          queue_drops;
  logic [1:0][1:0]                          filter_drops;
  logic [1:0]                               cand_valid;
  logic [1:0][ADDR_W-1:0]                   cand_addr;
  logic [1:0][TENANT_W-1:0]                 cand_tenant;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    crag_bank_filter u_filter (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (1'b0),
      .candidate_valid  (candidate_valid),
      .candidate_addr   (candidate_addr[copy]),
      .candidate_tenant (candidate_tenant),
      .discard_valid    (purge_valid),
      .discard_tenant   (purge_tenant),
      .squash_valid     (squash_valid),
      .squash_tenant    (squash_tenant),
      .queue_used       (queue_used[copy]),
      .pass_any         (pass_any[copy]),
      .pass_valid       (pass_valid[copy]),
      .pass_addr        (pass_addr[copy]),
      .pass_tenant      (pass_tenant[copy]),
      .queue_drops      (queue_drops[copy]),
      .filter_drops     (filter_drops[copy])
    );

    crag_bank_outq u_outq (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (1'b0),
      .pass_any       (pass_any[copy]),
      .pass_valid     (pass_valid[copy]),
      .pass_addr      (pass_addr[copy]),
      .pass_tenant    (pass_tenant[copy]),
      .discard_valid  (purge_valid),
      .discard_tenant (purge_tenant),
      .squash_valid   (squash_valid),
      .squash_tenant  (squash_tenant),
      .queue_used     (queue_used[copy]),
      .credit_return  (credit),
      .cand_valid     (cand_valid[copy]),
      .cand_addr      (cand_addr[copy]),
      .cand_tenant    (cand_tenant[copy])
    );
  end

  // ------------------------------------------------------------
  // Claims
  // ------------------------------------------------------------
  always @* begin
    // Outputs to the counters and the candidate port
    assert (queue_drops[0] == queue_drops[1]);
    assert (filter_drops[0] == filter_drops[1]);
    assert (cand_valid[0] == cand_valid[1] && cand_addr[0] == cand_addr[1] && cand_tenant[0] == cand_tenant[1]);

    // Filter result and state
    assert (pass_any[0] == pass_any[1]);
    assert (pass_valid[0] == pass_valid[1]);
    assert (pass_tenant[0] == pass_tenant[1]);
    assert (g_copy[0].u_filter.entry_valid == g_copy[1].u_filter.entry_valid);
    assert (g_copy[0].u_filter.write_ptr == g_copy[1].u_filter.write_ptr);
    assert (g_copy[0].u_filter.tick_counter == g_copy[1].u_filter.tick_counter);
    for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
      assert (g_copy[0].u_filter.entry_age[entry] == g_copy[1].u_filter.entry_age[entry]);
      assert (g_copy[0].u_filter.entry_tenant[entry] == g_copy[1].u_filter.entry_tenant[entry]);
      assert (g_copy[0].u_filter.entry_addr[entry] == g_copy[1].u_filter.entry_addr[entry]);
    end

    // Output queue state
    assert (queue_used[0] == queue_used[1]);
    assert (g_copy[0].u_outq.entry_valid == g_copy[1].u_outq.entry_valid);
    assert (g_copy[0].u_outq.head == g_copy[1].u_outq.head);
    assert (g_copy[0].u_outq.tail == g_copy[1].u_outq.tail);
    assert (g_copy[0].u_outq.credit == g_copy[1].u_outq.credit);
    for (int slot = 0; slot < OUTQ_DEPTH; slot++) begin
      assert (g_copy[0].u_outq.entry_tenant[slot] == g_copy[1].u_outq.entry_tenant[slot]);
      assert (g_copy[0].u_outq.entry_addr[slot] == g_copy[1].u_outq.entry_addr[slot]);
    end
  end

endmodule
