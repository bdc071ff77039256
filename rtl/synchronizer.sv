// Two-flop synchronizer built from kit flops.
module synchronizer #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  wire clock,
  input  wire reset_n,
  input  wire data_in,
  output wire data_out
);

  wire stage1_d;
  wire stage1_q;
  wire stage2_q;

  // The kit has no plain set flop, so a reset value of 1 is stored inverted in reset flops.
  assign stage1_d = RESET_VALUE ? ~data_in : data_in;
  assign data_out = RESET_VALUE ? ~stage2_q : stage2_q;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clock),
    .D       (stage1_d),
    .RESET_B (reset_n),
    .Q       (stage1_q)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clock),
    .D       (stage1_q),
    .RESET_B (reset_n),
    .Q       (stage2_q)
  );

endmodule
