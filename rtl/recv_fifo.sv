module recv_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic test_enable,
  input  logic wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // write side
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_valid) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // one gated clock an entry; the gate stays open in reset so that the entry clears
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(wr_clk),
      .enable((wr_valid && wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(i)) || !wr_rst_n),
      .test_enable(test_enable),
      .gclk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      if (!wr_rst_n) begin
        value <= '0;
      end else begin
        value <= wr_data;
      end
    end

    assign entry[i] = value;
  end

  // read side
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_next;
  logic available;

  sync_bus #(.WIDTH(ADDR_BITS + 1)) u_wr_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  assign available = wr_gray_sync != rd_gray;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_gray_next = available ? rd_bin_next ^ (rd_bin_next >> 1) : rd_gray;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_valid <= available;
      rd_empty <= wr_gray_sync == rd_gray_next;
      rd_gray <= rd_gray_next;
      // the data register follows the head entry and is read only with rd_valid
      rd_data <= entry[rd_bin[ADDR_BITS-1:0]];
      if (available) begin
        rd_bin <= rd_bin_next;
      end
    end
  end

  // no back pressure: the core side drains faster than the link fills
  logic [ADDR_BITS:0] rd_gray_wr;
  logic [ADDR_BITS:0] rd_bin_wr;

  sync_bus #(.WIDTH(ADDR_BITS + 1)) u_rd_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_wr)
  );

  gray_to_binary #(.WIDTH(ADDR_BITS + 1)) u_rd_bin (
    .gray(rd_gray_wr),
    .binary(rd_bin_wr)
  );

  // a random start leaves this domain's state unknown until its reset, so the check waits for one
  logic wr_reset_seen = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_reset_seen <= 1'b1;
    end else if (wr_reset_seen && wr_valid) begin
      assert (wr_bin - rd_bin_wr < (ADDR_BITS + 1)'(DEPTH));
    end
  end

endmodule
