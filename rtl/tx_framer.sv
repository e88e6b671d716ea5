module tx_framer
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  logic [1:0] row_tag,
  input  logic row_dual,
  input  logic [ADDR_BITS-1:0] row_base0,
  input  logic [ADDR_BITS-1:0] row_base1,
  output logic row_pop,
  input  logic [4:0] written_frames,
  output logic [4:0] read_frame,
  output logic read_enable,
  output logic [6:0] read_addr,
  input  logic [FLIT_BITS-1:0] read_data,
  input  logic ctrl_request,
  output logic ctrl_ack,
  input  logic [1:0] ctrl_kind,
  input  logic [1:0] ctrl_tag,
  input  logic [26*EXPERTS-1:0] ctrl_data,
  input  logic abort_request,
  output logic abort_ack,
  input  logic [1:0] abort_tag,
  input  logic abort_drop,
  input  logic held_request,
  input  logic [3:0] peer_release_gray,
  input  logic peer_toggle,
  output logic idle,
  output logic [137:0] block,
  output logic [2:0] block_index
);

  logic request_sync;
  logic abort_sync;
  logic toggle_sync;
  logic [3:0] release_gray_sync;
  logic [3:0] released;

  // crossings into tx_clk
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ctrl_request),
    .q(request_sync)
  );

  sync_bit u_abort_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(abort_request),
    .q(abort_sync)
  );

  sync_bit u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_toggle),
    .q(toggle_sync)
  );

  sync_bus #(.WIDTH(4)) u_release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_release_gray),
    .q(release_gray_sync)
  );

  gray_to_binary #(.WIDTH(4)) u_release_bin (
    .gray(release_gray_sync),
    .binary(released)
  );

  // frame slots
  logic [2:0] phase;
  logic slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slot <= 1'b1;
    end else begin
      phase <= phase + 1'b1;
      slot <= phase == 3'd7;
    end
  end

  // data credits
  logic [3:0] launched;
  logic [3:0] outstanding;
  logic credit_ok;

  assign outstanding = launched - released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= outstanding < 4'd8;
    end
  end

  // frame choice
  logic row_active;
  logic row_copy;
  logic row_is_dual;
  logic [1:0] row_batch;
  logic [4:0] row_frame;
  logic [ADDR_BITS-1:0] address0;
  logic [ADDR_BITS-1:0] address1;
  logic frame_ready;
  logic last_copy;
  logic parity;
  logic ctrl_sent;
  logic control_free;
  logic frame_held;
  logic abort_first;
  logic abort_go;
  logic request_go;
  logic ctrl_go;
  logic data_go;
  logic send_data;

  assign frame_ready = written_frames != read_frame;
  assign last_copy = !row_is_dual || row_copy;
  assign data_go = row_active && frame_ready && credit_ok;

  // an abort goes ahead of held counts or offsets of its own batch and retires them unsent. It checks the
  // request toggle that it found held, since that frame's own toggle may not have crossed into tx_clk yet
  assign control_free = !ctrl_sent && toggle_sync == parity;
  assign frame_held = ctrl_ack != held_request;
  assign abort_first = abort_sync != abort_ack && (abort_drop || !frame_held);
  assign abort_go = abort_first && control_free;
  assign request_go = request_sync != ctrl_ack && !abort_first && control_free;
  assign ctrl_go = abort_go || request_go;
  assign send_data = slot && !ctrl_go && data_go;

  logic [1:0] frame_kind;
  logic [31:0] header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_kind <= KIND_IDLE;
      header <= '0;
    end else if (slot) begin
      if (abort_go) begin
        frame_kind <= KIND_CONTROL;
        header <= {CTRL_ABORT, 26'd0, abort_tag, KIND_CONTROL};
      end else if (request_go) begin
        frame_kind <= KIND_CONTROL;
        header <= {ctrl_kind, 26'd0, ctrl_tag, KIND_CONTROL};
      end else if (data_go) begin
        frame_kind <= KIND_DATA;
        header <= {2'b00, row_copy ? address1 : address0, row_batch, KIND_DATA};
      end else begin
        frame_kind <= KIND_IDLE;
        header <= '0;
      end
    end
  end

  // control handshakes and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      ctrl_sent <= 1'b0;
      ctrl_ack <= 1'b0;
      abort_ack <= 1'b0;
    end else if (slot) begin
      if (ctrl_go) begin
        parity <= ~parity;
      end
      if (request_go) begin
        ctrl_sent <= 1'b1;
      end

      // an abort has its tag in the header register and no payload, so it is answered at launch
      if (abort_go) begin
        abort_ack <= ~abort_ack;
      end

      // the held request stays in use until the frame's last payload word has been taken
      if (ctrl_sent) begin
        ctrl_ack <= ~ctrl_ack;
        ctrl_sent <= 1'b0;
      end else if (abort_go && abort_drop) begin
        ctrl_ack <= held_request;
      end
    end
  end

  // current row
  assign row_pop = !row_active && row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_copy <= 1'b0;
      row_is_dual <= 1'b0;
      row_batch <= '0;
      row_frame <= '0;
      address0 <= '0;
      address1 <= '0;
    end else if (row_pop) begin
      row_active <= 1'b1;
      row_copy <= 1'b0;
      row_is_dual <= row_dual;
      row_batch <= row_tag;
      row_frame <= '0;
      address0 <= row_base0;
      address1 <= row_base1;
    end else if (send_data) begin
      if (!last_copy) begin
        row_copy <= 1'b1;
      end else begin
        row_copy <= 1'b0;
        row_frame <= row_frame + 1'b1;
        address0 <= address0 + 1'b1;
        address1 <= address1 + 1'b1;
        if (row_frame == 5'd31) begin
          row_active <= 1'b0;
        end
      end
    end
  end

  // launched frames and send-buffer release
  logic free_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= '0;
      free_pending <= 1'b0;
      read_frame <= '0;
    end else begin
      if (send_data) begin
        launched <= launched + 1'b1;
      end
      // the frame's last read is in phase 7, so its entries are freed at that edge
      if (send_data && last_copy) begin
        free_pending <= 1'b1;
      end else if (phase == 3'd7) begin
        free_pending <= 1'b0;
        read_frame <= read_frame + 5'(free_pending);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !row_active && !row_valid && launched == released;
    end
  end

  // flit 0 is read before the slot decision, so phase 0 reads whenever a frame is ready
  assign read_addr = {read_frame[3:0], phase};
  assign read_enable = slot ? frame_ready : frame_kind == KIND_DATA;

  // payload and header slice, one word a cycle
  logic [2:0] word_index;
  logic [1023:0] ctrl_payload;
  logic [FLIT_BITS-1:0] payload;
  logic [9:0] slice;

  assign word_index = phase - 3'd1;

  always_comb begin
    ctrl_payload = '0;
    for (int i = 0; i < EXPERTS; i++) begin
      ctrl_payload[32*i +: 26] = ctrl_data[26*i +: 26];
    end
  end

  always_comb begin
    case (frame_kind)
      KIND_DATA: payload = read_data;
      KIND_CONTROL: payload = header[31:30] == CTRL_ABORT ? '0 : ctrl_payload[128*word_index +: 128];
      default: payload = '0;
    endcase
  end

  always_comb begin
    case (word_index)
      3'd0: slice = header[9:0];
      3'd1: slice = header[19:10];
      3'd2: slice = header[29:20];
      3'd3: slice = {8'd0, header[31:30]};
      default: slice = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= '0;
      // word 7, so that no frame start leaves before the first frame
      block_index <= 3'd7;
    end else begin
      block <= {slice, payload};
      block_index <= word_index;
    end
  end

endmodule
