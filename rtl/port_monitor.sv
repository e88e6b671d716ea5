module port_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic stat_link_up,
  input  logic stat_crc_error,
  input  logic stat_rx_stopped,
  input  logic send_idle,
  input  logic recv_empty,
  output logic link_up,
  output logic link_reset,
  output logic crc_error,
  output logic rx_stopped,
  output logic [7:0] error_count,
  output logic idle,
  output logic empty
);

  // core view of the link
  logic port_up;
  logic port_up_before;
  logic partition_up;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_up <= 1'b0;
      partition_up <= 1'b0;
      crc_error <= 1'b0;
      rx_stopped <= 1'b0;
      idle <= 1'b0;
      empty <= 1'b1;
      error_count <= '0;
    end else begin
      port_up <= 1'b1;
      partition_up <= stat_link_up;
      crc_error <= stat_crc_error;
      rx_stopped <= stat_rx_stopped;
      idle <= send_idle;
      empty <= recv_empty;
      if (crc_error && error_count != 8'hFF) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // a fall of port_up is a link reset seen by the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up_before <= 1'b0;
      link_reset <= 1'b0;
    end else begin
      port_up_before <= port_up;
      link_reset <= port_up_before && !port_up;
    end
  end

  assign link_up = port_up && partition_up;

endmodule
