module sram_flit64 (
  input  logic wclk,
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [127:0] wdata,
  input  logic rclk,
  input  logic re,
  input  logic [5:0] raddr,
  output logic [127:0] rdata
);

  fakeregfile_64x64 u_low (
    .wclk(wclk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata[63:0]),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata[63:0])
  );

  fakeregfile_64x64 u_high (
    .wclk(wclk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata[127:64]),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata[127:64])
  );

endmodule
