module offset_controller
  import edp_pkg::*;
  import route_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic apply_pending,
  input  logic [3:0] apply_id,
  output logic apply_taken,
  output logic [3:0] core_id,
  output logic [1:0] tag,
  output logic count_enable,
  output logic batch_end,
  output logic batch_error,
  output logic rows_open,
  input  logic list_done,
  input  logic [16:0] tokens,
  input  logic first_beat,
  input  logic bad_id,
  input  logic [COUNTERS-1:0][COUNT_BITS-1:0] counts,
  input  logic rows_done,
  input  logic packer_idle,
  input  logic over_count,
  input  logic row_length,
  input  logic [PORTS-1:0] link_up,
  input  logic [PORTS-1:0] link_reset,
  input  logic [PORTS-1:0] crc_error,
  input  logic [PORTS-1:0] send_idle,
  input  logic [PORTS-1:0] recv_empty,
  input  logic [PORTS-1:0] landing_empty,
  input  logic [PORTS-1:0] released,
  output logic [PORTS-1:0] ctrl_tx_valid,
  input  logic [PORTS-1:0] ctrl_tx_ready,
  output logic [1:0] ctrl_tx_kind,
  output logic [EXPERTS-1:0][ADDR_BITS-1:0] ctrl_tx_data,
  input  logic [PORTS-1:0] ctrl_rx_valid,
  output logic [PORTS-1:0] ctrl_rx_ready,
  input  logic [PORTS-1:0][1:0] ctrl_rx_kind,
  input  logic [PORTS-1:0][1:0] ctrl_rx_tag,
  input  logic [PORTS-1:0][EXPERTS-1:0][COUNT_BITS-1:0] ctrl_rx_data,
  output logic [15:0] status,
  output logic [EXPERTS-1:0][20:0] local_offset,
  output logic [EXPERTS-1:0][20:0] expert_base,
  output logic [EXPERTS-1:0][20:0] expert_total,
  output logic [16:0] list_tokens,
  output logic [25:0] expected_frames,
  output logic [25:0] received_frames,
  output logic event_batch_done,
  output logic event_batch_error,
  output logic event_recv_done
);

  localparam logic [2:0] PHASE_WAIT = 3'd0;
  localparam logic [2:0] PHASE_COUNT = 3'd1;
  localparam logic [2:0] PHASE_DRAIN = 3'd2;
  localparam logic [2:0] PHASE_EXCHANGE = 3'd3;
  localparam logic [2:0] PHASE_ROWS = 3'd4;
  localparam logic [2:0] PHASE_END = 3'd5;

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_COUNTS_LOAD,
    ENGINE_COUNTS_SEND,
    ENGINE_TOTAL_LOAD,
    ENGINE_TOTAL_ADD,
    ENGINE_BASE_LOAD,
    ENGINE_BASE_PICK,
    ENGINE_BASE_SUB,
    ENGINE_BASE_ADD,
    ENGINE_EXPECT,
    ENGINE_OFFSET_LOAD,
    ENGINE_OFFSET_SEND,
    ENGINE_OFFSET_ADD,
    ENGINE_ABORT
  } engine_t;

  logic [2:0] phase;
  logic configured;
  logic ending;
  logic recv_done;
  logic responded;
  logic counts_sent;
  logic [PORTS-1:0] offsets_in;
  logic [PORTS-1:0] abort_done;
  engine_t engine;

  // received control frames, taken one cycle after they are seen
  logic [PORTS-1:0] rx_take;
  logic [PORTS-1:0] counts_offered;
  logic responding;
  logic abort_seen;

  assign rx_take = ctrl_rx_valid & ctrl_rx_ready;
  assign responding = engine != ENGINE_IDLE && engine != ENGINE_COUNTS_LOAD && engine != ENGINE_COUNTS_SEND &&
                      engine != ENGINE_ABORT;

  always_comb begin
    abort_seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      counts_offered[p] = ctrl_rx_valid[p] && ctrl_rx_kind[p] == CTRL_COUNTS;
      if (rx_take[p] && ctrl_rx_kind[p] == CTRL_ABORT && ctrl_rx_tag[p] == tag) begin
        abort_seen = 1'b1;
      end
    end
  end

  // counts held back while the responder reads them
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        ctrl_rx_ready[p] <= 1'b0;
      end else begin
        ctrl_rx_ready[p] <= ctrl_rx_valid[p] && !(counts_offered[p] && responding);
      end
    end
  end

  // counts from the peers, kept with their tag
  logic [PORTS-1:0][EXPERTS-1:0][COUNT_BITS-1:0] store;
  logic [PORTS-1:0] store_valid;
  logic [PORTS-1:0][1:0] store_tag;
  logic stores_current;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        store_valid[p] <= 1'b0;
        store_tag[p] <= '0;
      end else if (rx_take[p] && ctrl_rx_kind[p] == CTRL_COUNTS) begin
        store_valid[p] <= 1'b1;
        store_tag[p] <= ctrl_rx_tag[p];
      end else if (ending && store_tag[p] == tag) begin
        store_valid[p] <= 1'b0;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_store
    gated_register #(.WIDTH(EXPERTS * COUNT_BITS)) u_store (
      .clk(clk),
      .rst_n(rst_n),
      .enable(rx_take[p] && ctrl_rx_kind[p] == CTRL_COUNTS),
      .test_enable(test_enable),
      .d(ctrl_rx_data[p]),
      .q(store[p])
    );
  end

  always_comb begin
    stores_current = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (!store_valid[p] || store_tag[p] != tag) begin
        stores_current = 1'b0;
      end
    end
  end

  // offsets returned by the peers load the partitions' tables as they are taken
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || ending) begin
        offsets_in[p] <= 1'b0;
      end else if (rx_take[p] && ctrl_rx_kind[p] == CTRL_OFFSETS && ctrl_rx_tag[p] == tag &&
                   phase == PHASE_EXCHANGE && !batch_error) begin
        offsets_in[p] <= 1'b1;
      end
    end
  end

  // batch errors
  logic link_event;
  logic error_set;

  // an abort taken as the batch ends refers to the old tag
  assign link_event = phase != PHASE_WAIT && (link_reset != '0 || crc_error != '0);
  assign error_set = ending ? link_event : !batch_error && (link_event || abort_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_error <= 1'b0;
      event_batch_error <= 1'b0;
    end else begin
      event_batch_error <= error_set;
      if (ending) begin
        batch_error <= link_event;
      end else if (error_set) begin
        batch_error <= 1'b1;
      end
    end
  end

  // batch sequence
  logic drained_clean;
  logic drained_error;
  logic aborts_done;

  assign drained_clean = send_idle == '1 && packer_idle;
  assign drained_error = (send_idle | ~link_up) == '1 && packer_idle;
  assign aborts_done = (abort_done | ~link_up) == '1;
  assign ending = phase == PHASE_END && (batch_error ? drained_error && aborts_done : recv_done);
  assign count_enable = phase == PHASE_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_WAIT;
      tag <= '0;
      core_id <= '0;
      configured <= 1'b0;
      apply_taken <= 1'b0;
      rows_open <= 1'b0;
      batch_end <= 1'b0;
      list_tokens <= '0;
    end else begin
      apply_taken <= 1'b0;
      rows_open <= 1'b0;
      batch_end <= ending;
      case (phase)
        PHASE_WAIT: begin
          if (apply_pending) begin
            core_id <= apply_id;
            configured <= 1'b1;
            apply_taken <= 1'b1;
            phase <= PHASE_COUNT;
          end
        end
        PHASE_COUNT: begin
          if (list_done && !batch_end) begin
            list_tokens <= tokens;
            if (batch_error) begin
              rows_open <= 1'b1;
              phase <= PHASE_ROWS;
            end else begin
              phase <= PHASE_DRAIN;
            end
          end
        end
        PHASE_DRAIN: begin
          if (batch_error) begin
            rows_open <= 1'b1;
            phase <= PHASE_ROWS;
          end else if (drained_clean) begin
            phase <= PHASE_EXCHANGE;
          end
        end
        PHASE_EXCHANGE: begin
          if (batch_error || offsets_in == '1) begin
            rows_open <= 1'b1;
            phase <= PHASE_ROWS;
          end
        end
        PHASE_ROWS: begin
          if (rows_done) begin
            phase <= PHASE_END;
          end
        end
        PHASE_END: begin
          if (ending) begin
            tag <= tag + 1'b1;
            phase <= PHASE_COUNT;
            if (apply_pending) begin
              core_id <= apply_id;
              apply_taken <= 1'b1;
            end
          end
        end
        default: begin
          phase <= PHASE_WAIT;
        end
      endcase
    end
  end

  // rows from the source chiplet or from this chiplet's own list
  function automatic logic [EXPERTS-1:0][COUNT_BITS-1:0] chiplet_row(
    input logic [COUNTERS-1:0][COUNT_BITS-1:0] table_counts,
    input logic [3:0] chiplet
  );
    logic [EXPERTS-1:0][COUNT_BITS-1:0] picked;
    picked = '0;
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int e = 0; e < EXPERTS; e++) begin
        picked[e] = picked[e] | (chiplet == 4'(c) ? table_counts[c * EXPERTS + e] : '0);
      end
    end
    return picked;
  endfunction

  logic [2:0] counts_port;
  logic [3:0] source;
  logic [3:0] source_next;
  logic [3:0] expert;
  logic [3:0] route_chiplet;
  logic [EXPERTS-1:0][COUNT_BITS-1:0] route_row;
  logic [EXPERTS-1:0][COUNT_BITS-1:0] source_row;
  logic [EXPERTS-1:0][COUNT_BITS-1:0] row;
  logic [EXPERTS-1:0][20:0] sum;
  logic [20:0] run;
  logic [20:0] remote_run;
  logic [19:0] total_term;
  logic [COUNT_BITS-1:0] own_term;
  logic [19:0] remote_term;
  logic respond_ready;
  logic respond_start;
  logic [PORTS-1:0] tx_take;
  logic [2:0] source_port;
  logic source_own;

  // source chiplet of the responder passes, 0 to 8 in order
  always_comb begin
    source_next = source;
    if (batch_end || engine == ENGINE_IDLE || engine == ENGINE_EXPECT) begin
      source_next = '0;
    end else if ((engine == ENGINE_TOTAL_ADD || engine == ENGINE_OFFSET_ADD) && source != 4'(CHIPLETS - 1)) begin
      source_next = source + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
    end else if (!batch_error) begin
      source <= source_next;
    end
  end

  // the row selections are registered, since the counts port moves two cycles before
  // its next frame is loaded and the source one cycle before its row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_chiplet <= '0;
      source_port <= '0;
      source_own <= 1'b0;
    end else begin
      route_chiplet <= !responding && phase == PHASE_EXCHANGE && !counts_sent ? chiplet_of_port(core_id, counts_port) : core_id;
      source_port <= port_of_chiplet(core_id, source_next);
      source_own <= source_next == core_id;
    end
  end

  assign route_row = chiplet_row(counts, route_chiplet);
  assign source_row = source_own ? route_row : store[source_port];
  assign tx_take = ctrl_tx_valid & ctrl_tx_ready;

  // the frame is loaded into a register with its valid, since the bus runs to all eight partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_tx_data <= '0;
    end else if (batch_error && engine != ENGINE_ABORT) begin
      ctrl_tx_data <= '0;
    end else if (engine == ENGINE_COUNTS_LOAD) begin
      for (int e = 0; e < EXPERTS; e++) begin
        ctrl_tx_data[e] <= ADDR_BITS'(route_row[e]);
      end
    end else if (engine == ENGINE_OFFSET_LOAD) begin
      for (int e = 0; e < EXPERTS; e++) begin
        ctrl_tx_data[e] <= {sum[e], 5'd0};
      end
    end
  end

  // responder row
  logic row_load;

  assign row_load = engine == ENGINE_TOTAL_LOAD || engine == ENGINE_BASE_LOAD || engine == ENGINE_OFFSET_LOAD;

  gated_register #(.WIDTH(EXPERTS * COUNT_BITS)) u_row (
    .clk(clk),
    .rst_n(rst_n),
    .enable(row_load),
    .test_enable(test_enable),
    .d(engine == ENGINE_BASE_LOAD ? route_row : source_row),
    .q(row)
  );

  // the responder waits for its own list, every peer's counts and empty landing buffers
  assign respond_ready = !responded && !batch_error && !batch_end && stores_current &&
                         phase >= PHASE_DRAIN && phase <= PHASE_END &&
                         landing_empty == '1 && recv_empty == '1 && counts_offered == '0;
  assign respond_start = engine == ENGINE_IDLE && !(phase == PHASE_EXCHANGE && !counts_sent) && respond_ready;

  // control engine, sending counts, then responding, or sending aborts after an error
  always_ff @(posedge clk) begin
    if (!rst_n || batch_end) begin
      engine <= ENGINE_IDLE;
      ctrl_tx_valid <= '0;
      ctrl_tx_kind <= CTRL_COUNTS;
      counts_port <= '0;
      counts_sent <= 1'b0;
      responded <= 1'b0;
      abort_done <= '0;
    end else if (batch_error) begin
      engine <= ENGINE_ABORT;
      if (engine != ENGINE_ABORT) begin
        ctrl_tx_valid <= '0;
        ctrl_tx_kind <= CTRL_ABORT;
      end else begin
        abort_done <= abort_done | tx_take;
        ctrl_tx_valid <= link_up & ~(abort_done | tx_take);
      end
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (phase == PHASE_EXCHANGE && !counts_sent) begin
            engine <= ENGINE_COUNTS_LOAD;
          end else if (respond_start) begin
            engine <= ENGINE_TOTAL_LOAD;
          end
        end
        ENGINE_COUNTS_LOAD: begin
          ctrl_tx_kind <= CTRL_COUNTS;
          ctrl_tx_valid <= PORTS'(1) << counts_port;
          engine <= ENGINE_COUNTS_SEND;
        end
        ENGINE_COUNTS_SEND: begin
          if (tx_take != '0) begin
            ctrl_tx_valid <= '0;
            counts_port <= counts_port + 1'b1;
            counts_sent <= counts_port == 3'(PORTS - 1);
            engine <= ENGINE_IDLE;
          end
        end
        ENGINE_TOTAL_LOAD: begin
          engine <= ENGINE_TOTAL_ADD;
        end
        ENGINE_TOTAL_ADD: begin
          if (source == 4'(CHIPLETS - 1)) begin
            engine <= ENGINE_BASE_LOAD;
          end else begin
            engine <= ENGINE_TOTAL_LOAD;
          end
        end
        ENGINE_BASE_LOAD: begin
          engine <= ENGINE_BASE_PICK;
        end
        ENGINE_BASE_PICK: begin
          engine <= ENGINE_BASE_SUB;
        end
        ENGINE_BASE_SUB: begin
          engine <= ENGINE_BASE_ADD;
        end
        ENGINE_BASE_ADD: begin
          if (expert == 4'(EXPERTS - 1)) begin
            engine <= ENGINE_EXPECT;
          end else begin
            engine <= ENGINE_BASE_PICK;
          end
        end
        ENGINE_EXPECT: begin
          engine <= ENGINE_OFFSET_LOAD;
        end
        ENGINE_OFFSET_LOAD: begin
          ctrl_tx_kind <= CTRL_OFFSETS;
          if (source == core_id) begin
            engine <= ENGINE_OFFSET_ADD;
          end else begin
            ctrl_tx_valid <= PORTS'(1) << port_of_chiplet(core_id, source);
            engine <= ENGINE_OFFSET_SEND;
          end
        end
        ENGINE_OFFSET_SEND: begin
          if (tx_take != '0) begin
            ctrl_tx_valid <= '0;
            engine <= ENGINE_OFFSET_ADD;
          end
        end
        ENGINE_OFFSET_ADD: begin
          if (source == 4'(CHIPLETS - 1)) begin
            responded <= 1'b1;
            engine <= ENGINE_IDLE;
          end else begin
            engine <= ENGINE_OFFSET_LOAD;
          end
        end
        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // responder arithmetic
  always_ff @(posedge clk) begin
    if (engine == ENGINE_IDLE) begin
      sum <= '0;
    end else if (engine == ENGINE_TOTAL_ADD || engine == ENGINE_OFFSET_ADD) begin
      for (int e = 0; e < EXPERTS; e++) begin
        sum[e] <= sum[e] + 21'(row[e]);
      end
    end else if (engine == ENGINE_EXPECT) begin
      sum <= expert_base;
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_BASE_LOAD) begin
      expert <= '0;
      run <= '0;
      remote_run <= '0;
    end else if (engine == ENGINE_BASE_PICK) begin
      total_term <= 20'(sum[expert]);
      own_term <= row[expert];
    end else if (engine == ENGINE_BASE_SUB) begin
      remote_term <= total_term - 20'(own_term);
    end else if (engine == ENGINE_BASE_ADD) begin
      run <= run + 21'(total_term);
      remote_run <= remote_run + 21'(remote_term);
      expert <= expert + 1'b1;
    end
  end

  // published results of the last exchange
  gated_register #(
    .WIDTH(EXPERTS * 21),
    .CLEAR(1'b1)
  ) u_total (
    .clk(clk),
    .rst_n(rst_n),
    .enable(engine == ENGINE_BASE_LOAD && !batch_error),
    .test_enable(test_enable),
    .d(sum),
    .q(expert_total)
  );

  for (genvar e = 0; e < EXPERTS; e++) begin : g_base
    gated_register #(
      .WIDTH(21),
      .CLEAR(1'b1)
    ) u_base (
      .clk(clk),
      .rst_n(rst_n),
      .enable(engine == ENGINE_BASE_ADD && expert == 4'(e) && !batch_error),
      .test_enable(test_enable),
      .d(run),
      .q(expert_base[e])
    );
  end

  gated_register #(
    .WIDTH(EXPERTS * 21),
    .CLEAR(1'b1)
  ) u_local (
    .clk(clk),
    .rst_n(rst_n),
    .enable(engine == ENGINE_OFFSET_LOAD && source == core_id && !batch_error),
    .test_enable(test_enable),
    .d(sum),
    .q(local_offset)
  );

  gated_register #(
    .WIDTH(26),
    .CLEAR(1'b1)
  ) u_expected (
    .clk(clk),
    .rst_n(rst_n),
    .enable(engine == ENGINE_EXPECT && !batch_error),
    .test_enable(test_enable),
    .d({remote_run, 5'd0}),
    .q(expected_frames)
  );

  // remote frames released at the write ports since the responder started
  logic [3:0] release_sum;
  logic [3:0] release_count;
  logic [24:0] received;

  popcount #(
    .WIDTH(PORTS),
    .COUNT_WIDTH(4)
  ) u_release_count (
    .bits(released),
    .count(release_sum)
  );

  // no frame is released while the responder starts, since every landing buffer is empty
  always_ff @(posedge clk) begin
    if (!rst_n || respond_start) begin
      release_count <= '0;
      received <= '0;
    end else begin
      release_count <= release_sum;
      received <= received + 25'(release_count);
    end
  end

  // at most 8 sources x 2 copies x 65,535 rows of 32 frames, which 25 bits hold
  assign received_frames = {1'b0, received};

  always_ff @(posedge clk) begin
    if (!rst_n || batch_end) begin
      recv_done <= 1'b0;
      event_recv_done <= 1'b0;
    end else begin
      event_recv_done <= 1'b0;
      if (!recv_done && responded && !batch_error && received_frames == expected_frames) begin
        recv_done <= 1'b1;
        event_recv_done <= 1'b1;
      end
    end
  end

  // status bits 9 to 14 clear when the next list starts, and an event in that cycle wins
  logic flag_done;
  logic flag_error;
  logic flag_recv;
  logic flag_bad_id;
  logic flag_row_length;
  logic flag_over_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_done <= 1'b0;
      flag_error <= 1'b0;
      flag_recv <= 1'b0;
      flag_bad_id <= 1'b0;
      flag_row_length <= 1'b0;
      flag_over_count <= 1'b0;
      event_batch_done <= 1'b0;
    end else begin
      event_batch_done <= ending;
      flag_done <= ending || (flag_done && !first_beat);
      flag_error <= error_set || (flag_error && (!first_beat || batch_error));
      flag_recv <= (!recv_done && responded && !batch_error && received_frames == expected_frames) ||
                   (flag_recv && !first_beat);
      flag_bad_id <= bad_id || (flag_bad_id && !first_beat);
      flag_row_length <= row_length || (flag_row_length && !first_beat);
      flag_over_count <= over_count || (flag_over_count && !first_beat);
    end
  end

  assign status = {1'b0, flag_over_count, flag_row_length, flag_bad_id, flag_recv, flag_error, flag_done,
                   configured, 3'd0, phase, tag};

endmodule
