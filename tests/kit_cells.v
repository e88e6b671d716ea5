// behavioural models of the kit cells that the RTL wrappers instantiate, for
// the project's own Verilator benches; the kit's ICG model does not run there
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module BUFx4f_ASAP7_75t_R (output Y, input A);
  assign Y = A;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
