module rx_deframer
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] link_release,
  input  logic link_toggle,
  input  logic word_valid,
  input  logic [2:0] word_index,
  input  logic [137:0] word,
  input  logic check,
  input  logic check_ok,
  output logic fifo_write,
  output logic [FLIT_BITS-1:0] fifo_flit,
  output logic fifo_last,
  output logic fifo_crc_ok,
  output logic [ADDR_BITS-1:0] fifo_address,
  input  logic mailbox_take,
  output logic mailbox_put,
  output logic [1:0] mailbox_kind,
  output logic [1:0] mailbox_tag,
  output logic [26*EXPERTS-1:0] mailbox_data,
  output logic error_toggle,
  output logic stopped,
  output logic [3:0] peer_release_gray,
  output logic peer_toggle
);

  logic [9:0] slice;
  logic word_start;

  assign slice = word[137:128];
  assign word_start = word_valid && word_index == 3'd0;

  // frame address from the header
  logic [ADDR_BITS-1:0] address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
    end else if (word_valid) begin
      case (word_index)
        3'd0: address[5:0] <= slice[9:4];
        3'd1: address[15:6] <= slice;
        3'd2: address[25:16] <= slice;
        default: ;
      endcase
    end
  end

  // data flits, the last one held a cycle for the verdict
  logic frame_data;
  logic word_data;
  logic flit_write;

  assign word_data = word_index == 3'd0 ? slice[1:0] == KIND_DATA : frame_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_data <= 1'b0;
      flit_write <= 1'b0;
      fifo_flit <= '0;
      fifo_last <= 1'b0;
    end else begin
      if (word_valid) begin
        frame_data <= word_data;
      end
      flit_write <= word_valid && word_data;
      fifo_flit <= word[FLIT_BITS-1:0];
      fifo_last <= word_index == 3'd7;
    end
  end

  assign fifo_write = flit_write && !stopped;
  assign fifo_crc_ok = fifo_last && check_ok;
  assign fifo_address = address;

  // errors stop every later write until the link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_toggle <= 1'b0;
      stopped <= 1'b0;
    end else if (check && !check_ok) begin
      error_toggle <= ~error_toggle;
      stopped <= 1'b1;
    end
  end

  // control mailbox
  logic take_sync;
  logic mailbox_free;
  logic collecting;
  logic collect_word;

  sync_bit u_take_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mailbox_take),
    .q(take_sync)
  );

  assign mailbox_free = mailbox_put == take_sync;
  assign collect_word = word_index == 3'd0 ? slice[1:0] == KIND_CONTROL && mailbox_free && !stopped : collecting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      mailbox_kind <= '0;
      mailbox_tag <= '0;
      mailbox_data <= '0;
    end else if (word_valid) begin
      collecting <= collect_word;
      if (collect_word) begin
        if (word_index == 3'd0) begin
          mailbox_tag <= slice[3:2];
        end
        if (word_index == 3'd3) begin
          mailbox_kind <= slice[1:0];
        end
        for (int i = 0; i < EXPERTS; i++) begin
          if (word_index == 3'(i / 4)) begin
            mailbox_data[26*i +: 26] <= word[32*(i%4) +: 26];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mailbox_put <= 1'b0;
    end else if (check && check_ok && collecting && !stopped) begin
      mailbox_put <= ~mailbox_put;
    end
  end

  // a random start leaves this domain's state unknown until its reset, so the check waits for one
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && word_start && slice[1:0] == KIND_CONTROL && !stopped) begin
      assert (mailbox_free);
    end
  end

  // credit fields, taken when two successive words agree
  logic [3:0] previous_release;
  logic previous_toggle;
  logic [3:0] agreed_release;
  logic [3:0] release_target;
  logic [3:0] release_step;
  logic [3:0] release_step_next;

  assign release_target = link_release == previous_release ? link_release : agreed_release;
  // one step a cycle, so that the gray count changes one bit at a time
  assign release_step_next = release_step + 4'(release_step != release_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_release <= '0;
      previous_toggle <= 1'b0;
      agreed_release <= '0;
      release_step <= '0;
      peer_release_gray <= '0;
      peer_toggle <= 1'b0;
    end else begin
      previous_release <= link_release;
      previous_toggle <= link_toggle;
      agreed_release <= release_target;
      release_step <= release_step_next;
      peer_release_gray <= release_step_next ^ (release_step_next >> 1);
      if (link_toggle == previous_toggle) begin
        peer_toggle <= link_toggle;
      end
    end
  end

endmodule
