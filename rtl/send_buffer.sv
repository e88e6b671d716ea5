module send_buffer (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic write_valid,
  input  logic [127:0] write_data,
  output logic write_ready,
  output logic empty,
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic [4:0] written_frames,
  input  logic [4:0] read_frame,
  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [127:0] read_data
);

  logic input_valid;
  logic [127:0] input_data;
  logic [7:0] write_ptr;
  logic [7:0] write_ptr_next;
  logic [4:0] frames_gray;
  logic [4:0] frames_gray_sync;
  logic [4:0] written_frames_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] read_frames_next;
  logic [4:0] read_frames;
  logic [7:0] used;
  logic [7:0] used_total;

  // write side
  assign write_ptr_next = write_ptr + 8'(input_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
      write_ptr <= '0;
      frames_gray <= '0;
    end else begin
      input_valid <= write_valid;
      input_data <= write_data;
      write_ptr <= write_ptr_next;
      frames_gray <= write_ptr_next[7:3] ^ (write_ptr_next[7:3] >> 1);
    end
  end

  // free space, counted in whole frames on the read side
  sync_bus #(.WIDTH(5)) u_read_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  gray_to_binary #(.WIDTH(5)) u_read_bin (
    .gray(read_gray_sync),
    .binary(read_frames_next)
  );

  assign used = write_ptr - {read_frames, 3'b000};
  assign used_total = used + 8'(input_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_frames <= '0;
      write_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      read_frames <= read_frames_next;
      write_ready <= used_total <= 8'd112;
      empty <= used_total == 8'd0 && !write_valid;
    end
  end

  // a random start leaves this domain's state unknown until its reset, so the check waits for one
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (core_reset_seen && input_valid) begin
      assert (used < 8'd128);
    end
  end

  sram_flit128 u_ram (
    .wclk(core_clk),
    .we(input_valid),
    .waddr(write_ptr[6:0]),
    .wdata(input_data),
    .rclk(tx_clk),
    .re(read_enable),
    .raddr(read_addr),
    .rdata(read_data)
  );

  // read side
  sync_bus #(.WIDTH(5)) u_frames_sync (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .d(frames_gray),
    .q(frames_gray_sync)
  );

  gray_to_binary #(.WIDTH(5)) u_frames_bin (
    .gray(frames_gray_sync),
    .binary(written_frames_next)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      written_frames <= '0;
      read_gray <= '0;
    end else begin
      written_frames <= written_frames_next;
      read_gray <= read_frame ^ (read_frame >> 1);
    end
  end

endmodule
