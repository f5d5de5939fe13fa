// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module jtx_reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw pin, active low
  input  logic test_mode,
  output logic reset       // active high, synchronous to clk
);

  logic stage1_qn;
  logic stage1_q;
  logic stage2_qn;

  // STAGES
  DFFASRHQNx1_ASAP7_75t_R stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // In test mode the pin drives the reset directly, so the tester controls it during shift and capture.
  assign reset = test_mode ? ~rst_n : stage2_qn;

endmodule
