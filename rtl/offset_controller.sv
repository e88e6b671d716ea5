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
  output logic entry_read,
  output logic [7:0] entry_id,
  input  logic entry_grant,
  input  logic entry_valid,
  input  logic [COUNT_BITS-1:0] entry_count,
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
  output logic frame_beat_valid,
  output logic [ADDR_BITS-1:0] frame_beat,
  output logic [1:0] frame_kind,
  output logic [PORTS-1:0] frame_request,
  input  logic [PORTS-1:0] frame_served,
  input  logic [PORTS-1:0] frame_served_abort,
  output logic counts_hold,
  output logic tables_busy,
  input  logic [PORTS-1:0] taken_valid,
  input  logic [PORTS-1:0][1:0] taken_kind,
  input  logic [PORTS-1:0][1:0] taken_tag,
  input  logic [PORTS-1:0] store_valid,
  input  logic [PORTS-1:0][1:0] store_tag,
  output logic fetch_valid,
  output logic [2:0] fetch_port,
  input  logic [1:0] chain_valid,
  input  logic [1:0][COUNT_BITS-1:0] chain_count,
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

  // a COUNTS frame taken at a port just before the hold reaches it shows in the kept
  // tags here four cycles after the hold is raised, so the responder checks again after that
  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  typedef enum logic [4:0] {
    ENGINE_IDLE,
    ENGINE_COUNTS_LOAD,
    ENGINE_COUNTS_READ,
    ENGINE_COUNTS_SEND,
    ENGINE_HOLD,
    ENGINE_TOTAL_FETCH,
    ENGINE_TOTAL_WAIT,
    ENGINE_TOTAL_ADD,
    ENGINE_BASE_FETCH,
    ENGINE_BASE_WAIT,
    ENGINE_BASE_PICK,
    ENGINE_BASE_SUB,
    ENGINE_BASE_ADD,
    ENGINE_EXPECT,
    ENGINE_OFFSET_FETCH,
    ENGINE_OFFSET_WAIT,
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

  // frames taken at the ports and the counts kept there, registered here after their run along the strip
  logic [PORTS-1:0] arrived;
  logic [PORTS-1:0][1:0] arrived_kind;
  logic [PORTS-1:0][1:0] arrived_tag;
  logic [PORTS-1:0] kept_valid;
  logic [PORTS-1:0][1:0] kept_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_kind <= '0;
      arrived_tag <= '0;
      kept_valid <= '0;
      kept_tag <= '0;
    end else begin
      arrived <= taken_valid;
      arrived_kind <= taken_kind;
      arrived_tag <= taken_tag;
      kept_valid <= store_valid;
      kept_tag <= store_tag;
    end
  end

  // frames of the previous batch, and of any other, are taken and ignored
  logic [1:0] next_tag;
  logic [PORTS-1:0] frame_current;
  logic [PORTS-1:0] frame_next;
  logic abort_seen;
  logic abort_next_seen;
  logic stores_current;

  assign next_tag = tag + 1'b1;

  always_comb begin
    abort_seen = 1'b0;
    abort_next_seen = 1'b0;
    stores_current = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      frame_current[p] = arrived[p] && arrived_tag[p] == tag &&
                         (arrived_kind[p] == CTRL_COUNTS || arrived_kind[p] == CTRL_OFFSETS ||
                          arrived_kind[p] == CTRL_ABORT);
      frame_next[p] = arrived[p] && arrived_tag[p] == next_tag &&
                      (arrived_kind[p] == CTRL_COUNTS || arrived_kind[p] == CTRL_ABORT);
      if (frame_current[p] && arrived_kind[p] == CTRL_ABORT) begin
        abort_seen = 1'b1;
      end
      if (frame_next[p] && arrived_kind[p] == CTRL_ABORT) begin
        abort_next_seen = 1'b1;
      end
      if (!kept_valid[p] || kept_tag[p] != tag) begin
        stores_current = 1'b0;
      end
    end
  end

  // peers heard from in this batch, and in the next one already
  logic [PORTS-1:0] heard;
  logic [PORTS-1:0] heard_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heard <= '0;
      heard_next <= '0;
    end else if (ending) begin
      heard <= heard_next | frame_next;
      heard_next <= '0;
    end else begin
      heard <= heard | frame_current | frame_next;
      heard_next <= heard_next | frame_next;
    end
  end

  // offsets returned by the peers, which the partitions load into their tables as they are taken
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || ending) begin
        offsets_in[p] <= 1'b0;
      end else if (frame_current[p] && arrived_kind[p] == CTRL_OFFSETS && phase == PHASE_EXCHANGE && !batch_error) begin
        offsets_in[p] <= 1'b1;
      end
    end
  end

  // frames sent through the port stages: a request toggles until the stage serves it
  logic [PORTS-1:0] served_seen;
  logic [PORTS-1:0] served_before;
  logic [PORTS-1:0] served_abort_seen;
  logic [PORTS-1:0] pending;
  logic [PORTS-1:0] served_event;
  logic [PORTS-1:0] abort_served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_seen <= '0;
      served_before <= '0;
      served_abort_seen <= '0;
    end else begin
      served_seen <= frame_served;
      served_before <= served_seen;
      served_abort_seen <= frame_served_abort;
    end
  end

  assign pending = frame_request ^ served_seen;
  assign served_event = served_seen ^ served_before;
  assign abort_served = served_event & served_abort_seen;

  // batch errors, where an abort taken as the batch ends refers to the old tag and an
  // abort of the next batch is kept until that batch's list starts
  logic link_event;
  logic error_set;
  logic abort_next;
  logic abort_kept;

  assign link_event = link_reset != '0 || crc_error != '0;
  assign error_set = ending ? link_event : !batch_error && (link_event || abort_seen || (abort_kept && first_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_error <= 1'b0;
      event_batch_error <= 1'b0;
      abort_next <= 1'b0;
      abort_kept <= 1'b0;
    end else begin
      event_batch_error <= error_set;
      if (ending) begin
        batch_error <= link_event;
        abort_next <= 1'b0;
        abort_kept <= abort_next || abort_next_seen;
      end else begin
        if (error_set) begin
          batch_error <= 1'b1;
          abort_kept <= 1'b0;
        end
        if (abort_next_seen) begin
          abort_next <= 1'b1;
        end
      end
    end
  end

  // batch sequence
  logic drained_clean;
  logic drained_error;
  logic aborts_done;
  logic [PORTS-1:0] link_up_before;
  logic links_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_before <= '0;
    end else begin
      link_up_before <= link_up;
    end
  end

  // a failed batch waits while a link goes down, because the link_reset pulse comes a
  // cycle after link_up falls and would otherwise fail the next batch
  assign links_settled = (link_up_before & ~link_up) == '0 && link_reset == '0;
  assign drained_clean = send_idle == '1 && packer_idle;
  assign drained_error = (send_idle | ~link_up) == '1 && packer_idle;
  assign aborts_done = (abort_done | ~link_up) == '1 && pending == '0;
  assign ending = phase == PHASE_END &&
                  (batch_error ? drained_error && aborts_done && heard == '1 && links_settled : recv_done);
  assign count_enable = phase == PHASE_COUNT;
  assign tables_busy = phase == PHASE_EXCHANGE || phase == PHASE_ROWS;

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

  // source chiplet of the responder passes, 0 to 8 in order
  logic [2:0] counts_port;
  logic [3:0] counts_chiplet;
  logic [3:0] source;
  logic [3:0] source_next;
  logic [2:0] source_port;
  logic source_own;
  logic [3:0] expert;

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

  // chiplet and port selections are registered, since the counts port moves well
  // before its next frame is loaded and the source a cycle before its fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_chiplet <= '0;
      source_port <= '0;
      source_own <= 1'b0;
    end else begin
      counts_chiplet <= chiplet_of_port(core_id, counts_port);
      source_port <= port_of_chiplet(core_id, source_next);
      source_own <= source_next == core_id;
    end
  end

  // count rows arrive one entry per beat, from the route counter for this chiplet's
  // own list and along the port chains for a peer's
  logic fetch_issue;
  logic fetch_own;
  logic read_start;
  logic [3:0] read_entry;
  logic [3:0] read_chiplet;
  logic chain_seen_valid;
  logic [COUNT_BITS-1:0] chain_seen_count;
  logic beat_valid;
  logic [COUNT_BITS-1:0] beat_count;
  logic [4:0] beats;
  logic beats_done;
  logic row_shift;
  logic [EXPERTS-1:0][COUNT_BITS-1:0] row;

  assign fetch_issue = engine == ENGINE_TOTAL_FETCH || engine == ENGINE_BASE_FETCH || engine == ENGINE_OFFSET_FETCH;
  assign fetch_own = engine == ENGINE_BASE_FETCH || source_own;
  assign read_start = engine == ENGINE_COUNTS_LOAD || (fetch_issue && fetch_own);

  always_ff @(posedge clk) begin
    if (!rst_n || batch_error || batch_end) begin
      entry_read <= 1'b0;
      read_entry <= '0;
      read_chiplet <= '0;
    end else if (read_start) begin
      entry_read <= 1'b1;
      read_entry <= '0;
      read_chiplet <= engine == ENGINE_COUNTS_LOAD ? counts_chiplet : core_id;
    end else if (entry_grant) begin
      entry_read <= read_entry != 4'(EXPERTS - 1);
      read_entry <= read_entry + 1'b1;
    end
  end

  assign entry_id = {read_chiplet, read_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_port <= '0;
    end else begin
      fetch_valid <= fetch_issue && !fetch_own && !batch_error;
      fetch_port <= source_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_seen_valid <= 1'b0;
      chain_seen_count <= '0;
    end else begin
      chain_seen_valid <= chain_valid != '0;
      chain_seen_count <= chain_count[0] | chain_count[1];
    end
  end

  assign beat_valid = entry_valid || chain_seen_valid;
  assign beat_count = entry_valid ? entry_count : chain_seen_count;
  assign beats_done = beats == 5'(EXPERTS);

  always_ff @(posedge clk) begin
    if (!rst_n || engine == ENGINE_COUNTS_LOAD || fetch_issue) begin
      beats <= '0;
    end else if (beat_valid) begin
      beats <= beats + 1'b1;
    end
  end

  assign row_shift = beat_valid && (engine == ENGINE_TOTAL_WAIT || engine == ENGINE_BASE_WAIT ||
                                    engine == ENGINE_OFFSET_WAIT);

  gated_register #(.WIDTH(EXPERTS * COUNT_BITS)) u_row (
    .clk(clk),
    .rst_n(rst_n),
    .enable(row_shift),
    .test_enable(test_enable),
    .d({beat_count, row[EXPERTS-1:1]}),
    .q(row)
  );

  // outgoing frame entries, broadcast one per beat to every port stage
  logic [EXPERTS-1:0][20:0] sum;
  logic sending;
  logic [3:0] send_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || batch_error || batch_end) begin
      sending <= 1'b0;
      send_entry <= '0;
    end else if (engine == ENGINE_OFFSET_FETCH && !source_own) begin
      sending <= 1'b1;
      send_entry <= '0;
    end else if (sending) begin
      sending <= send_entry != 4'(EXPERTS - 1);
      send_entry <= send_entry + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_beat_valid <= 1'b0;
      frame_beat <= '0;
    end else begin
      frame_beat_valid <= sending || (engine == ENGINE_COUNTS_READ && entry_valid);
      frame_beat <= sending ? {sum[send_entry], 5'd0} : ADDR_BITS'(entry_count);
    end
  end

  // the responder waits for its own list, every peer's counts and empty landing buffers
  logic respond_ready;
  logic respond_go;
  logic respond_start;
  logic [2:0] hold_wait;
  logic counts_done;
  logic offset_done;
  logic [PORTS-1:0] abort_request;

  assign respond_ready = !responded && !batch_error && !batch_end && stores_current &&
                         phase >= PHASE_DRAIN && phase <= PHASE_END &&
                         landing_empty == '1 && recv_empty == '1;
  assign respond_go = !(phase == PHASE_EXCHANGE && !counts_sent) && respond_ready;
  assign respond_start = engine == ENGINE_HOLD && hold_wait == '0 && respond_go;
  assign counts_hold = engine >= ENGINE_HOLD && engine <= ENGINE_OFFSET_ADD;

  // a frame goes out once its last entry is on the broadcast and its port is free
  assign counts_done = engine == ENGINE_COUNTS_READ && beats_done && !pending[counts_port];
  assign offset_done = engine == ENGINE_OFFSET_WAIT && beats_done && !sending &&
                       (source_own || !pending[source_port]);

  // an abort goes to every port that is up, once any earlier frame there has been served
  assign abort_request = link_up & ~abort_done & ~pending & ~abort_served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_request <= '0;
    end else if (!batch_end) begin
      if (batch_error) begin
        if (engine == ENGINE_ABORT) begin
          frame_request <= frame_request ^ abort_request;
        end
      end else if (counts_done) begin
        frame_request[counts_port] <= !frame_request[counts_port];
      end else if (offset_done && !source_own) begin
        frame_request[source_port] <= !frame_request[source_port];
      end
    end
  end

  // control engine: counts, then the responder, or aborts after an error
  always_ff @(posedge clk) begin
    if (!rst_n || batch_end) begin
      engine <= ENGINE_IDLE;
      frame_kind <= CTRL_COUNTS;
      counts_port <= '0;
      counts_sent <= 1'b0;
      responded <= 1'b0;
      abort_done <= '0;
      hold_wait <= '0;
    end else if (batch_error) begin
      engine <= ENGINE_ABORT;
      frame_kind <= CTRL_ABORT;
      // a link reset loses any abort sent before it, so that port gets another
      if (engine == ENGINE_ABORT) begin
        abort_done <= (abort_done | abort_served) & ~link_reset;
      end
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (phase == PHASE_EXCHANGE && !counts_sent) begin
            engine <= ENGINE_COUNTS_LOAD;
          end else if (respond_go) begin
            hold_wait <= HOLD_CYCLES;
            engine <= ENGINE_HOLD;
          end
        end
        ENGINE_COUNTS_LOAD: begin
          frame_kind <= CTRL_COUNTS;
          engine <= ENGINE_COUNTS_READ;
        end
        ENGINE_COUNTS_READ: begin
          if (counts_done) begin
            engine <= ENGINE_COUNTS_SEND;
          end
        end
        ENGINE_COUNTS_SEND: begin
          if (!pending[counts_port]) begin
            counts_port <= counts_port + 1'b1;
            counts_sent <= counts_port == 3'(PORTS - 1);
            engine <= ENGINE_IDLE;
          end
        end
        ENGINE_HOLD: begin
          if (hold_wait != '0) begin
            hold_wait <= hold_wait - 1'b1;
          end else if (respond_go) begin
            engine <= ENGINE_TOTAL_FETCH;
          end else begin
            engine <= ENGINE_IDLE;
          end
        end
        ENGINE_TOTAL_FETCH: begin
          engine <= ENGINE_TOTAL_WAIT;
        end
        ENGINE_TOTAL_WAIT: begin
          if (beats_done) begin
            engine <= ENGINE_TOTAL_ADD;
          end
        end
        ENGINE_TOTAL_ADD: begin
          if (source == 4'(CHIPLETS - 1)) begin
            engine <= ENGINE_BASE_FETCH;
          end else begin
            engine <= ENGINE_TOTAL_FETCH;
          end
        end
        ENGINE_BASE_FETCH: begin
          engine <= ENGINE_BASE_WAIT;
        end
        ENGINE_BASE_WAIT: begin
          if (beats_done) begin
            engine <= ENGINE_BASE_PICK;
          end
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
          engine <= ENGINE_OFFSET_FETCH;
        end
        ENGINE_OFFSET_FETCH: begin
          if (!source_own) begin
            frame_kind <= CTRL_OFFSETS;
          end
          engine <= ENGINE_OFFSET_WAIT;
        end
        ENGINE_OFFSET_WAIT: begin
          if (offset_done) begin
            engine <= source_own ? ENGINE_OFFSET_ADD : ENGINE_OFFSET_SEND;
          end
        end
        ENGINE_OFFSET_SEND: begin
          if (!pending[source_port]) begin
            engine <= ENGINE_OFFSET_ADD;
          end
        end
        ENGINE_OFFSET_ADD: begin
          if (source == 4'(CHIPLETS - 1)) begin
            responded <= 1'b1;
            engine <= ENGINE_IDLE;
          end else begin
            engine <= ENGINE_OFFSET_FETCH;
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
    if (engine == ENGINE_IDLE || engine == ENGINE_HOLD) begin
      sum <= '0;
    end else if (engine == ENGINE_TOTAL_ADD || engine == ENGINE_OFFSET_ADD) begin
      for (int e = 0; e < EXPERTS; e++) begin
        sum[e] <= sum[e] + 21'(row[e]);
      end
    end else if (engine == ENGINE_EXPECT) begin
      sum <= expert_base;
    end
  end

  logic [20:0] run;
  logic [20:0] remote_run;
  logic [19:0] total_term;
  logic [COUNT_BITS-1:0] own_term;
  logic [19:0] remote_term;

  always_ff @(posedge clk) begin
    if (engine == ENGINE_BASE_FETCH) begin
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
    .enable(engine == ENGINE_BASE_FETCH && !batch_error),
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
    .enable(engine == ENGINE_OFFSET_FETCH && source_own && !batch_error),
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

  // remote frames released at the write ports from the responder start to the batch end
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

  // a failed batch can end with frames of its tag still to be released, up to this
  // chiplet's next responder start, so they are left out
  logic receiving;

  always_ff @(posedge clk) begin
    if (!rst_n || ending) begin
      receiving <= 1'b0;
    end else if (respond_start) begin
      receiving <= 1'b1;
    end
  end

  // no frame is released while the responder starts, since every landing buffer is empty
  always_ff @(posedge clk) begin
    if (!rst_n || respond_start) begin
      release_count <= '0;
      received <= '0;
    end else begin
      release_count <= receiving ? release_sum : '0;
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
