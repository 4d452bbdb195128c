// --------------------------------------------------------------
// crag_reset_sync.sv   Two-stage reset synchronizer
// --------------------------------------------------------------
module crag_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage1_qn;
  logic stage2_q;
  logic stage2_qn;

  // Assert at once, release on the second edge
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign stage2_q = ~stage2_qn;

  // The pin drives the reset directly in test so that scan controls it
  assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
