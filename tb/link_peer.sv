module link_peer (
  input  logic [2:0] port,
  input  logic tx_clk,
  input  logic tx_fclk,
  input  logic [143:0] tx_data,
  output logic rx_fclk,
  output logic [143:0] rx_data,
  input  logic link_rst_req,
  output logic link_rst_n
);

  import tb_pkg::*;

  int me;

  assign me = int'(port);

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] tag;
    logic [EXPERTS-1:0][25:0] entries;
  } control_t;

  // peer clock at 1 GHz + 200 ppm: every fifth period is 1 ps short
  logic clk;
  int seed;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #0.001;
    #((mix32(32'(seed) * 32'd977 + 32'(me)) % 1000) / 1000.0);
    forever begin
      for (int i = 0; i < 5; i++) begin
        clk = 1'b1;
        #0.5;
        clk = 1'b0;
        #((i == 4) ? 0.499 : 0.5);
        if (clocks_held) begin
          wait (!clocks_held);
        end
      end
    end
  end

  assign rx_fclk = clk;

  // phy: both ends held in reset for at least 16 cycles of each link clock
  int tx_edges;
  int rx_edges;

  always @(posedge tx_clk) begin
    tx_edges <= tx_edges + 1;
  end

  always @(posedge clk) begin
    rx_edges <= rx_edges + 1;
  end

  task automatic phy_hold();
    int tx_start;
    int rx_start;
    link_rst_n = 1'b0;
    reset_request[me] = 1'b0;
    link_generation[me]++;
    note($sformatf("link %0d reset (request %0d)", me, link_rst_req));
    tx_start = tx_edges;
    rx_start = rx_edges;
    while (tx_edges - tx_start < 16 || rx_edges - rx_start < 16 || link_rst_req !== 1'b0 || reset_request[me]) begin
      @(posedge tx_clk or posedge clk);
    end
    #(0.05 + ($urandom_range(300) / 1000.0));
    link_rst_n = 1'b1;
    note($sformatf("link %0d up", me));
  endtask

  initial begin
    link_rst_n = 1'b0;
    tx_edges = 0;
    rx_edges = 0;
    #0.001;
    phy_hold();
    forever begin
      wait (link_rst_req === 1'b1 || reset_request[me]);
      phy_hold();
    end
  end

  // batch state
  int batch;
  int restart_seen;
  bit in_reset;
  bit counts_sent;
  bit counts_taken;
  bit offsets_sent;
  bit offsets_taken;
  bit rows_withheld;
  bit failing;
  bit early_counts;
  bit heard;
  bit heard_next;
  bit abort_next;
  int aborted_tag;
  int quiet_frames;
  bit offsets_sent_for [MAX_BATCHES];
  bit receive_closed [MAX_BATCHES];

  // sending cursor over this chiplet's rows to the permuter
  bit send_open;
  bit send_stop;
  int send_batch;
  int send_expert;
  int send_slot;
  int send_frame;
  real row_resume;
  logic [25:0] granted [EXPERTS];

  // receiving cursor over the permuter's rows to this chiplet, per batch
  int receive_token [MAX_BATCHES];
  int receive_frame [MAX_BATCHES];
  int receive_copy [MAX_BATCHES];

  // transmitter
  control_t control_queue [$];
  bit control_parity;
  logic [3:0] launched;
  int word_index;
  frame_body_t frame_body;
  frame_body_t idle_body;
  bit idle_ready;
  int corrupt_word;
  bit poisoned;
  logic [1:0] frame_kind;
  bit noise_last;
  logic [143:0] channel [PIPE_DEPTH];
  bit channel_data [PIPE_DEPTH];
  int channel_word [PIPE_DEPTH];
  int channel_in;
  logic [3:0] release_pipe [PIPE_DEPTH];
  logic toggle_pipe [PIPE_DEPTH];
  logic [3:0] credit_pipe [PIPE_DEPTH];
  logic control_pipe [PIPE_DEPTH];
  logic [143:0] next_word;

  // receiver
  logic [143:0] receive_pipe [PIPE_DEPTH];
  int receive_in;
  longint rx_cycle;
  bit aligned;
  bit receiver_dead;
  int rx_k;
  logic [79:0] info;
  frame_flits_t flits;
  logic [31:0] crc;
  logic [1:0] start_kind;
  logic [3:0] last_release;
  logic last_toggle;
  logic [3:0] dut_release;
  logic dut_toggle;
  logic [3:0] own_release;
  logic own_toggle;
  int landing_count;
  longint landing_due [$];
  longint next_release;
  bit mailbox_full;
  bit mailbox_read;
  longint mailbox_take;
  logic [47:0] mailbox_header;
  frame_flits_t mailbox_flits;
  longint idle_pending;
  bit measuring;

  function automatic int chiplet();
    return chiplet_of(me);
  endfunction

  // copies of token t that go to this chiplet, A's first
  function automatic int copies_here(int b, int t, output int expert [2], output int slot [2]);
    int n;
    logic [7:0] id;
    n = 0;
    id = token_a[b][t];
    if (valid_expert(id) && int'(id[7:4]) == chiplet()) begin
      expert[n] = id[3:0];
      slot[n] = slot_a[b][t];
      n++;
    end
    id = token_b[b][t];
    if (second_copy(b, t) && int'(id[7:4]) == chiplet()) begin
      expert[n] = id[3:0];
      slot[n] = slot_b[b][t];
      n++;
    end
    return n;
  endfunction

  function automatic void seek(int b);
    int expert [2];
    int slot [2];
    while (receive_token[b] < tokens[b] && copies_here(b, receive_token[b], expert, slot) == 0) begin
      receive_token[b]++;
    end
  endfunction

  function automatic bit received_all(int b);
    seek(b);
    return receive_token[b] >= tokens[b];
  endfunction

  function automatic void enter_batch(int b);
    batch = b;
    peer_batch[me] = b;
    failing = 0;
    heard = heard_next;
    heard_next = 0;
    counts_sent = 0;
    counts_taken = early_counts;
    early_counts = 0;
    offsets_sent = 0;
    offsets_taken = 0;
    rows_withheld = 0;
    offsets_sent_for[b] = 0;
    receive_closed[b] = 0;
    receive_token[b] = 0;
    receive_frame[b] = 0;
    receive_copy[b] = 0;
  endfunction

  function automatic void queue_control(logic [1:0] kind, int tag, logic [EXPERTS-1:0][25:0] entries);
    control_t message;
    message.kind = kind;
    message.tag = 2'(tag);
    message.entries = entries;
    control_queue.push_back(message);
  endfunction

  // frames of the previous tag, which the permuter must ignore
  function automatic void queue_stale(int kinds);
    logic [EXPERTS-1:0][25:0] entries;
    int previous;
    previous = (tag_of(batch) + 3) % 4;
    for (int e = 0; e < EXPERTS; e++) begin
      entries[e] = 26'($urandom);
    end
    if ((kinds & STALE_COUNTS) != 0) begin
      for (int e = 0; e < EXPERTS; e++) begin
        entries[e][25:16] = '0;
      end
      queue_control(CONTROL_COUNTS, previous, entries);
    end
    if ((kinds & STALE_OFFSETS) != 0) begin
      for (int e = 0; e < EXPERTS; e++) begin
        entries[e] = 26'($urandom);
      end
      queue_control(CONTROL_OFFSETS, previous, entries);
    end
    if ((kinds & STALE_ABORT) != 0) begin
      queue_control(CONTROL_ABORT, previous, '0);
    end
  endfunction

  // the tag advances once the rows in progress have gone out, as the permuter's own does
  function automatic void end_batch_error(int b);
    if (b != batch || failing) begin
      return;
    end
    failing = 1;
    if (!abort_alone[me]) begin
      batch_failed[b] = 1;
    end
    if (send_open && send_batch == b) begin
      send_stop = 1;
    end
    if (!in_reset) begin
      queue_control(CONTROL_ABORT, tag_of(b), '0);
    end
  endfunction

  function automatic void on_link_reset();
    for (int b = 0; b < MAX_BATCHES; b++) begin
      receive_closed[b] = 1;
    end
    aborted_tag = -1;
    control_queue.delete();
    send_open = 0;
    send_stop = 0;
    poisoned = 0;
    if (restart_seen != restart_seq) begin
      restart_seen = restart_seq;
      early_counts = 0;
      heard_next = 0;
      abort_next = 0;
      enter_batch(epoch_base);
    end else if (failing) begin
      queue_control(CONTROL_ABORT, tag_of(batch), '0);
    end else begin
      end_batch_error(batch);
      queue_control(CONTROL_ABORT, tag_of(batch), '0);
    end
    receive_closed[batch] = 0;
  endfunction

  // an armed reset whose data word is still on the channel
  function automatic bit reset_on_channel();
    int index;
    if (reset_on_data_word[me] < 0) begin
      return 0;
    end
    for (int i = 0; i < channel_cycles; i++) begin
      index = (channel_in - channel_cycles + i + PIPE_DEPTH) % PIPE_DEPTH;
      if (channel_data[index] && channel_word[index] == reset_on_data_word[me]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // requester and responder decisions, once per link cycle
  function automatic void supervise(logic [3:0] credit_seen);
    logic [EXPERTS-1:0][25:0] entries;
    if (batch_failed[batch]) begin
      end_batch_error(batch);
    end

    // a failed batch is held open while a reset armed on its data is still on the way, as a chiplet
    // still waiting for its other peers would, so that the reset lands in this batch at both ends
    if (failing && heard && !(send_open && send_batch == batch) && !reset_on_channel()) begin
      enter_batch(batch + 1);
      if (abort_next) begin
        abort_next = 0;
        end_batch_error(batch);
      end
    end
    if (send_abort[me]) begin
      send_abort[me] = 0;
      note($sformatf("peer %0d sends ABORT of batch %0d", me, batch));
      end_batch_error(batch);
    end
    if (send_stale_abort[me]) begin
      send_stale_abort[me] = 0;
      queue_control(CONTROL_ABORT, tag_of(batch + 2), '0);
    end
    if (failing) begin
      return;
    end
    if (!counts_sent && plans_ready > batch && !send_open && launched == credit_seen) begin
      for (int e = 0; e < EXPERTS; e++) begin
        entries[e] = 26'(count[batch][chiplet()][dut_id][e]);
      end
      queue_control(CONTROL_COUNTS, tag_of(batch), entries);
      queue_stale(stale_after_counts[me]);
      counts_sent = 1;
    end
    if (counts_taken && !offsets_sent && landing_count == 0 && landing_due.size() == 0) begin
      for (int e = 0; e < EXPERTS; e++) begin
        entries[e] = 26'(offset_of(batch, chiplet(), dut_id, e));
      end
      queue_control(CONTROL_OFFSETS, tag_of(batch), entries);
      queue_stale(stale_after_offsets[me]);
      offsets_sent = 1;
      offsets_sent_for[batch] = 1;
    end
    if (counts_sent && counts_taken && offsets_sent && offsets_taken && !rows_withheld && !(send_open && send_batch == batch)
        && received_all(batch)) begin
      enter_batch(batch + 1);
    end
  endfunction

  // next frame of this chiplet's rows, or 0 when none is waiting
  function automatic bit data_waiting();
    if (!send_open) begin
      return 0;
    end
    if (send_frame == 0 && send_stop) begin
      send_open = 0;
      return 0;
    end
    if ($realtime < row_resume) begin
      return 0;
    end
    while (send_expert < EXPERTS && send_slot >= int'(count[send_batch][chiplet()][dut_id][send_expert])) begin
      send_expert++;
      send_slot = 0;
    end
    if (send_expert >= EXPERTS) begin
      send_open = 0;
      return 0;
    end
    return 1;
  endfunction

  function automatic void launch_data();
    frame_flits_t data;
    logic [25:0] address;
    landing_t entry;
    address = granted[send_expert] + 26'(32 * send_slot + send_frame);
    for (int k = 0; k < 8; k++) begin
      data[k] = peer_flit(send_batch, chiplet(), send_expert, send_slot, 8 * send_frame + k);
    end
    frame_body = encode_frame(make_header(FRAME_DATA, 2'(tag_of(send_batch)), address, 2'd0), data);
    if (corrupt_data[me]) begin
      corrupt_data[me] = 0;
      corrupt_word = 3;
      poisoned = 1;
      note($sformatf("peer %0d corrupts data frame at 0x%07h", me, address));
    end
    if (!poisoned) begin
      for (int k = 0; k < 8; k++) begin
        entry.addr = {address, 3'(k)};
        entry.data = data[k];
        entry.batch = send_batch;
        entry.generation = link_generation[me];
        entry.last = (k == 7);
        landing[me].push_back(entry);
      end
    end
    launched = launched + 1;
    peer_data_sent[me]++;
    send_frame++;
    if (send_frame == ROW_FRAMES) begin
      send_frame = 0;
      send_slot++;
      if (row_gap[me] > 0) begin
        row_resume = $realtime + row_gap[me] + $urandom_range(row_gap[me]);
      end
    end
  endfunction

  function automatic void start_frame(logic [3:0] credit_seen, logic toggle_seen);
    control_t message;
    bit waiting;
    corrupt_word = -1;
    if (!idle_ready) begin
      idle_body = encode_frame(make_header(FRAME_IDLE, 2'd0, 26'd0, 2'd0), '0);
      idle_ready = 1;
    end
    waiting = data_waiting();
    if (quiet_frames > 0) begin
      quiet_frames--;
      frame_body = idle_body;
      frame_kind = FRAME_IDLE;
    end else if (control_queue.size() > 0 && toggle_seen == control_parity && !silent[me]) begin
      message = control_queue.pop_front();
      frame_body = encode_frame(make_header(FRAME_CONTROL, message.tag, 26'd0, message.kind),
                                control_payload(message.entries));
      control_parity = ~control_parity;
      frame_kind = FRAME_CONTROL;
      if (corrupt_control[me] && message.kind == CONTROL_COUNTS) begin
        corrupt_control[me] = 0;
        corrupt_word = 0;
        note($sformatf("peer %0d corrupts a control frame of kind %0d", me, message.kind));
      end
    end else if (waiting && 4'(launched - credit_seen) < 4'd8) begin
      launch_data();
      frame_kind = FRAME_DATA;
    end else begin
      frame_body = idle_body;
      frame_kind = FRAME_IDLE;
    end
    if (measure_link && waiting && frame_kind != FRAME_CONTROL) begin
      tx_usable_words[me] += 8;
      if (frame_kind == FRAME_DATA) begin
        tx_data_words[me] += 8;
      end
    end
  endfunction

  // transmitter, one word per peer clock, through the channel
  always @(posedge clk) begin
    logic [137:0] body;
    logic [3:0] release_out;
    logic toggle_out;
    logic [3:0] credit_seen;
    logic toggle_seen;
    logic [143:0] word;
    int out_index;
    int slot;

    release_pipe[channel_in % PIPE_DEPTH] = own_release;
    toggle_pipe[channel_in % PIPE_DEPTH] = own_toggle;
    credit_pipe[channel_in % PIPE_DEPTH] = dut_release;
    control_pipe[channel_in % PIPE_DEPTH] = dut_toggle;
    release_out = release_pipe[(channel_in - credit_delay + PIPE_DEPTH) % PIPE_DEPTH];
    toggle_out = toggle_pipe[(channel_in - credit_delay + PIPE_DEPTH) % PIPE_DEPTH];
    credit_seen = credit_pipe[(channel_in - sender_delay + PIPE_DEPTH) % PIPE_DEPTH];
    toggle_seen = control_pipe[(channel_in - sender_delay + PIPE_DEPTH) % PIPE_DEPTH];
    slot = channel_in % PIPE_DEPTH;

    if (link_rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        on_link_reset();
      end
      word_index = 0;
      launched = '0;
      control_parity = 0;
      noise_last = 0;
      quiet_frames = 1;
      for (int i = 0; i < PIPE_DEPTH; i++) begin
        channel[i] = '0;
        channel_data[i] = 0;
        release_pipe[i] = '0;
        toggle_pipe[i] = 1'b0;
        credit_pipe[i] = '0;
        control_pipe[i] = 1'b0;
      end
      word = '0;
      channel_data[slot] = 0;
      channel_word[slot] = 0;
    end else begin
      in_reset = 0;
      supervise(credit_seen);
      if (word_index == 0) begin
        start_frame(credit_seen, toggle_seen);
      end
      body = frame_body[word_index];
      if (word_index == corrupt_word) begin
        body[word_index == 0 ? 3 : 17] = ~body[word_index == 0 ? 3 : 17];
      end
      if (credit_noise[me] && !noise_last && $urandom_range(5) == 0) begin
        case ($urandom_range(4))
          0: release_out[0] = ~release_out[0];
          1: release_out[1] = ~release_out[1];
          2: release_out[2] = ~release_out[2];
          3: release_out[3] = ~release_out[3];
          default: toggle_out = ~toggle_out;
        endcase
        noise_last = 1;
      end else begin
        noise_last = 0;
      end
      word = pack_word(body, word_index == 0, release_out, toggle_out);
      channel_data[slot] = (frame_kind == FRAME_DATA);
      channel_word[slot] = word_index;
      word_index = (word_index + 1) % 8;
    end
    channel[slot] = word;
    out_index = (channel_in - channel_cycles + PIPE_DEPTH) % PIPE_DEPTH;
    next_word = channel[out_index];
    if (channel_data[out_index] && reset_on_data_word[me] == channel_word[out_index] && link_rst_n === 1'b1) begin
      reset_on_data_word[me] = -1;
      note($sformatf("link %0d reset at data word %0d on the pins", me, channel_word[out_index]));
      reset_request[me] = 1;
    end
    channel_in++;
  end

  always @(negedge clk) begin
    rx_data <= next_word;
  end

  // receiver, at the centre of each word of the forwarded clock
  function automatic void check_data(logic [1:0] tag, logic [25:0] address);
    int b;
    int expert [2];
    int slot [2];
    int n;
    int token;
    longint want;
    if (tag == 2'(tag_of(batch))) begin
      b = batch;
    end else if (batch > epoch_base && tag == 2'(tag_of(batch - 1)) && batch_failed[batch - 1]) begin
      b = batch - 1;
    end else begin
      fail($sformatf("peer %0d: data frame with tag %0d while in batch %0d", me, tag, batch));
      return;
    end
    if (receive_closed[b]) begin
      fail($sformatf("peer %0d: data frame of batch %0d after a link reset", me, b));
      return;
    end
    if (!offsets_sent_for[b]) begin
      fail($sformatf("peer %0d: data frame of batch %0d before its offsets were sent", me, b));
      return;
    end
    if (received_all(b)) begin
      fail($sformatf("peer %0d: extra data frame at 0x%07h in batch %0d", me, address, b));
      return;
    end
    token = receive_token[b];
    n = copies_here(b, token, expert, slot);
    want = offset_of(b, chiplet(), dut_id, expert[receive_copy[b]]) + 32 * slot[receive_copy[b]] + receive_frame[b];
    if (address != 26'(want)) begin
      fail($sformatf("peer %0d: data frame address 0x%07h, expected 0x%07h (batch %0d token %0d expert %0d frame %0d)",
                     me, address, want, b, token, expert[receive_copy[b]], receive_frame[b]));
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (flits[k] != row_flit(b, token, 8 * receive_frame[b] + k)) begin
          fail($sformatf("peer %0d: data flit %0d of frame 0x%07h differs (token %0d)", me, k, address, token));
          break;
        end
      end
    end
    receive_copy[b]++;
    if (receive_copy[b] == n) begin
      receive_copy[b] = 0;
      receive_frame[b]++;
      if (receive_frame[b] == ROW_FRAMES) begin
        receive_frame[b] = 0;
        receive_token[b]++;
      end
    end
  endfunction

  function automatic void take_control();
    logic [1:0] kind;
    logic [1:0] tag;
    logic [1023:0] payload;
    logic [25:0] entry;
    bit current;
    bit next;
    bit stale;
    kind = mailbox_header[31:30];
    tag = mailbox_header[3:2];
    payload = 1024'(mailbox_flits);
    current = (tag == 2'(tag_of(batch)));
    next = (tag == 2'(tag_of(batch + 1)));
    stale = batch > epoch_base && tag == 2'(tag_of(batch - 1)) && batch_failed[batch - 1];
    peer_control_received[me]++;

    // a failed batch ends only once the permuter has been heard from
    if (current && (kind == CONTROL_COUNTS || kind == CONTROL_OFFSETS || kind == CONTROL_ABORT)) begin
      heard = 1;
    end
    if (next && (kind == CONTROL_COUNTS || kind == CONTROL_ABORT)) begin
      heard = 1;
      heard_next = 1;
    end

    // counts or offsets still waiting when the permuter aborted their batch are dropped, never sent after it
    if (kind == CONTROL_COUNTS || kind == CONTROL_OFFSETS) begin
      if (int'(tag) == aborted_tag) begin
        fail($sformatf("peer %0d: control frame of kind %0d and tag %0d after the ABORT of that tag", me, kind, tag));
      end
      aborted_tag = -1;
    end
    if (kind == CONTROL_ABORT) begin
      aborted_tag = int'(tag);
    end
    if (abort_expected[me]) begin
      abort_expected[me] = 0;
      if (kind != CONTROL_ABORT || tag != 2'(abort_expected_tag[me])) begin
        fail($sformatf("peer %0d: control frame of kind %0d and tag %0d where the ABORT of tag %0d was due", me, kind,
                       tag, abort_expected_tag[me]));
      end
    end
    case (kind)
      CONTROL_COUNTS: begin
        if (stale || (current && failing)) begin
          return;
        end
        if (failing && tag == 2'(tag_of(batch + 1)) && plans_ready > batch + 1) begin
          for (int e = 0; e < EXPERTS; e++) begin
            if (payload[32*e +: 32] != 32'(count[batch + 1][dut_id][chiplet()][e])) begin
              fail($sformatf("peer %0d: early COUNTS entry %0d is 0x%08h, expected %0d (batch %0d)", me, e,
                             payload[32*e +: 32], count[batch + 1][dut_id][chiplet()][e], batch + 1));
            end
          end
          early_counts = 1;
          return;
        end
        if (!current) begin
          fail($sformatf("peer %0d: COUNTS with tag %0d while in batch %0d (tag %0d)", me, tag, batch, tag_of(batch)));
          return;
        end
        if (counts_taken) begin
          fail($sformatf("peer %0d: second COUNTS in batch %0d", me, batch));
        end
        for (int e = 0; e < EXPERTS; e++) begin
          if (payload[32*e +: 32] != 32'(count[batch][dut_id][chiplet()][e])) begin
            fail($sformatf("peer %0d: COUNTS entry %0d is 0x%08h, expected %0d (batch %0d)", me, e,
                           payload[32*e +: 32], count[batch][dut_id][chiplet()][e], batch));
          end
        end
        if (payload[1023:32*EXPERTS] != '0) begin
          fail($sformatf("peer %0d: COUNTS has bits set beyond its entries", me));
        end
        if (reset_on_counts[me]) begin
          reset_on_counts[me] = 0;
          note($sformatf("link %0d reset after COUNTS of batch %0d", me, batch));
          reset_request[me] = 1;
          return;
        end
        counts_taken = 1;
      end
      CONTROL_OFFSETS: begin
        if (stale || (current && failing)) begin
          return;
        end
        if (!current || !counts_sent || offsets_taken) begin
          fail($sformatf("peer %0d: unexpected OFFSETS with tag %0d in batch %0d", me, tag, batch));
          return;
        end
        for (int e = 0; e < EXPERTS; e++) begin
          entry = payload[32*e +: 26];
          if (payload[32*e+26 +: 6] != 6'd0 || longint'(entry) != offset_of(batch, dut_id, chiplet(), e)) begin
            fail($sformatf("peer %0d: OFFSETS entry %0d is 0x%08h, expected 0x%07h (batch %0d)", me, e,
                           payload[32*e +: 32], offset_of(batch, dut_id, chiplet(), e), batch));
          end
          granted[e] = entry;
        end
        if (payload[1023:32*EXPERTS] != '0) begin
          fail($sformatf("peer %0d: OFFSETS has bits set beyond its entries", me));
        end
        for (int q = 0; q < PORTS; q++) begin
          foreach (landing[q][i]) begin
            if (landing[q][i].generation == link_generation[q] && landing[q][i].batch < batch) begin
              fail($sformatf("peer %0d: OFFSETS of batch %0d while write port %0d still holds a frame of batch %0d",
                             me, batch, q, landing[q][i].batch));
              break;
            end
          end
        end
        offsets_taken = 1;
        peer_granted_batch[me] = batch;
        send_open = !peer_no_rows[me];
        rows_withheld = peer_no_rows[me];
        send_stop = 0;
        send_batch = batch;
        send_expert = 0;
        send_slot = 0;
        send_frame = 0;
      end
      CONTROL_ABORT: begin
        if (payload != '0) begin
          fail($sformatf("peer %0d: ABORT carries a payload", me));
        end
        if (current && !failing) begin
          note($sformatf("peer %0d takes ABORT of batch %0d", me, batch));
          end_batch_error(batch);
        end
        if (next) begin
          abort_next = 1;
        end
      end
      default: begin
        fail($sformatf("peer %0d: control frame of reserved kind %0d", me, kind));
      end
    endcase
  endfunction

  function automatic void end_of_frame();
    logic [47:0] header;
    logic [1:0] kind;
    header = info[47:0];
    kind = header[1:0];
    if (~crc != info[79:48]) begin
      fail($sformatf("peer %0d: CRC error in a frame from the permuter (kind %0d)", me, kind));
      receiver_dead = 1;
      return;
    end
    if (header[47:32] != 16'h0) begin
      fail($sformatf("peer %0d: header bits 47:32 set (0x%012h)", me, header));
    end
    case (kind)
      FRAME_IDLE: begin
        if (header[31:4] != '0 || flits != '0) begin
          fail($sformatf("peer %0d: idle frame with fields or payload set (header 0x%012h)", me, header));
        end
        if (measuring) begin
          idle_pending += 8;
        end
      end
      FRAME_DATA: begin
        if (header[31:30] != 2'd0) begin
          fail($sformatf("peer %0d: data frame with a control kind", me));
        end
        peer_data_received[me]++;
        landing_count++;
        landing_due.push_back(rx_cycle + release_delay);
        check_data(header[3:2], header[29:4]);
        if (measure_link) begin
          measuring = 1;
          rx_data_words[me] += 8;
          rx_usable_words[me] += 8 + idle_pending;
          idle_pending = 0;
        end
      end
      FRAME_CONTROL: begin
        if (header[29:4] != '0) begin
          fail($sformatf("peer %0d: control frame with an address", me));
        end
        mailbox_full = 1;
        mailbox_header = header;
        mailbox_flits = flits;
        mailbox_take = rx_cycle + 8 + $urandom_range(24);
      end
      default: begin
        fail($sformatf("peer %0d: frame of reserved kind", me));
      end
    endcase
  endfunction

  function automatic void receive_word(logic [143:0] word);
    logic [15:0] sideband;
    logic [137:0] plain;
    sideband = word_sideband(word);
    if (!aligned) begin
      if (!sideband[0]) begin
        return;
      end
      aligned = 1;
      rx_k = 0;
    end else begin
      rx_k = (rx_k + 1) % 8;
      if (sideband[0] != (rx_k == 0) && !receiver_dead) begin
        fail($sformatf("peer %0d: frame start %0d in word %0d", me, sideband[0], rx_k));
        receiver_dead = 1;
      end
    end
    if (receiver_dead) begin
      return;
    end

    // credits, taken when two words agree
    if (sideband[4:1] == last_release) begin
      dut_release = sideband[4:1];
    end
    last_release = sideband[4:1];
    if (sideband[5] == last_toggle) begin
      dut_toggle = sideband[5];
    end
    last_toggle = sideband[5];
    if (4'(launched - dut_release) > 4'd8) begin
      fail($sformatf("peer %0d: release count %0d is ahead of the %0d frames sent", me, dut_release, launched));
      receiver_dead = 1;
      return;
    end

    plain = {sideband[15:6], word_flit(word)} ^ keystream[rx_k];
    info[10*rx_k +: 10] = plain[137:128];
    flits[rx_k] = plain[127:0];
    crc = crc_block(rx_k == 0 ? 32'hFFFF_FFFF : crc, crc_view(rx_k, plain));
    if (rx_k == 0) begin
      start_kind = plain[129:128];
      if (start_kind == FRAME_DATA && landing_count >= 8) begin
        fail($sformatf("peer %0d: data frame sent with all eight landing frames in use", me));
      end
      if (start_kind == FRAME_CONTROL && mailbox_full) begin
        fail($sformatf("peer %0d: control frame sent while the mailbox was full", me));
      end
    end
    if (rx_k == 7) begin
      end_of_frame();
    end
  endfunction

  always @(negedge tx_fclk) begin
    logic [143:0] word;
    receive_pipe[receive_in % PIPE_DEPTH] = tx_data;
    word = receive_pipe[(receive_in - channel_cycles + PIPE_DEPTH) % PIPE_DEPTH];
    receive_in++;
    rx_cycle++;
    if (link_rst_n !== 1'b1) begin
      for (int i = 0; i < PIPE_DEPTH; i++) begin
        receive_pipe[i] = '0;
      end
      aligned = 0;
      receiver_dead = 0;
      last_release = '0;
      last_toggle = 1'b0;
      dut_release = '0;
      dut_toggle = 1'b0;
      own_release = '0;
      own_toggle = 1'b0;
      landing_count = 0;
      landing_due.delete();
      mailbox_full = 0;
      mailbox_read = 0;
      idle_pending = 0;
    end else begin
      receive_word(word);
      if (!measure_link) begin
        measuring = 0;
        idle_pending = 0;
      end

      // landing frames drain one per 7 link cycles
      if (landing_due.size() > 0 && !hold_release[me] && rx_cycle >= landing_due[0] && rx_cycle >= next_release) begin
        void'(landing_due.pop_front());
        landing_count--;
        own_release = own_release + 1;
        peer_released[me]++;
        next_release = rx_cycle + 7;
      end

      // a peer may act on a held frame at once and free its mailbox later
      if (mailbox_full && !mailbox_read && mailbox_hold[me] && answer_held[me]) begin
        mailbox_read = 1;
        take_control();
      end
      if (mailbox_full && rx_cycle >= mailbox_take && !mailbox_hold[me]) begin
        mailbox_full = 0;
        own_toggle = ~own_toggle;
        if (!mailbox_read) begin
          take_control();
        end
        mailbox_read = 0;
      end
      peer_mailbox_full[me] = mailbox_full;
    end
  end

  initial begin
    batch = 0;
    restart_seen = 0;
    in_reset = 0;
    send_open = 0;
    send_stop = 0;
    row_resume = 0.0;
    launched = '0;
    control_parity = 0;
    word_index = 0;
    idle_ready = 0;
    corrupt_word = -1;
    poisoned = 0;
    frame_kind = FRAME_IDLE;
    noise_last = 0;
    channel_in = 0;
    receive_in = 0;
    rx_cycle = 0;
    aligned = 0;
    receiver_dead = 0;
    landing_count = 0;
    next_release = 0;
    mailbox_full = 0;
    mailbox_read = 0;
    idle_pending = 0;
    measuring = 0;
    quiet_frames = 1;
    own_release = '0;
    own_toggle = 1'b0;
    dut_release = '0;
    dut_toggle = 1'b0;
    last_release = '0;
    last_toggle = 1'b0;
    next_word = '0;
    rx_data = '0;
    early_counts = 0;
    heard_next = 0;
    abort_next = 0;
    aborted_tag = -1;
    enter_batch(0);
    for (int i = 0; i < PIPE_DEPTH; i++) begin
      channel[i] = '0;
      channel_data[i] = 0;
      channel_word[i] = 0;
      receive_pipe[i] = '0;
      release_pipe[i] = '0;
      toggle_pipe[i] = 1'b0;
      credit_pipe[i] = '0;
      control_pipe[i] = 1'b0;
    end
  end

endmodule
