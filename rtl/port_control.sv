module port_control
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic send_row_valid,
  output logic send_row_ready,
  input  logic [1:0] send_row_tag,
  input  logic [3:0] send_row_expert0,
  input  logic [COUNT_BITS-1:0] send_row_slot0,
  input  logic send_row_dual,
  input  logic [3:0] send_row_expert1,
  input  logic [COUNT_BITS-1:0] send_row_slot1,
  output logic row_write,
  output logic [1:0] row_tag,
  output logic row_dual,
  output logic [ADDR_BITS-1:0] row_base0,
  output logic [ADDR_BITS-1:0] row_base1,
  input  logic [2:0] row_used,
  input  logic buffer_empty,
  input  logic tx_idle,
  output logic send_idle,
  input  logic ctrl_tx_valid,
  output logic ctrl_tx_ready,
  input  logic [1:0] ctrl_tx_kind,
  input  logic [1:0] ctrl_tx_tag,
  input  logic [26*EXPERTS-1:0] ctrl_tx_data,
  output logic ctrl_request,
  output logic [1:0] request_kind,
  output logic [1:0] request_tag,
  output logic [26*EXPERTS-1:0] request_data,
  input  logic ctrl_ack,
  output logic abort_request,
  output logic [1:0] abort_tag,
  output logic abort_drop,
  output logic held_request,
  input  logic abort_ack,
  input  logic mailbox_put,
  input  logic [1:0] mailbox_kind,
  input  logic [1:0] mailbox_tag,
  input  logic [26*EXPERTS-1:0] mailbox_data,
  output logic ctrl_rx_valid,
  input  logic ctrl_rx_ready,
  output logic [1:0] ctrl_rx_kind,
  output logic [1:0] ctrl_rx_tag,
  output logic [COUNT_BITS*EXPERTS-1:0] ctrl_rx_data,
  output logic control_toggle,
  input  logic recv_release,
  output logic [3:0] release_gray,
  input  logic error_toggle,
  input  logic stopped,
  output logic stat_crc_error,
  output logic stat_rx_stopped
);

  // offset table
  logic [EXPERTS-1:0][ADDR_BITS-1:0] offset_table;
  logic [26*EXPERTS-1:0] received_data;
  logic ctrl_rx_take;

  assign ctrl_rx_take = ctrl_rx_valid && ctrl_rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_table <= '0;
    end else if (ctrl_rx_take && ctrl_rx_kind == CTRL_OFFSETS) begin
      offset_table <= received_data;
    end
  end

  function automatic logic [ADDR_BITS-1:0] lookup(
    input logic [EXPERTS-1:0][ADDR_BITS-1:0] offsets,
    input logic [3:0] expert
  );
    logic [ADDR_BITS-1:0] offset;
    offset = '0;
    for (int e = 0; e < EXPERTS; e++) begin
      if (expert == 4'(e)) begin
        offset = offsets[e];
      end
    end
    return offset;
  endfunction

  // row descriptors: capture, look up, add
  logic capture_valid;
  logic [1:0] capture_tag;
  logic capture_dual;
  logic [3:0] capture_expert0;
  logic [3:0] capture_expert1;
  logic [COUNT_BITS-1:0] capture_slot0;
  logic [COUNT_BITS-1:0] capture_slot1;
  logic lookup_valid;
  logic [1:0] lookup_tag;
  logic lookup_dual;
  logic [ADDR_BITS-1:0] lookup_offset0;
  logic [ADDR_BITS-1:0] lookup_offset1;
  logic [COUNT_BITS-1:0] lookup_slot0;
  logic [COUNT_BITS-1:0] lookup_slot1;
  logic row_accept;

  assign row_accept = send_row_valid && send_row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_tag <= '0;
      capture_dual <= 1'b0;
      capture_expert0 <= '0;
      capture_expert1 <= '0;
      capture_slot0 <= '0;
      capture_slot1 <= '0;
      lookup_valid <= 1'b0;
      lookup_tag <= '0;
      lookup_dual <= 1'b0;
      lookup_offset0 <= '0;
      lookup_offset1 <= '0;
      lookup_slot0 <= '0;
      lookup_slot1 <= '0;
      row_write <= 1'b0;
      row_tag <= '0;
      row_dual <= 1'b0;
      row_base0 <= '0;
      row_base1 <= '0;
    end else begin
      capture_valid <= row_accept;
      capture_tag <= send_row_tag;
      capture_dual <= send_row_dual;
      capture_expert0 <= send_row_expert0;
      capture_expert1 <= send_row_expert1;
      capture_slot0 <= send_row_slot0;
      capture_slot1 <= send_row_slot1;
      lookup_valid <= capture_valid;
      lookup_tag <= capture_tag;
      lookup_dual <= capture_dual;
      lookup_offset0 <= lookup(offset_table, capture_expert0);
      lookup_offset1 <= lookup(offset_table, capture_expert1);
      lookup_slot0 <= capture_slot0;
      lookup_slot1 <= capture_slot1;
      row_write <= lookup_valid;
      row_tag <= lookup_tag;
      row_dual <= lookup_dual;
      row_base0 <= lookup_offset0 + ADDR_BITS'({lookup_slot0, 5'd0});
      row_base1 <= lookup_offset1 + ADDR_BITS'({lookup_slot1, 5'd0});
    end
  end

  // two free places after this edge, counting the rows in the pipeline
  logic [3:0] row_places;

  assign row_places = 4'(row_used) + 4'(row_write) + 4'(lookup_valid) + 4'(capture_valid) + 4'(row_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_row_ready <= 1'b0;
    end else begin
      send_row_ready <= row_places <= 4'd2;
    end
  end

  // idle, held four cycles because its parts cross separately
  logic tx_idle_sync;
  logic idle_now;
  logic [1:0] idle_count;

  sync_bit u_idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tx_idle),
    .q(tx_idle_sync)
  );

  assign idle_now = buffer_empty && tx_idle_sync && row_used == 3'd0 && !row_write && !lookup_valid && !capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      send_idle <= 1'b0;
    end else begin
      send_idle <= idle_now && idle_count == 2'd3;
      if (!idle_now) begin
        idle_count <= '0;
      end else if (idle_count != 2'd3) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  // control transmit: counts and offsets on the held request, an abort on a toggle of its own
  logic ack_sync;
  logic abort_ack_sync;
  logic ctrl_tx_take;
  logic frame_take;
  logic abort_take;
  logic request_next;
  logic abort_next;
  logic abort_offered;
  logic [26*EXPERTS-1:0] request_entries;

  sync_bit u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ctrl_ack),
    .q(ack_sync)
  );

  sync_bit u_abort_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(abort_ack),
    .q(abort_ack_sync)
  );

  assign ctrl_tx_take = ctrl_tx_valid && ctrl_tx_ready;
  assign abort_take = ctrl_tx_take && ctrl_tx_kind == CTRL_ABORT;
  assign frame_take = ctrl_tx_take && ctrl_tx_kind != CTRL_ABORT;
  assign request_next = ctrl_request ^ frame_take;
  assign abort_next = abort_request ^ abort_take;
  assign abort_offered = ctrl_tx_valid && !ctrl_tx_take && ctrl_tx_kind == CTRL_ABORT;

  // counts keep bits 15:0 of each entry
  always_comb begin
    request_entries = '0;
    for (int i = 0; i < EXPERTS; i++) begin
      case (ctrl_tx_kind)
        CTRL_COUNTS: request_entries[26*i +: COUNT_BITS] = ctrl_tx_data[26*i +: COUNT_BITS];
        default: request_entries[26*i +: 26] = ctrl_tx_data[26*i +: 26];
      endcase
    end
  end

  // ready is registered, so with a frame held it rises only for an abort that is already on offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_request <= 1'b0;
      abort_request <= 1'b0;
      ctrl_tx_ready <= 1'b0;
      request_kind <= '0;
      request_tag <= '0;
      request_data <= '0;
      abort_tag <= '0;
      abort_drop <= 1'b0;
      held_request <= 1'b0;
    end else begin
      ctrl_request <= request_next;
      abort_request <= abort_next;
      ctrl_tx_ready <= abort_next == abort_ack_sync && (request_next == ack_sync || abort_offered);
      if (frame_take) begin
        request_kind <= ctrl_tx_kind;
        request_tag <= ctrl_tx_tag;
        request_data <= request_entries;
      end
      if (abort_take) begin
        abort_tag <= ctrl_tx_tag;
        abort_drop <= request_tag == ctrl_tx_tag;
        held_request <= ctrl_request;
      end
    end
  end

  // control receive: copy the mailbox, free it on ready
  logic put_sync;
  logic [1:0] received_kind;
  logic [1:0] received_tag;

  sync_bit u_put_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mailbox_put),
    .q(put_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_rx_valid <= 1'b0;
      control_toggle <= 1'b0;
      received_kind <= '0;
      received_tag <= '0;
      received_data <= '0;
    end else if (ctrl_rx_take) begin
      ctrl_rx_valid <= 1'b0;
      control_toggle <= ~control_toggle;
    end else if (!ctrl_rx_valid && put_sync != control_toggle) begin
      ctrl_rx_valid <= 1'b1;
      received_kind <= mailbox_kind;
      received_tag <= mailbox_tag;
      received_data <= mailbox_data;
    end
  end

  assign ctrl_rx_kind = received_kind;
  assign ctrl_rx_tag = received_tag;

  for (genvar i = 0; i < EXPERTS; i++) begin : g_count
    assign ctrl_rx_data[COUNT_BITS*i +: COUNT_BITS] = received_data[26*i +: COUNT_BITS];
  end

  // release count
  logic [3:0] release_count;
  logic [3:0] release_count_next;

  assign release_count_next = release_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      release_gray <= '0;
    end else if (recv_release) begin
      release_count <= release_count_next;
      release_gray <= release_count_next ^ (release_count_next >> 1);
    end
  end

  // receive errors
  logic error_sync;
  logic error_seen;
  logic stopped_sync;

  sync_bit u_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(error_toggle),
    .q(error_sync)
  );

  sync_bit u_stopped_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(stopped),
    .q(stopped_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      stat_crc_error <= 1'b0;
      stat_rx_stopped <= 1'b0;
    end else begin
      error_seen <= error_sync;
      stat_crc_error <= error_sync != error_seen;
      stat_rx_stopped <= stopped_sync;
    end
  end

endmodule
