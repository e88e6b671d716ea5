module landing_buffer
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic test_enable,
  input  logic recv_valid,
  input  logic [FLIT_BITS-1:0] recv_data,
  input  logic recv_last,
  input  logic recv_crc_ok,
  input  logic [ADDR_BITS-1:0] recv_addr,
  output logic recv_release,
  output logic wr_valid,
  output logic [ADDR_BITS+2:0] wr_addr,
  output logic [FLIT_BITS-1:0] wr_data,
  input  logic wr_ready,
  output logic empty
);

  localparam int SLOTS = 8;

  // write side
  logic [3:0] write_frame;
  logic [2:0] write_slot;
  logic [2:0] write_flit;
  logic frame_end;

  assign frame_end = recv_valid && recv_last;

  assign write_slot = write_frame[2:0];

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_frame <= '0;
      write_flit <= '0;
    end else if (frame_end) begin
      write_frame <= write_frame + 1'b1;
      write_flit <= '0;
    end else if (recv_valid) begin
      write_flit <= write_flit + 1'b1;
    end
  end

  // drain side
  logic [6:0] head;
  logic [6:0] head_next;
  logic held;
  logic take;
  logic load;
  logic out_last;
  logic here_ready;
  logic next_ready;
  logic [SLOTS-1:0] good;
  logic [SLOTS-1:0][ADDR_BITS-1:0] frame_addr;
  logic [FLIT_BITS-1:0] read_data;

  // a frame that failed its CRC stays at the head until the link reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!port_rst_n) begin
        good[s] <= 1'b0;
      end else if (frame_end && write_slot == 3'(s)) begin
        good[s] <= recv_crc_ok;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_frame
    gated_register #(.WIDTH(ADDR_BITS)) u_addr (
      .clk(clk),
      .rst_n(port_rst_n),
      .enable(frame_end && write_slot == 3'(s)),
      .test_enable(test_enable),
      .d(recv_addr),
      .q(frame_addr[s])
    );
  end

  // head is {frame, flit} of the flit that the macro output holds when held is set,
  // and the frames from the head up to the write pointer are complete
  assign head_next = head + 1'b1;
  assign here_ready = write_frame != head[6:3] && good[head[5:3]];
  assign next_ready = write_frame != head_next[6:3] && good[head_next[5:3]];

  // wr_ready arrives late, so it only picks between two addresses prepared from
  // flops, and reading the held flit again leaves the macro output as it is
  // port_rst_n comes from a flop, so it stops the load at the same edge as it clears held
  assign take = wr_valid && wr_ready;
  assign load = held && port_rst_n && (!wr_valid || take);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      head <= '0;
      held <= 1'b0;
    end else if (load) begin
      head <= head_next;
      held <= next_ready;
    end else begin
      held <= held || here_ready;
    end
  end

  sram_flit64 u_sram (
    .wclk(clk),
    .we(recv_valid),
    .waddr({write_slot, write_flit}),
    .wdata(recv_data),
    .rclk(clk),
    .re(here_ready || next_ready),
    .raddr(load ? head_next[5:0] : head[5:0]),
    .rdata(read_data)
  );

  // write port, whose offered flit survives a link reset while its release does not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= '0;
    end else if (load) begin
      wr_valid <= 1'b1;
      wr_addr <= {frame_addr[head[5:3]], head[2:0]};
    end else if (take) begin
      wr_valid <= 1'b0;
    end
  end

  gated_register #(.WIDTH(FLIT_BITS)) u_data (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .test_enable(test_enable),
    .d(read_data),
    .q(wr_data)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_last <= 1'b0;
      recv_release <= 1'b0;
    end else begin
      recv_release <= take && out_last;
      if (load) begin
        out_last <= head[2:0] == 3'd7;
      end else if (take) begin
        out_last <= 1'b0;
      end
    end
  end

  // registered here, since the flag runs along the strip to the offset controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= write_frame == head[6:3] && write_flit == 3'd0 && !held && !wr_valid;
    end
  end

endmodule
