module gated_register #(
  parameter int WIDTH = 8,
  parameter bit CLEAR = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // the gate stays open in reset so that a cleared register takes its zero
  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable || (CLEAR && !rst_n)),
    .test_enable(test_enable),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (CLEAR && !rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
