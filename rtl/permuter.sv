module permuter
  import edp_pkg::*;
  import route_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [4+3*PORTS-1:0] scan_in,
  output logic [4+3*PORTS-1:0] scan_out,
  input  logic route_tvalid,
  output logic route_tready,
  input  logic route_tlast,
  input  logic [63:0] route_tdata,
  input  logic row0_tvalid,
  output logic row0_tready,
  input  logic row0_tlast,
  input  logic [127:0] row0_tdata,
  input  logic [15:0] row0_tuser,
  input  logic row1_tvalid,
  output logic row1_tready,
  input  logic row1_tlast,
  input  logic [127:0] row1_tdata,
  input  logic [15:0] row1_tuser,
  output logic wr0_valid,
  input  logic wr0_ready,
  output logic [28:0] wr0_addr,
  output logic [127:0] wr0_data,
  output logic wr1_valid,
  input  logic wr1_ready,
  output logic [28:0] wr1_addr,
  output logic [127:0] wr1_data,
  output logic wr2_valid,
  input  logic wr2_ready,
  output logic [28:0] wr2_addr,
  output logic [127:0] wr2_data,
  output logic wr3_valid,
  input  logic wr3_ready,
  output logic [28:0] wr3_addr,
  output logic [127:0] wr3_data,
  output logic wr4_valid,
  input  logic wr4_ready,
  output logic [28:0] wr4_addr,
  output logic [127:0] wr4_data,
  output logic wr5_valid,
  input  logic wr5_ready,
  output logic [28:0] wr5_addr,
  output logic [127:0] wr5_data,
  output logic wr6_valid,
  input  logic wr6_ready,
  output logic [28:0] wr6_addr,
  output logic [127:0] wr6_data,
  output logic wr7_valid,
  input  logic wr7_ready,
  output logic [28:0] wr7_addr,
  output logic [127:0] wr7_data,
  input  logic hsel,
  input  logic [31:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq,
  input  logic p0_tx_clk,
  output logic p0_tx_fclk,
  output logic [143:0] p0_tx_data,
  input  logic p0_rx_fclk,
  input  logic [143:0] p0_rx_data,
  input  logic p0_link_rst_n,
  output logic p0_link_rst_req,
  input  logic p1_tx_clk,
  output logic p1_tx_fclk,
  output logic [143:0] p1_tx_data,
  input  logic p1_rx_fclk,
  input  logic [143:0] p1_rx_data,
  input  logic p1_link_rst_n,
  output logic p1_link_rst_req,
  input  logic p2_tx_clk,
  output logic p2_tx_fclk,
  output logic [143:0] p2_tx_data,
  input  logic p2_rx_fclk,
  input  logic [143:0] p2_rx_data,
  input  logic p2_link_rst_n,
  output logic p2_link_rst_req,
  input  logic p3_tx_clk,
  output logic p3_tx_fclk,
  output logic [143:0] p3_tx_data,
  input  logic p3_rx_fclk,
  input  logic [143:0] p3_rx_data,
  input  logic p3_link_rst_n,
  output logic p3_link_rst_req,
  input  logic p4_tx_clk,
  output logic p4_tx_fclk,
  output logic [143:0] p4_tx_data,
  input  logic p4_rx_fclk,
  input  logic [143:0] p4_rx_data,
  input  logic p4_link_rst_n,
  output logic p4_link_rst_req,
  input  logic p5_tx_clk,
  output logic p5_tx_fclk,
  output logic [143:0] p5_tx_data,
  input  logic p5_rx_fclk,
  input  logic [143:0] p5_rx_data,
  input  logic p5_link_rst_n,
  output logic p5_link_rst_req,
  input  logic p6_tx_clk,
  output logic p6_tx_fclk,
  output logic [143:0] p6_tx_data,
  input  logic p6_rx_fclk,
  input  logic [143:0] p6_rx_data,
  input  logic p6_link_rst_n,
  output logic p6_link_rst_req,
  input  logic p7_tx_clk,
  output logic p7_tx_fclk,
  output logic [143:0] p7_tx_data,
  input  logic p7_rx_fclk,
  input  logic [143:0] p7_rx_data,
  input  logic p7_link_rst_n,
  output logic p7_link_rst_req
);

  // chains 0 to 3 are the top's own, stitched after synthesis; each partition's
  // core, tx and rx chains come out on 4 + p, 4 + PORTS + p and 4 + 2 * PORTS + p
  logic [PORTS-1:0][2:0] port_scan_in;
  logic [PORTS-1:0][2:0] port_scan_out;

  assign scan_out[3:0] = '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_scan
    assign port_scan_in[p] = {scan_in[4 + 2 * PORTS + p], scan_in[4 + PORTS + p], scan_in[4 + p]};
    assign scan_out[4 + p] = port_scan_out[p][0];
    assign scan_out[4 + PORTS + p] = port_scan_out[p][1];
    assign scan_out[4 + 2 * PORTS + p] = port_scan_out[p][2];
  end

  // clock roots
  logic core_clock;
  logic bus_clock;

  clock_mux u_core_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_hclk_mux (
    .clk_func(hclk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(bus_clock)
  );

  // resets: the core, the core as seen from hclk, and each port's link in core_clk
  logic core_reset_n;
  logic core_up;
  logic [PORTS-1:0] link_reset_n;
  logic [PORTS-1:0] port_reset_n;

  reset_sync u_core_reset (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_core_up (
    .clk(bus_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_up)
  );

  assign link_reset_n = {p7_link_rst_n, p6_link_rst_n, p5_link_rst_n, p4_link_rst_n,
                         p3_link_rst_n, p2_link_rst_n, p1_link_rst_n, p0_link_rst_n};

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset
    logic port_arst_n;

    assign port_arst_n = core_rst_n && link_reset_n[p];

    reset_sync u_reset (
      .clk(core_clock),
      .arst_n(port_arst_n),
      .test_mode(test_mode),
      .rst_n(port_reset_n[p])
    );
  end

  // partition buses
  logic [PORTS-1:0] send_row_valid;
  logic [PORTS-1:0] send_row_ready;
  logic [PORTS-1:0][1:0] send_row_tag;
  logic [PORTS-1:0][3:0] send_row_expert0;
  logic [PORTS-1:0][COUNT_BITS-1:0] send_row_slot0;
  logic [PORTS-1:0] send_row_dual;
  logic [PORTS-1:0][3:0] send_row_expert1;
  logic [PORTS-1:0][COUNT_BITS-1:0] send_row_slot1;
  logic [PORTS-1:0] send_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] send_data;
  logic [PORTS-1:0] send_ready;
  logic [PORTS-1:0] send_idle;
  logic [PORTS-1:0] recv_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] recv_data;
  logic [PORTS-1:0] recv_last;
  logic [PORTS-1:0] recv_crc_ok;
  logic [PORTS-1:0][ADDR_BITS-1:0] recv_addr;
  logic [PORTS-1:0] recv_empty;
  logic [PORTS-1:0] recv_release;
  logic [PORTS-1:0] ctrl_tx_valid;
  logic [PORTS-1:0] ctrl_tx_ready;
  logic [PORTS-1:0][1:0] ctrl_tx_kind;
  logic [PORTS-1:0][1:0] ctrl_tx_tag;
  logic [PORTS-1:0][EXPERTS-1:0][ADDR_BITS-1:0] ctrl_tx_data;
  logic [PORTS-1:0] ctrl_rx_valid;
  logic [PORTS-1:0] ctrl_rx_ready;
  logic [PORTS-1:0][1:0] ctrl_rx_kind;
  logic [PORTS-1:0][1:0] ctrl_rx_tag;
  logic [PORTS-1:0][EXPERTS-1:0][COUNT_BITS-1:0] ctrl_rx_data;
  logic [PORTS-1:0] stat_link_up;
  logic [PORTS-1:0] stat_crc_error;
  logic [PORTS-1:0] stat_rx_stopped;
  logic [PORTS-1:0] landing_empty;

  // port status in core_clk
  logic [PORTS-1:0] link_up;
  logic [PORTS-1:0] link_reset;
  logic [PORTS-1:0] crc_error;
  logic [PORTS-1:0] rx_stopped;
  logic [PORTS-1:0] port_idle;
  logic [PORTS-1:0] port_empty;
  logic [PORTS-1:0][7:0] error_count;
  logic [PORTS-1:0][9:0] port_status;

  for (genvar p = 0; p < PORTS; p++) begin : g_monitor
    port_monitor u_monitor (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .port_rst_n(port_reset_n[p]),
      .stat_link_up(stat_link_up[p]),
      .stat_crc_error(stat_crc_error[p]),
      .stat_rx_stopped(stat_rx_stopped[p]),
      .send_idle(send_idle[p]),
      .recv_empty(recv_empty[p]),
      .link_up(link_up[p]),
      .link_reset(link_reset[p]),
      .crc_error(crc_error[p]),
      .rx_stopped(rx_stopped[p]),
      .error_count(error_count[p]),
      .idle(port_idle[p]),
      .empty(port_empty[p])
    );

    assign port_status[p] = {rx_stopped[p], link_up[p], error_count[p]};
  end

  // routing list
  logic count_enable;
  logic batch_end;
  logic first_beat;
  logic bad_id;
  logic list_done;
  logic [16:0] tokens;
  logic count_read;
  logic [7:0] count_id;
  logic [COUNT_BITS-1:0] count_value;
  logic [COUNTERS-1:0] count_zero;
  logic entry_read;
  logic [7:0] entry_id;
  logic entry_grant;
  logic entry_valid;

  route_counter u_route (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .enable(count_enable),
    .clear(batch_end),
    .route_tvalid(route_tvalid),
    .route_tready(route_tready),
    .route_tlast(route_tlast),
    .route_tdata(route_tdata),
    .first_beat(first_beat),
    .bad_id(bad_id),
    .list_done(list_done),
    .tokens(tokens),
    .count_read(count_read),
    .count_id(count_id),
    .count_value(count_value),
    .count_zero(count_zero),
    .entry_read(entry_read),
    .entry_id(entry_id),
    .entry_grant(entry_grant),
    .entry_valid(entry_valid)
  );

  // rows
  logic [3:0] core_id;
  logic [1:0] batch_tag;
  logic rows_open;
  logic batch_error;
  logic rows_done;
  logic packer_idle;
  logic over_count;
  logic row_length;
  logic [1:0] lane_valid;
  logic [1:0] lane_start;
  logic [1:0][PORTS-1:0] lane_mask;
  logic [1:0][PORTS-1:0] lane_mask_a;
  logic [1:0][FLIT_BITS-1:0] lane_data;
  logic [1:0][3:0] lane_expert_a;
  logic [1:0][3:0] lane_expert_b;
  logic [1:0][COUNT_BITS-1:0] lane_slot_a;
  logic [1:0][COUNT_BITS-1:0] lane_slot_b;
  logic [1:0] lane_dual;
  logic [PORTS-1:0] ready_near;
  logic [PORTS-1:0] row_ready_near;

  packer u_packer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .port_rst_n(port_reset_n),
    .core_id(core_id),
    .tag(batch_tag),
    .rows_open(rows_open),
    .tokens(tokens),
    .batch_error(batch_error),
    .batch_end(batch_end),
    .count_read(count_read),
    .count_id(count_id),
    .count_value(count_value),
    .count_zero(count_zero),
    .rows_done(rows_done),
    .idle(packer_idle),
    .over_count(over_count),
    .row_length(row_length),
    .row_tvalid({row1_tvalid, row0_tvalid}),
    .row_tready({row1_tready, row0_tready}),
    .row_tlast({row1_tlast, row0_tlast}),
    .row_tdata({row1_tdata, row0_tdata}),
    .row_tuser({row1_tuser, row0_tuser}),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .lane_mask(lane_mask),
    .lane_mask_a(lane_mask_a),
    .lane_data(lane_data),
    .lane_expert_a(lane_expert_a),
    .lane_expert_b(lane_expert_b),
    .lane_slot_a(lane_slot_a),
    .lane_slot_b(lane_slot_b),
    .lane_dual(lane_dual),
    .ready_near(ready_near),
    .row_ready_near(row_ready_near)
  );

  // batches, counts and offsets
  logic apply_pending;
  logic [3:0] apply_pending_id;
  logic apply_taken;
  logic [15:0] status;
  logic [EXPERTS-1:0][20:0] local_offset;
  logic [EXPERTS-1:0][20:0] expert_base;
  logic [EXPERTS-1:0][20:0] expert_total;
  logic [16:0] list_tokens;
  logic [25:0] expected_frames;
  logic [25:0] received_frames;
  logic event_batch_done;
  logic event_batch_error;
  logic event_recv_done;
  logic frame_beat_valid;
  logic [ADDR_BITS-1:0] frame_beat;
  logic [1:0] frame_kind;
  logic [PORTS-1:0] frame_request;
  logic [PORTS-1:0] frame_served;
  logic [PORTS-1:0] frame_served_abort;
  logic counts_hold;
  logic tables_busy;
  logic [PORTS-1:0] taken_valid;
  logic [PORTS-1:0][1:0] taken_kind;
  logic [PORTS-1:0][1:0] taken_tag;
  logic [PORTS-1:0] store_valid;
  logic [PORTS-1:0][1:0] store_tag;
  logic fetch_valid;
  logic [2:0] fetch_port;
  logic [PORTS-1:0] chain_valid;
  logic [PORTS-1:0][COUNT_BITS-1:0] chain_count;

  offset_controller u_offsets (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .apply_pending(apply_pending),
    .apply_id(apply_pending_id),
    .apply_taken(apply_taken),
    .core_id(core_id),
    .tag(batch_tag),
    .count_enable(count_enable),
    .batch_end(batch_end),
    .batch_error(batch_error),
    .rows_open(rows_open),
    .list_done(list_done),
    .tokens(tokens),
    .first_beat(first_beat),
    .bad_id(bad_id),
    .entry_read(entry_read),
    .entry_id(entry_id),
    .entry_grant(entry_grant),
    .entry_valid(entry_valid),
    .entry_count(count_value),
    .rows_done(rows_done),
    .packer_idle(packer_idle),
    .over_count(over_count),
    .row_length(row_length),
    .link_up(link_up),
    .link_reset(link_reset),
    .crc_error(crc_error),
    .send_idle(port_idle),
    .recv_empty(port_empty),
    .landing_empty(landing_empty),
    .released(recv_release),
    .frame_beat_valid(frame_beat_valid),
    .frame_beat(frame_beat),
    .frame_kind(frame_kind),
    .frame_request(frame_request),
    .frame_served(frame_served),
    .frame_served_abort(frame_served_abort),
    .counts_hold(counts_hold),
    .tables_busy(tables_busy),
    .taken_valid(taken_valid),
    .taken_kind(taken_kind),
    .taken_tag(taken_tag),
    .store_valid(store_valid),
    .store_tag(store_tag),
    .fetch_valid(fetch_valid),
    .fetch_port(fetch_port),
    .chain_valid({chain_valid[PORTS / 2], chain_valid[PORTS / 2 - 1]}),
    .chain_count({chain_count[PORTS / 2], chain_count[PORTS / 2 - 1]}),
    .status(status),
    .local_offset(local_offset),
    .expert_base(expert_base),
    .expert_total(expert_total),
    .list_tokens(list_tokens),
    .expected_frames(expected_frames),
    .received_frames(received_frames),
    .event_batch_done(event_batch_done),
    .event_batch_error(event_batch_error),
    .event_recv_done(event_recv_done)
  );

  // port stages, placed beside their partitions
  for (genvar p = 0; p < PORTS; p++) begin : g_stage
    logic chain_in_valid;
    logic [COUNT_BITS-1:0] chain_in_count;

    // counts run in along two chains, from each end of the row to its middle
    if (p == 0 || p == PORTS - 1) begin : g_end
      assign chain_in_valid = 1'b0;
      assign chain_in_count = '0;
    end else if (p < PORTS / 2) begin : g_west
      assign chain_in_valid = chain_valid[p - 1];
      assign chain_in_count = chain_count[p - 1];
    end else begin : g_east
      assign chain_in_valid = chain_valid[p + 1];
      assign chain_in_count = chain_count[p + 1];
    end

    send_stage u_send (
      .clk(core_clock),
      .port_rst_n(port_reset_n[p]),
      .tag(batch_tag),
      .lane_valid(lane_valid),
      .lane_start(lane_start),
      .lane_select({lane_mask[1][p], lane_mask[0][p]}),
      .lane_first({lane_mask_a[1][p], lane_mask_a[0][p]}),
      .lane_data(lane_data),
      .lane_expert_a(lane_expert_a),
      .lane_expert_b(lane_expert_b),
      .lane_slot_a(lane_slot_a),
      .lane_slot_b(lane_slot_b),
      .lane_dual(lane_dual),
      .ready_near(ready_near[p]),
      .row_ready_near(row_ready_near[p]),
      .send_row_valid(send_row_valid[p]),
      .send_row_ready(send_row_ready[p]),
      .send_row_tag(send_row_tag[p]),
      .send_row_expert0(send_row_expert0[p]),
      .send_row_slot0(send_row_slot0[p]),
      .send_row_dual(send_row_dual[p]),
      .send_row_expert1(send_row_expert1[p]),
      .send_row_slot1(send_row_slot1[p]),
      .send_valid(send_valid[p]),
      .send_data(send_data[p]),
      .send_ready(send_ready[p])
    );

    // the link reset arrives through link_up, which is registered, because frame_served takes
    // it as data and is not cleared by it
    control_stage #(.PORT(p)) u_control (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .port_rst_n(link_up[p]),
      .test_enable(scan_en),
      .frame_beat_valid(frame_beat_valid),
      .frame_beat(frame_beat),
      .frame_kind(frame_kind),
      .frame_tag(batch_tag),
      .frame_request(frame_request[p]),
      .frame_served(frame_served[p]),
      .frame_served_abort(frame_served_abort[p]),
      .counts_hold(counts_hold),
      .tables_busy(tables_busy),
      .taken_valid(taken_valid[p]),
      .taken_kind(taken_kind[p]),
      .taken_tag(taken_tag[p]),
      .store_valid(store_valid[p]),
      .store_tag(store_tag[p]),
      .fetch_valid(fetch_valid),
      .fetch_port(fetch_port),
      .chain_in_valid(chain_in_valid),
      .chain_in_count(chain_in_count),
      .chain_out_valid(chain_valid[p]),
      .chain_out_count(chain_count[p]),
      .ctrl_tx_valid(ctrl_tx_valid[p]),
      .ctrl_tx_ready(ctrl_tx_ready[p]),
      .ctrl_tx_kind(ctrl_tx_kind[p]),
      .ctrl_tx_tag(ctrl_tx_tag[p]),
      .ctrl_tx_data(ctrl_tx_data[p]),
      .ctrl_rx_valid(ctrl_rx_valid[p]),
      .ctrl_rx_ready(ctrl_rx_ready[p]),
      .ctrl_rx_kind(ctrl_rx_kind[p]),
      .ctrl_rx_tag(ctrl_rx_tag[p]),
      .ctrl_rx_data(ctrl_rx_data[p])
    );
  end

  // registers
  logic read_request;
  logic [9:0] read_word;
  logic read_done;
  logic [31:0] read_data;
  logic apply_request;
  logic [3:0] apply_id;
  logic apply_ack;
  logic [4:0] event_toggle;
  logic [4:0] event_ack;

  status_bridge u_bridge (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .read_request(read_request),
    .read_word(read_word),
    .read_done(read_done),
    .read_data(read_data),
    .apply_request(apply_request),
    .apply_id(apply_id),
    .apply_ack(apply_ack),
    .apply_pending(apply_pending),
    .apply_pending_id(apply_pending_id),
    .apply_taken(apply_taken),
    .events({link_reset != '0, crc_error != '0, event_recv_done, event_batch_error, event_batch_done}),
    .event_toggle(event_toggle),
    .event_ack(event_ack),
    .status(status),
    .link_up(link_up),
    .port_status(port_status),
    .local_offset(local_offset),
    .expert_base(expert_base),
    .expert_total(expert_total),
    .tokens(list_tokens),
    .expected_frames(expected_frames),
    .received_frames(received_frames)
  );

  ahb_regs u_regs (
    .hclk(bus_clock),
    .hresetn(hresetn),
    .core_up(core_up),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .read_request(read_request),
    .read_word(read_word),
    .read_done(read_done),
    .read_data(read_data),
    .apply_request(apply_request),
    .apply_id(apply_id),
    .apply_ack(apply_ack),
    .event_toggle(event_toggle),
    .event_ack(event_ack)
  );

  link_port u_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[0]),
    .scan_out(port_scan_out[0]),
    .send_row_valid(send_row_valid[0]),
    .send_row_ready(send_row_ready[0]),
    .send_row_tag(send_row_tag[0]),
    .send_row_expert0(send_row_expert0[0]),
    .send_row_slot0(send_row_slot0[0]),
    .send_row_dual(send_row_dual[0]),
    .send_row_expert1(send_row_expert1[0]),
    .send_row_slot1(send_row_slot1[0]),
    .send_valid(send_valid[0]),
    .send_data(send_data[0]),
    .send_ready(send_ready[0]),
    .send_idle(send_idle[0]),
    .recv_valid(recv_valid[0]),
    .recv_data(recv_data[0]),
    .recv_last(recv_last[0]),
    .recv_crc_ok(recv_crc_ok[0]),
    .recv_addr(recv_addr[0]),
    .recv_empty(recv_empty[0]),
    .recv_release(recv_release[0]),
    .ctrl_tx_valid(ctrl_tx_valid[0]),
    .ctrl_tx_ready(ctrl_tx_ready[0]),
    .ctrl_tx_kind(ctrl_tx_kind[0]),
    .ctrl_tx_tag(ctrl_tx_tag[0]),
    .ctrl_tx_data(ctrl_tx_data[0]),
    .ctrl_rx_valid(ctrl_rx_valid[0]),
    .ctrl_rx_ready(ctrl_rx_ready[0]),
    .ctrl_rx_kind(ctrl_rx_kind[0]),
    .ctrl_rx_tag(ctrl_rx_tag[0]),
    .ctrl_rx_data(ctrl_rx_data[0]),
    .stat_link_up(stat_link_up[0]),
    .stat_crc_error(stat_crc_error[0]),
    .stat_rx_stopped(stat_rx_stopped[0]),
    .tx_clk(p0_tx_clk),
    .rx_fclk(p0_rx_fclk),
    .tx_fclk(p0_tx_fclk),
    .tx_data(p0_tx_data),
    .rx_data(p0_rx_data),
    .link_rst_n(p0_link_rst_n),
    .link_rst_req(p0_link_rst_req)
  );

  link_port u_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[1]),
    .scan_out(port_scan_out[1]),
    .send_row_valid(send_row_valid[1]),
    .send_row_ready(send_row_ready[1]),
    .send_row_tag(send_row_tag[1]),
    .send_row_expert0(send_row_expert0[1]),
    .send_row_slot0(send_row_slot0[1]),
    .send_row_dual(send_row_dual[1]),
    .send_row_expert1(send_row_expert1[1]),
    .send_row_slot1(send_row_slot1[1]),
    .send_valid(send_valid[1]),
    .send_data(send_data[1]),
    .send_ready(send_ready[1]),
    .send_idle(send_idle[1]),
    .recv_valid(recv_valid[1]),
    .recv_data(recv_data[1]),
    .recv_last(recv_last[1]),
    .recv_crc_ok(recv_crc_ok[1]),
    .recv_addr(recv_addr[1]),
    .recv_empty(recv_empty[1]),
    .recv_release(recv_release[1]),
    .ctrl_tx_valid(ctrl_tx_valid[1]),
    .ctrl_tx_ready(ctrl_tx_ready[1]),
    .ctrl_tx_kind(ctrl_tx_kind[1]),
    .ctrl_tx_tag(ctrl_tx_tag[1]),
    .ctrl_tx_data(ctrl_tx_data[1]),
    .ctrl_rx_valid(ctrl_rx_valid[1]),
    .ctrl_rx_ready(ctrl_rx_ready[1]),
    .ctrl_rx_kind(ctrl_rx_kind[1]),
    .ctrl_rx_tag(ctrl_rx_tag[1]),
    .ctrl_rx_data(ctrl_rx_data[1]),
    .stat_link_up(stat_link_up[1]),
    .stat_crc_error(stat_crc_error[1]),
    .stat_rx_stopped(stat_rx_stopped[1]),
    .tx_clk(p1_tx_clk),
    .rx_fclk(p1_rx_fclk),
    .tx_fclk(p1_tx_fclk),
    .tx_data(p1_tx_data),
    .rx_data(p1_rx_data),
    .link_rst_n(p1_link_rst_n),
    .link_rst_req(p1_link_rst_req)
  );

  link_port u_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[2]),
    .scan_out(port_scan_out[2]),
    .send_row_valid(send_row_valid[2]),
    .send_row_ready(send_row_ready[2]),
    .send_row_tag(send_row_tag[2]),
    .send_row_expert0(send_row_expert0[2]),
    .send_row_slot0(send_row_slot0[2]),
    .send_row_dual(send_row_dual[2]),
    .send_row_expert1(send_row_expert1[2]),
    .send_row_slot1(send_row_slot1[2]),
    .send_valid(send_valid[2]),
    .send_data(send_data[2]),
    .send_ready(send_ready[2]),
    .send_idle(send_idle[2]),
    .recv_valid(recv_valid[2]),
    .recv_data(recv_data[2]),
    .recv_last(recv_last[2]),
    .recv_crc_ok(recv_crc_ok[2]),
    .recv_addr(recv_addr[2]),
    .recv_empty(recv_empty[2]),
    .recv_release(recv_release[2]),
    .ctrl_tx_valid(ctrl_tx_valid[2]),
    .ctrl_tx_ready(ctrl_tx_ready[2]),
    .ctrl_tx_kind(ctrl_tx_kind[2]),
    .ctrl_tx_tag(ctrl_tx_tag[2]),
    .ctrl_tx_data(ctrl_tx_data[2]),
    .ctrl_rx_valid(ctrl_rx_valid[2]),
    .ctrl_rx_ready(ctrl_rx_ready[2]),
    .ctrl_rx_kind(ctrl_rx_kind[2]),
    .ctrl_rx_tag(ctrl_rx_tag[2]),
    .ctrl_rx_data(ctrl_rx_data[2]),
    .stat_link_up(stat_link_up[2]),
    .stat_crc_error(stat_crc_error[2]),
    .stat_rx_stopped(stat_rx_stopped[2]),
    .tx_clk(p2_tx_clk),
    .rx_fclk(p2_rx_fclk),
    .tx_fclk(p2_tx_fclk),
    .tx_data(p2_tx_data),
    .rx_data(p2_rx_data),
    .link_rst_n(p2_link_rst_n),
    .link_rst_req(p2_link_rst_req)
  );

  link_port u_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[3]),
    .scan_out(port_scan_out[3]),
    .send_row_valid(send_row_valid[3]),
    .send_row_ready(send_row_ready[3]),
    .send_row_tag(send_row_tag[3]),
    .send_row_expert0(send_row_expert0[3]),
    .send_row_slot0(send_row_slot0[3]),
    .send_row_dual(send_row_dual[3]),
    .send_row_expert1(send_row_expert1[3]),
    .send_row_slot1(send_row_slot1[3]),
    .send_valid(send_valid[3]),
    .send_data(send_data[3]),
    .send_ready(send_ready[3]),
    .send_idle(send_idle[3]),
    .recv_valid(recv_valid[3]),
    .recv_data(recv_data[3]),
    .recv_last(recv_last[3]),
    .recv_crc_ok(recv_crc_ok[3]),
    .recv_addr(recv_addr[3]),
    .recv_empty(recv_empty[3]),
    .recv_release(recv_release[3]),
    .ctrl_tx_valid(ctrl_tx_valid[3]),
    .ctrl_tx_ready(ctrl_tx_ready[3]),
    .ctrl_tx_kind(ctrl_tx_kind[3]),
    .ctrl_tx_tag(ctrl_tx_tag[3]),
    .ctrl_tx_data(ctrl_tx_data[3]),
    .ctrl_rx_valid(ctrl_rx_valid[3]),
    .ctrl_rx_ready(ctrl_rx_ready[3]),
    .ctrl_rx_kind(ctrl_rx_kind[3]),
    .ctrl_rx_tag(ctrl_rx_tag[3]),
    .ctrl_rx_data(ctrl_rx_data[3]),
    .stat_link_up(stat_link_up[3]),
    .stat_crc_error(stat_crc_error[3]),
    .stat_rx_stopped(stat_rx_stopped[3]),
    .tx_clk(p3_tx_clk),
    .rx_fclk(p3_rx_fclk),
    .tx_fclk(p3_tx_fclk),
    .tx_data(p3_tx_data),
    .rx_data(p3_rx_data),
    .link_rst_n(p3_link_rst_n),
    .link_rst_req(p3_link_rst_req)
  );

  link_port u_port4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[4]),
    .scan_out(port_scan_out[4]),
    .send_row_valid(send_row_valid[4]),
    .send_row_ready(send_row_ready[4]),
    .send_row_tag(send_row_tag[4]),
    .send_row_expert0(send_row_expert0[4]),
    .send_row_slot0(send_row_slot0[4]),
    .send_row_dual(send_row_dual[4]),
    .send_row_expert1(send_row_expert1[4]),
    .send_row_slot1(send_row_slot1[4]),
    .send_valid(send_valid[4]),
    .send_data(send_data[4]),
    .send_ready(send_ready[4]),
    .send_idle(send_idle[4]),
    .recv_valid(recv_valid[4]),
    .recv_data(recv_data[4]),
    .recv_last(recv_last[4]),
    .recv_crc_ok(recv_crc_ok[4]),
    .recv_addr(recv_addr[4]),
    .recv_empty(recv_empty[4]),
    .recv_release(recv_release[4]),
    .ctrl_tx_valid(ctrl_tx_valid[4]),
    .ctrl_tx_ready(ctrl_tx_ready[4]),
    .ctrl_tx_kind(ctrl_tx_kind[4]),
    .ctrl_tx_tag(ctrl_tx_tag[4]),
    .ctrl_tx_data(ctrl_tx_data[4]),
    .ctrl_rx_valid(ctrl_rx_valid[4]),
    .ctrl_rx_ready(ctrl_rx_ready[4]),
    .ctrl_rx_kind(ctrl_rx_kind[4]),
    .ctrl_rx_tag(ctrl_rx_tag[4]),
    .ctrl_rx_data(ctrl_rx_data[4]),
    .stat_link_up(stat_link_up[4]),
    .stat_crc_error(stat_crc_error[4]),
    .stat_rx_stopped(stat_rx_stopped[4]),
    .tx_clk(p4_tx_clk),
    .rx_fclk(p4_rx_fclk),
    .tx_fclk(p4_tx_fclk),
    .tx_data(p4_tx_data),
    .rx_data(p4_rx_data),
    .link_rst_n(p4_link_rst_n),
    .link_rst_req(p4_link_rst_req)
  );

  link_port u_port5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[5]),
    .scan_out(port_scan_out[5]),
    .send_row_valid(send_row_valid[5]),
    .send_row_ready(send_row_ready[5]),
    .send_row_tag(send_row_tag[5]),
    .send_row_expert0(send_row_expert0[5]),
    .send_row_slot0(send_row_slot0[5]),
    .send_row_dual(send_row_dual[5]),
    .send_row_expert1(send_row_expert1[5]),
    .send_row_slot1(send_row_slot1[5]),
    .send_valid(send_valid[5]),
    .send_data(send_data[5]),
    .send_ready(send_ready[5]),
    .send_idle(send_idle[5]),
    .recv_valid(recv_valid[5]),
    .recv_data(recv_data[5]),
    .recv_last(recv_last[5]),
    .recv_crc_ok(recv_crc_ok[5]),
    .recv_addr(recv_addr[5]),
    .recv_empty(recv_empty[5]),
    .recv_release(recv_release[5]),
    .ctrl_tx_valid(ctrl_tx_valid[5]),
    .ctrl_tx_ready(ctrl_tx_ready[5]),
    .ctrl_tx_kind(ctrl_tx_kind[5]),
    .ctrl_tx_tag(ctrl_tx_tag[5]),
    .ctrl_tx_data(ctrl_tx_data[5]),
    .ctrl_rx_valid(ctrl_rx_valid[5]),
    .ctrl_rx_ready(ctrl_rx_ready[5]),
    .ctrl_rx_kind(ctrl_rx_kind[5]),
    .ctrl_rx_tag(ctrl_rx_tag[5]),
    .ctrl_rx_data(ctrl_rx_data[5]),
    .stat_link_up(stat_link_up[5]),
    .stat_crc_error(stat_crc_error[5]),
    .stat_rx_stopped(stat_rx_stopped[5]),
    .tx_clk(p5_tx_clk),
    .rx_fclk(p5_rx_fclk),
    .tx_fclk(p5_tx_fclk),
    .tx_data(p5_tx_data),
    .rx_data(p5_rx_data),
    .link_rst_n(p5_link_rst_n),
    .link_rst_req(p5_link_rst_req)
  );

  link_port u_port6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[6]),
    .scan_out(port_scan_out[6]),
    .send_row_valid(send_row_valid[6]),
    .send_row_ready(send_row_ready[6]),
    .send_row_tag(send_row_tag[6]),
    .send_row_expert0(send_row_expert0[6]),
    .send_row_slot0(send_row_slot0[6]),
    .send_row_dual(send_row_dual[6]),
    .send_row_expert1(send_row_expert1[6]),
    .send_row_slot1(send_row_slot1[6]),
    .send_valid(send_valid[6]),
    .send_data(send_data[6]),
    .send_ready(send_ready[6]),
    .send_idle(send_idle[6]),
    .recv_valid(recv_valid[6]),
    .recv_data(recv_data[6]),
    .recv_last(recv_last[6]),
    .recv_crc_ok(recv_crc_ok[6]),
    .recv_addr(recv_addr[6]),
    .recv_empty(recv_empty[6]),
    .recv_release(recv_release[6]),
    .ctrl_tx_valid(ctrl_tx_valid[6]),
    .ctrl_tx_ready(ctrl_tx_ready[6]),
    .ctrl_tx_kind(ctrl_tx_kind[6]),
    .ctrl_tx_tag(ctrl_tx_tag[6]),
    .ctrl_tx_data(ctrl_tx_data[6]),
    .ctrl_rx_valid(ctrl_rx_valid[6]),
    .ctrl_rx_ready(ctrl_rx_ready[6]),
    .ctrl_rx_kind(ctrl_rx_kind[6]),
    .ctrl_rx_tag(ctrl_rx_tag[6]),
    .ctrl_rx_data(ctrl_rx_data[6]),
    .stat_link_up(stat_link_up[6]),
    .stat_crc_error(stat_crc_error[6]),
    .stat_rx_stopped(stat_rx_stopped[6]),
    .tx_clk(p6_tx_clk),
    .rx_fclk(p6_rx_fclk),
    .tx_fclk(p6_tx_fclk),
    .tx_data(p6_tx_data),
    .rx_data(p6_rx_data),
    .link_rst_n(p6_link_rst_n),
    .link_rst_req(p6_link_rst_req)
  );

  link_port u_port7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(port_scan_in[7]),
    .scan_out(port_scan_out[7]),
    .send_row_valid(send_row_valid[7]),
    .send_row_ready(send_row_ready[7]),
    .send_row_tag(send_row_tag[7]),
    .send_row_expert0(send_row_expert0[7]),
    .send_row_slot0(send_row_slot0[7]),
    .send_row_dual(send_row_dual[7]),
    .send_row_expert1(send_row_expert1[7]),
    .send_row_slot1(send_row_slot1[7]),
    .send_valid(send_valid[7]),
    .send_data(send_data[7]),
    .send_ready(send_ready[7]),
    .send_idle(send_idle[7]),
    .recv_valid(recv_valid[7]),
    .recv_data(recv_data[7]),
    .recv_last(recv_last[7]),
    .recv_crc_ok(recv_crc_ok[7]),
    .recv_addr(recv_addr[7]),
    .recv_empty(recv_empty[7]),
    .recv_release(recv_release[7]),
    .ctrl_tx_valid(ctrl_tx_valid[7]),
    .ctrl_tx_ready(ctrl_tx_ready[7]),
    .ctrl_tx_kind(ctrl_tx_kind[7]),
    .ctrl_tx_tag(ctrl_tx_tag[7]),
    .ctrl_tx_data(ctrl_tx_data[7]),
    .ctrl_rx_valid(ctrl_rx_valid[7]),
    .ctrl_rx_ready(ctrl_rx_ready[7]),
    .ctrl_rx_kind(ctrl_rx_kind[7]),
    .ctrl_rx_tag(ctrl_rx_tag[7]),
    .ctrl_rx_data(ctrl_rx_data[7]),
    .stat_link_up(stat_link_up[7]),
    .stat_crc_error(stat_crc_error[7]),
    .stat_rx_stopped(stat_rx_stopped[7]),
    .tx_clk(p7_tx_clk),
    .rx_fclk(p7_rx_fclk),
    .tx_fclk(p7_tx_fclk),
    .tx_data(p7_tx_data),
    .rx_data(p7_rx_data),
    .link_rst_n(p7_link_rst_n),
    .link_rst_req(p7_link_rst_req)
  );

  // landing buffers also take the link reset through link_up, since the synchronizer output
  // falls at any time against core_clk and could split the write-port output registers
  landing_buffer u_landing0 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[0]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[0]),
    .recv_data(recv_data[0]),
    .recv_last(recv_last[0]),
    .recv_crc_ok(recv_crc_ok[0]),
    .recv_addr(recv_addr[0]),
    .recv_release(recv_release[0]),
    .wr_valid(wr0_valid),
    .wr_addr(wr0_addr),
    .wr_data(wr0_data),
    .wr_ready(wr0_ready),
    .empty(landing_empty[0])
  );

  landing_buffer u_landing1 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[1]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[1]),
    .recv_data(recv_data[1]),
    .recv_last(recv_last[1]),
    .recv_crc_ok(recv_crc_ok[1]),
    .recv_addr(recv_addr[1]),
    .recv_release(recv_release[1]),
    .wr_valid(wr1_valid),
    .wr_addr(wr1_addr),
    .wr_data(wr1_data),
    .wr_ready(wr1_ready),
    .empty(landing_empty[1])
  );

  landing_buffer u_landing2 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[2]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[2]),
    .recv_data(recv_data[2]),
    .recv_last(recv_last[2]),
    .recv_crc_ok(recv_crc_ok[2]),
    .recv_addr(recv_addr[2]),
    .recv_release(recv_release[2]),
    .wr_valid(wr2_valid),
    .wr_addr(wr2_addr),
    .wr_data(wr2_data),
    .wr_ready(wr2_ready),
    .empty(landing_empty[2])
  );

  landing_buffer u_landing3 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[3]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[3]),
    .recv_data(recv_data[3]),
    .recv_last(recv_last[3]),
    .recv_crc_ok(recv_crc_ok[3]),
    .recv_addr(recv_addr[3]),
    .recv_release(recv_release[3]),
    .wr_valid(wr3_valid),
    .wr_addr(wr3_addr),
    .wr_data(wr3_data),
    .wr_ready(wr3_ready),
    .empty(landing_empty[3])
  );

  landing_buffer u_landing4 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[4]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[4]),
    .recv_data(recv_data[4]),
    .recv_last(recv_last[4]),
    .recv_crc_ok(recv_crc_ok[4]),
    .recv_addr(recv_addr[4]),
    .recv_release(recv_release[4]),
    .wr_valid(wr4_valid),
    .wr_addr(wr4_addr),
    .wr_data(wr4_data),
    .wr_ready(wr4_ready),
    .empty(landing_empty[4])
  );

  landing_buffer u_landing5 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[5]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[5]),
    .recv_data(recv_data[5]),
    .recv_last(recv_last[5]),
    .recv_crc_ok(recv_crc_ok[5]),
    .recv_addr(recv_addr[5]),
    .recv_release(recv_release[5]),
    .wr_valid(wr5_valid),
    .wr_addr(wr5_addr),
    .wr_data(wr5_data),
    .wr_ready(wr5_ready),
    .empty(landing_empty[5])
  );

  landing_buffer u_landing6 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[6]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[6]),
    .recv_data(recv_data[6]),
    .recv_last(recv_last[6]),
    .recv_crc_ok(recv_crc_ok[6]),
    .recv_addr(recv_addr[6]),
    .recv_release(recv_release[6]),
    .wr_valid(wr6_valid),
    .wr_addr(wr6_addr),
    .wr_data(wr6_data),
    .wr_ready(wr6_ready),
    .empty(landing_empty[6])
  );

  landing_buffer u_landing7 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .port_rst_n(link_up[7]),
    .test_enable(scan_en),
    .recv_valid(recv_valid[7]),
    .recv_data(recv_data[7]),
    .recv_last(recv_last[7]),
    .recv_crc_ok(recv_crc_ok[7]),
    .recv_addr(recv_addr[7]),
    .recv_release(recv_release[7]),
    .wr_valid(wr7_valid),
    .wr_addr(wr7_addr),
    .wr_data(wr7_data),
    .wr_ready(wr7_ready),
    .empty(landing_empty[7])
  );

endmodule
