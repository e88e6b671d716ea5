module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR_BITS:0] wr_used,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic rd_pop
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] rd_bin_sync;
  logic [ADDR_BITS:0] rd_bin_wr;

  // write side
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      storage <= '0;
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_valid) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  sync_bus #(.WIDTH(ADDR_BITS + 1)) u_rd_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) u_rd_bin (
    .gray(rd_gray_sync),
    .binary(rd_bin_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_bin_wr <= '0;
    end else begin
      rd_bin_wr <= rd_bin_sync;
    end
  end

  assign wr_used = wr_bin - rd_bin_wr;

  // a random start leaves this domain's state unknown until its reset, so the check waits for one
  logic wr_reset_seen = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_reset_seen <= 1'b1;
    end else if (wr_reset_seen && wr_valid) begin
      assert (wr_used <= (ADDR_BITS + 1)'(DEPTH - 1));
    end
  end

  // read side
  sync_bus #(.WIDTH(ADDR_BITS + 1)) u_wr_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  assign rd_valid = wr_gray_sync != rd_gray;
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
