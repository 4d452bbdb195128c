// --------------------------------------------------------------
// bank_issue_proof.sv   Writer check of the issue stage
// --------------------------------------------------------------
// The issue register marks a training pair or sweep step only together
// with its valid bit, so the valid term of writer_ahead decides
// nothing. The stage stands alone with every input free, its reset
// included, and starts from any state.

module bank_issue_proof
  import crag_pkg::*;
#(
  // Operation term stuck at 1 instead, for the case that must fail
  parameter logic OPERATION_STUCK = 1'b0
) (
  input logic                 reset,
  input logic                 lookup_valid,
  input logic [TENANT_W-1:0]  lookup_tenant,
  input logic [ADDR_W-1:0]    lookup_addr,
  input logic                 train_valid,
  input logic [TENANT_W-1:0]  train_tenant,
  input logic [ADDR_W-1:0]    train_prev,
  input logic [ADDR_W-1:0]    train_next,
  input logic                 sweep_valid,
  input logic [SET_W-1:0]     sweep_set,
  input logic [TENANT_W-1:0]  sweep_tenant,
  input logic                 reset_sweep,
  input logic                 match_writes
);

  logic                 clk;
  logic                 lookup_taken;
  logic                 train_taken;
  logic                 sweep_taken;
  logic                 read_enable;
  logic [SET_W-1:0]     read_set;
  logic                 issue_valid;
  logic                 issue_lookup;
  logic                 issue_train;
  logic                 issue_sweep;
  logic [SET_W-1:0]     issue_set;
  logic [TENANT_W-1:0]  issue_tenant;
  logic [TAG_W-1:0]     issue_tag;
  logic [ADDR_W-1:0]    issue_next;

  proof_clock u_clock (
    .clk (clk)
  );

  crag_bank_issue dut (
    .clk           (clk),
    .reset         (reset),
    .lookup_valid  (lookup_valid),
    .lookup_tenant (lookup_tenant),
    .lookup_addr   (lookup_addr),
    .lookup_taken  (lookup_taken),
    .train_valid   (train_valid),
    .train_tenant  (train_tenant),
    .train_prev    (train_prev),
    .train_next    (train_next),
    .train_taken   (train_taken),
    .sweep_valid   (sweep_valid),
    .sweep_set     (sweep_set),
    .sweep_tenant  (sweep_tenant),
    .sweep_taken   (sweep_taken),
    .reset_sweep   (reset_sweep),
    .match_writes  (match_writes),
    .read_enable   (read_enable),
    .read_set      (read_set),
    .issue_valid   (issue_valid),
    .issue_lookup  (issue_lookup),
    .issue_train   (issue_train),
    .issue_sweep   (issue_sweep),
    .issue_set     (issue_set),
    .issue_tenant  (issue_tenant),
    .issue_tag     (issue_tag),
    .issue_next    (issue_next)
  );

  // The start state is free, so the claim holds from the first edge on
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The claim: writer_ahead equals its value with issue_valid stuck at 1
  always @* begin
    if (started) begin
      if (OPERATION_STUCK) begin
        assert (dut.writer_ahead == issue_valid);
      end else begin
        assert (dut.writer_ahead == (issue_train || issue_sweep));
      end
    end
  end

endmodule
