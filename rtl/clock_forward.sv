module clock_forward (
  input  logic clk_in,
  output logic clk_out
);

  // the forwarded clock leaves through this cell, beside the launch flops
  BUFx4f_ASAP7_75t_R u_forward (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
