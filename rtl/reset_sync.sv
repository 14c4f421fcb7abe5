// Reset synchronizer with a clocked synchronous reset output.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage1_q;
  logic stage2_q;
  logic bypass_rst_n;
  logic hold_q;
  logic out_q;

  // ASYNCHRONOUS CLEAR STAGES
  // The kit flop has only an inverted output, so each stage passes on its true value.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign stage2_q = ~stage2_qn;

  // TEST BYPASS
  assign bypass_rst_n = test_mode ? arst_n : stage2_q;

  // CLOCKED OUTPUT
  // Assertion is also delayed by these two flops, so every reset edge seen by the logic is clocked.
  always_ff @(posedge clk) begin
    hold_q <= bypass_rst_n;
    out_q  <= hold_q;
  end

  assign rst_n_out = out_q;

endmodule
