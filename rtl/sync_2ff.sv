// Two-stage synchronizer for one bit
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  sg13g2_dfrbpq_1 u_stage1 (
    .Q       (stage1),
    .D       (d),
    .RESET_B (rst_n),
    .CLK     (clk)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .Q       (q),
    .D       (stage1),
    .RESET_B (rst_n),
    .CLK     (clk)
  );

endmodule
