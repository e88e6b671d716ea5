module link_port
  import edp_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  input  logic send_row_valid,
  output logic send_row_ready,
  input  logic [1:0] send_row_tag,
  input  logic [3:0] send_row_expert0,
  input  logic [COUNT_BITS-1:0] send_row_slot0,
  input  logic send_row_dual,
  input  logic [3:0] send_row_expert1,
  input  logic [COUNT_BITS-1:0] send_row_slot1,
  input  logic send_valid,
  input  logic [FLIT_BITS-1:0] send_data,
  output logic send_ready,
  output logic send_idle,
  output logic recv_valid,
  output logic [FLIT_BITS-1:0] recv_data,
  output logic recv_last,
  output logic recv_crc_ok,
  output logic [ADDR_BITS-1:0] recv_addr,
  output logic recv_empty,
  input  logic recv_release,
  input  logic ctrl_tx_valid,
  output logic ctrl_tx_ready,
  input  logic [1:0] ctrl_tx_kind,
  input  logic [1:0] ctrl_tx_tag,
  input  logic [26*EXPERTS-1:0] ctrl_tx_data,
  output logic ctrl_rx_valid,
  input  logic ctrl_rx_ready,
  output logic [1:0] ctrl_rx_kind,
  output logic [1:0] ctrl_rx_tag,
  output logic [COUNT_BITS*EXPERTS-1:0] ctrl_rx_data,
  output logic stat_link_up,
  output logic stat_crc_error,
  output logic stat_rx_stopped,
  input  logic tx_clk,
  input  logic rx_fclk,
  output logic tx_fclk,
  output logic [WORD_BITS-1:0] tx_data,
  input  logic [WORD_BITS-1:0] rx_data,
  input  logic link_rst_n,
  output logic link_rst_req
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // clock roots
  logic core_clock;
  logic tx_clock;
  logic rx_clock;

  clock_mux u_core_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_tx_mux (
    .clk_func(tx_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(tx_clock)
  );

  clock_mux u_rx_mux (
    .clk_func(rx_fclk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock)
  );

  // resets: either reset holds every domain of the port
  logic port_arst_n;
  logic core_rst_sync_n;
  logic tx_rst_n;
  logic rx_rst_n;
  logic core_alone_rst_n;

  assign port_arst_n = core_rst_n && link_rst_n;

  reset_sync u_core_reset (
    .clk(core_clock),
    .arst_n(port_arst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  reset_sync u_tx_reset (
    .clk(tx_clock),
    .arst_n(port_arst_n),
    .test_mode(test_mode),
    .rst_n(tx_rst_n)
  );

  reset_sync u_rx_reset (
    .clk(rx_clock),
    .arst_n(port_arst_n),
    .test_mode(test_mode),
    .rst_n(rx_rst_n)
  );

  // link reset request while the core itself is in reset
  reset_sync u_request_reset (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_alone_rst_n)
  );

  assign link_rst_req = !core_alone_rst_n;
  assign stat_link_up = core_rst_sync_n;

  // core_clk control
  logic row_write;
  logic [1:0] row_tag;
  logic row_dual;
  logic [ADDR_BITS-1:0] row_base0;
  logic [ADDR_BITS-1:0] row_base1;
  logic [2:0] row_used;
  logic buffer_empty;
  logic tx_idle;
  logic ctrl_request;
  logic [1:0] request_kind;
  logic [1:0] request_tag;
  logic [26*EXPERTS-1:0] request_data;
  logic ctrl_ack;
  logic abort_request;
  logic [1:0] abort_tag;
  logic abort_drop;
  logic held_request;
  logic abort_ack;
  logic mailbox_put;
  logic [1:0] mailbox_kind;
  logic [1:0] mailbox_tag;
  logic [26*EXPERTS-1:0] mailbox_data;
  logic control_toggle;
  logic [3:0] release_gray;
  logic error_toggle;
  logic stopped;

  port_control u_control (
    .clk(core_clock),
    .rst_n(core_rst_sync_n),
    .send_row_valid(send_row_valid),
    .send_row_ready(send_row_ready),
    .send_row_tag(send_row_tag),
    .send_row_expert0(send_row_expert0),
    .send_row_slot0(send_row_slot0),
    .send_row_dual(send_row_dual),
    .send_row_expert1(send_row_expert1),
    .send_row_slot1(send_row_slot1),
    .row_write(row_write),
    .row_tag(row_tag),
    .row_dual(row_dual),
    .row_base0(row_base0),
    .row_base1(row_base1),
    .row_used(row_used),
    .buffer_empty(buffer_empty),
    .tx_idle(tx_idle),
    .send_idle(send_idle),
    .ctrl_tx_valid(ctrl_tx_valid),
    .ctrl_tx_ready(ctrl_tx_ready),
    .ctrl_tx_kind(ctrl_tx_kind),
    .ctrl_tx_tag(ctrl_tx_tag),
    .ctrl_tx_data(ctrl_tx_data),
    .ctrl_request(ctrl_request),
    .request_kind(request_kind),
    .request_tag(request_tag),
    .request_data(request_data),
    .ctrl_ack(ctrl_ack),
    .abort_request(abort_request),
    .abort_tag(abort_tag),
    .abort_drop(abort_drop),
    .held_request(held_request),
    .abort_ack(abort_ack),
    .mailbox_put(mailbox_put),
    .mailbox_kind(mailbox_kind),
    .mailbox_tag(mailbox_tag),
    .mailbox_data(mailbox_data),
    .ctrl_rx_valid(ctrl_rx_valid),
    .ctrl_rx_ready(ctrl_rx_ready),
    .ctrl_rx_kind(ctrl_rx_kind),
    .ctrl_rx_tag(ctrl_rx_tag),
    .ctrl_rx_data(ctrl_rx_data),
    .control_toggle(control_toggle),
    .recv_release(recv_release),
    .release_gray(release_gray),
    .error_toggle(error_toggle),
    .stopped(stopped),
    .stat_crc_error(stat_crc_error),
    .stat_rx_stopped(stat_rx_stopped)
  );

  // row descriptors into tx_clk
  logic descriptor_valid;
  logic descriptor_pop;
  logic [2*ADDR_BITS+2:0] descriptor;

  async_fifo #(
    .WIDTH(2 * ADDR_BITS + 3),
    .ADDR_BITS(2)
  ) u_descriptors (
    .wr_clk(core_clock),
    .wr_rst_n(core_rst_sync_n),
    .wr_valid(row_write),
    .wr_data({row_tag, row_dual, row_base0, row_base1}),
    .wr_used(row_used),
    .rd_clk(tx_clock),
    .rd_rst_n(tx_rst_n),
    .rd_valid(descriptor_valid),
    .rd_data(descriptor),
    .rd_pop(descriptor_pop)
  );

  // send buffer
  logic [4:0] written_frames;
  logic [4:0] read_frame;
  logic read_enable;
  logic [6:0] read_addr;
  logic [FLIT_BITS-1:0] read_data;

  send_buffer u_send_buffer (
    .core_clk(core_clock),
    .core_rst_n(core_rst_sync_n),
    .write_valid(send_valid),
    .write_data(send_data),
    .write_ready(send_ready),
    .empty(buffer_empty),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .written_frames(written_frames),
    .read_frame(read_frame),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  // transmit
  logic [3:0] peer_release_gray;
  logic peer_toggle;
  logic [137:0] block;
  logic [2:0] block_index;

  tx_framer u_framer (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .row_valid(descriptor_valid),
    .row_tag(descriptor[2*ADDR_BITS+2:2*ADDR_BITS+1]),
    .row_dual(descriptor[2*ADDR_BITS]),
    .row_base0(descriptor[2*ADDR_BITS-1:ADDR_BITS]),
    .row_base1(descriptor[ADDR_BITS-1:0]),
    .row_pop(descriptor_pop),
    .written_frames(written_frames),
    .read_frame(read_frame),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .ctrl_request(ctrl_request),
    .ctrl_ack(ctrl_ack),
    .ctrl_kind(request_kind),
    .ctrl_tag(request_tag),
    .ctrl_data(request_data),
    .abort_request(abort_request),
    .abort_ack(abort_ack),
    .abort_tag(abort_tag),
    .abort_drop(abort_drop),
    .held_request(held_request),
    .peer_release_gray(peer_release_gray),
    .peer_toggle(peer_toggle),
    .idle(tx_idle),
    .block(block),
    .block_index(block_index)
  );

  tx_lane u_tx_lane (
    .clk(tx_clock),
    .rst_n(tx_rst_n),
    .block(block),
    .block_index(block_index),
    .release_gray(release_gray),
    .control_toggle(control_toggle),
    .tx_fclk(tx_fclk),
    .tx_data(tx_data)
  );

  // receive
  logic [3:0] link_release;
  logic link_toggle;
  logic word_valid;
  logic [2:0] word_index;
  logic [137:0] word;
  logic check;
  logic check_ok;

  rx_lane u_rx_lane (
    .clk(rx_clock),
    .rst_n(rx_rst_n),
    .rx_data(rx_data),
    .link_release(link_release),
    .link_toggle(link_toggle),
    .word_valid(word_valid),
    .word_index(word_index),
    .word(word),
    .check(check),
    .check_ok(check_ok)
  );

  logic fifo_write;
  logic [FLIT_BITS-1:0] fifo_flit;
  logic fifo_last;
  logic fifo_crc_ok;
  logic [ADDR_BITS-1:0] fifo_address;

  rx_deframer u_deframer (
    .clk(rx_clock),
    .rst_n(rx_rst_n),
    .link_release(link_release),
    .link_toggle(link_toggle),
    .word_valid(word_valid),
    .word_index(word_index),
    .word(word),
    .check(check),
    .check_ok(check_ok),
    .fifo_write(fifo_write),
    .fifo_flit(fifo_flit),
    .fifo_last(fifo_last),
    .fifo_crc_ok(fifo_crc_ok),
    .fifo_address(fifo_address),
    .mailbox_take(control_toggle),
    .mailbox_put(mailbox_put),
    .mailbox_kind(mailbox_kind),
    .mailbox_tag(mailbox_tag),
    .mailbox_data(mailbox_data),
    .error_toggle(error_toggle),
    .stopped(stopped),
    .peer_release_gray(peer_release_gray),
    .peer_toggle(peer_toggle)
  );

  recv_fifo #(
    .WIDTH(FLIT_BITS + ADDR_BITS + 2),
    .ADDR_BITS(3)
  ) u_recv_fifo (
    .wr_clk(rx_clock),
    .wr_rst_n(rx_rst_n),
    .test_enable(scan_en),
    .wr_valid(fifo_write),
    .wr_data({fifo_flit, fifo_last, fifo_crc_ok, fifo_address}),
    .rd_clk(core_clock),
    .rd_rst_n(core_rst_sync_n),
    .rd_valid(recv_valid),
    .rd_data({recv_data, recv_last, recv_crc_ok, recv_addr}),
    .rd_empty(recv_empty)
  );

endmodule
