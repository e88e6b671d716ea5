module status_bridge
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic read_request,
  input  logic [9:0] read_word,
  output logic read_done,
  output logic [31:0] read_data,
  input  logic apply_request,
  input  logic [3:0] apply_id,
  output logic apply_ack,
  output logic apply_pending,
  output logic [3:0] apply_pending_id,
  input  logic apply_taken,
  input  logic [4:0] events,
  output logic [4:0] event_toggle,
  input  logic [4:0] event_ack,
  input  logic [15:0] status,
  input  logic [PORTS-1:0] link_up,
  input  logic [PORTS-1:0][9:0] port_status,
  input  logic [EXPERTS-1:0][20:0] local_offset,
  input  logic [EXPERTS-1:0][20:0] expert_base,
  input  logic [EXPERTS-1:0][20:0] expert_total,
  input  logic [16:0] tokens,
  input  logic [25:0] expected_frames,
  input  logic [25:0] received_frames
);

  // crossings from hclk
  logic request_sync;
  logic [9:0] word_sync;
  logic apply_sync;
  logic [3:0] apply_id_sync;
  logic [4:0] ack_sync;

  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_request),
    .q(request_sync)
  );

  sync_bus #(.WIDTH(10)) u_word_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_word),
    .q(word_sync)
  );

  sync_bit u_apply_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apply_request),
    .q(apply_sync)
  );

  sync_bus #(.WIDTH(4)) u_apply_id_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apply_id),
    .q(apply_id_sync)
  );

  sync_bus #(.WIDTH(5)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(event_ack),
    .q(ack_sync)
  );

  // register read, with the word held in hclk before the request toggles
  logic [31:0] value;

  // the cases never overlap, so an AND-OR keeps the read one mux deep
  always_comb begin
    value = '0;
    value = value | (word_sync == 10'h002 ? {8'd0, link_up, status} : '0);
    for (int p = 0; p < PORTS; p++) begin
      value = value | (word_sync == 10'h010 + 10'(p) ? {22'd0, port_status[p]} : '0);
    end
    for (int e = 0; e < EXPERTS; e++) begin
      value = value | (word_sync == 10'h040 + 10'(e) ? {6'd0, local_offset[e], 5'd0} : '0);
      value = value | (word_sync == 10'h050 + 10'(e) ? {6'd0, expert_base[e], 5'd0} : '0);
      value = value | (word_sync == 10'h060 + 10'(e) ? {11'd0, expert_total[e]} : '0);
    end
    value = value | (word_sync == 10'h070 ? {15'd0, tokens} : '0);
    value = value | (word_sync == 10'h071 ? {6'd0, expected_frames} : '0);
    value = value | (word_sync == 10'h072 ? {6'd0, received_frames} : '0);
  end

  logic request_seen;
  logic capture;
  logic answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      capture <= 1'b0;
      answer <= 1'b0;
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      request_seen <= request_sync;
      capture <= request_sync != request_seen;
      answer <= capture;
      if (capture) begin
        read_data <= value;
      end
      if (answer) begin
        read_done <= request_seen;
      end
    end
  end

  // apply, a four-phase request held here until the batch boundary takes it
  logic apply_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_fetch <= 1'b0;
      apply_ack <= 1'b0;
      apply_pending <= 1'b0;
      apply_pending_id <= '0;
    end else begin
      apply_fetch <= apply_sync && !apply_ack && !apply_fetch;
      if (apply_fetch) begin
        apply_pending <= 1'b1;
        apply_pending_id <= apply_id_sync;
        apply_ack <= 1'b1;
      end else begin
        if (apply_taken) begin
          apply_pending <= 1'b0;
        end
        if (apply_ack && !apply_pending && !apply_sync) begin
          apply_ack <= 1'b0;
        end
      end
    end
  end

  // events, a toggle each, where the next waits until the hclk side returns it
  logic [4:0] event_pending;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!rst_n) begin
        event_toggle[i] <= 1'b0;
        event_pending[i] <= 1'b0;
      end else if ((events[i] || event_pending[i]) && event_toggle[i] == ack_sync[i]) begin
        event_toggle[i] <= !event_toggle[i];
        event_pending[i] <= 1'b0;
      end else begin
        event_pending[i] <= event_pending[i] || events[i];
      end
    end
  end

endmodule
