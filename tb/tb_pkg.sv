package tb_pkg;

  // sizes
  localparam int EXPERTS = edp_pkg::EXPERTS;
  localparam int CHIPLETS = 9;
  localparam int PORTS = 8;
  localparam int MAX_BATCHES = 40;
  localparam int MAX_TOKENS = 128;
  localparam int ROW_FRAMES = 32;
  localparam int PIPE_DEPTH = 32;

  // frame fields
  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_DATA = 2'd1;
  localparam logic [1:0] FRAME_CONTROL = 2'd2;
  localparam logic [1:0] CONTROL_COUNTS = 2'd0;
  localparam logic [1:0] CONTROL_OFFSETS = 2'd1;
  localparam logic [1:0] CONTROL_ABORT = 2'd2;
  localparam int STALE_COUNTS = 1;
  localparam int STALE_OFFSETS = 2;
  localparam int STALE_ABORT = 4;
  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  typedef logic [7:0][127:0] frame_flits_t;
  typedef logic [7:0][137:0] frame_body_t;

  typedef struct packed {
    logic [28:0] addr;
    logic [127:0] data;
    int batch;
    int generation;
    bit last;
  } landing_t;

  // run state
  int errors;
  int dut_id;
  int epoch_base;
  int restart_seq;
  int plans_ready;
  int channel_cycles;
  int release_delay;
  int credit_delay;
  int sender_delay;
  bit quiet;

  // batch plan: count[b][source][destination][expert]
  int unsigned count [MAX_BATCHES][CHIPLETS][CHIPLETS][EXPERTS];
  int tokens [MAX_BATCHES];
  logic [7:0] token_a [MAX_BATCHES][MAX_TOKENS];
  logic [7:0] token_b [MAX_BATCHES][MAX_TOKENS];
  int slot_a [MAX_BATCHES][MAX_TOKENS];
  int slot_b [MAX_BATCHES][MAX_TOKENS];
  bit bad_id [MAX_BATCHES];
  bit batch_failed [MAX_BATCHES];

  // landing scoreboard, filled by the peers in launch order
  landing_t landing [PORTS][$];
  int link_generation [PORTS];

  // peer controls
  bit hold_release [PORTS];
  // a peer pauses between its rows for row_gap to twice that, in ns
  int row_gap [PORTS];
  bit corrupt_data [PORTS];
  bit corrupt_control [PORTS];
  bit credit_noise [PORTS];
  bit send_abort [PORTS];
  bit send_stale_abort [PORTS];
  bit reset_request [PORTS];
  int reset_on_data_word [PORTS];
  bit reset_on_counts [PORTS];
  bit peer_no_rows [PORTS];
  int stale_after_counts [PORTS];
  int stale_after_offsets [PORTS];
  bit mailbox_hold [PORTS];
  bit answer_held [PORTS];
  bit silent [PORTS];
  bit abort_alone [PORTS];
  bit abort_expected [PORTS];
  int abort_expected_tag [PORTS];

  // every bench clock parks low while this is set, and the second parks only this chiplet's own
  bit clocks_held;
  bit chip_clocks_held;

  // peer status
  int peer_batch [PORTS];
  int peer_control_received [PORTS];
  int peer_data_received [PORTS];
  int peer_data_sent [PORTS];
  int peer_released [PORTS];
  int peer_granted_batch [PORTS];
  bit peer_mailbox_full [PORTS];

  // link rate windows, per port: words of data and usable words
  bit measure_link;
  longint tx_data_words [PORTS];
  longint tx_usable_words [PORTS];
  longint rx_data_words [PORTS];
  longint rx_usable_words [PORTS];

  logic [137:0] keystream [8];

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    if (!quiet) begin
      $display("%0.3f ns: %s", $realtime, text);
    end
  endfunction

  // crc-32, most significant bit first
  function automatic logic [31:0] crc_block(logic [31:0] crc, logic [137:0] block);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int i = 137; i >= 0; i--) begin
      feedback = state[31] ^ block[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ POLYNOMIAL;
      end
    end
    return state;
  endfunction

  // additive scrambler, x^31 + x^28 + 1, reseeded with ones at every frame
  function automatic void make_keystream();
    logic [30:0] state;
    logic out;
    state = '1;
    for (int k = 0; k < 8; k++) begin
      for (int j = 137; j >= 0; j--) begin
        out = state[30] ^ state[27];
        state = {state[29:0], out};
        keystream[k][j] = out;
      end
    end
  endfunction

  function automatic logic [47:0] make_header(logic [1:0] kind, logic [1:0] tag, logic [25:0] addr,
                                              logic [1:0] control);
    return {16'h0, control, addr, tag, kind};
  endfunction

  // slice bits that carry the crc count as zero in the crc
  function automatic logic [137:0] crc_view(int k, logic [137:0] plain);
    logic [137:0] block;
    block = plain;
    if (k == 4) begin
      block[137:136] = 2'b00;
    end
    if (k > 4) begin
      block[137:128] = 10'h0;
    end
    return block;
  endfunction

  function automatic logic [31:0] frame_crc(logic [47:0] header, frame_flits_t flits);
    logic [79:0] info;
    logic [31:0] crc;
    info = {32'h0, header};
    crc = '1;
    for (int k = 0; k < 8; k++) begin
      crc = crc_block(crc, {info[10*k +: 10], flits[k]});
    end
    return ~crc;
  endfunction

  // eight scrambled {slice, flit} bodies
  function automatic frame_body_t encode_frame(logic [47:0] header, frame_flits_t flits);
    logic [79:0] info;
    frame_body_t body;
    info = {frame_crc(header, flits), header};
    for (int k = 0; k < 8; k++) begin
      body[k] = {info[10*k +: 10], flits[k]} ^ keystream[k];
    end
    return body;
  endfunction

  function automatic logic [143:0] pack_word(logic [137:0] body, logic start, logic [3:0] release_count,
                                             logic toggle);
    logic [15:0] sideband;
    logic [143:0] word;
    sideband = {body[137:128], toggle, release_count, start};
    for (int l = 0; l < 8; l++) begin
      word[18*l +: 16] = body[16*l +: 16];
      word[18*l+16 +: 2] = sideband[2*l +: 2];
    end
    return word;
  endfunction

  function automatic logic [15:0] word_sideband(logic [143:0] word);
    logic [15:0] sideband;
    for (int l = 0; l < 8; l++) begin
      sideband[2*l +: 2] = word[18*l+16 +: 2];
    end
    return sideband;
  endfunction

  function automatic logic [127:0] word_flit(logic [143:0] word);
    logic [127:0] flit;
    for (int l = 0; l < 8; l++) begin
      flit[16*l +: 16] = word[18*l +: 16];
    end
    return flit;
  endfunction

  function automatic frame_flits_t control_payload(logic [EXPERTS-1:0][25:0] entries);
    logic [1023:0] payload;
    payload = '0;
    for (int i = 0; i < EXPERTS; i++) begin
      payload[32*i +: 26] = entries[i];
    end
    return frame_flits_t'(payload);
  endfunction

  // test data
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] spread(logic [31:0] key);
    logic [127:0] flit;
    for (int j = 0; j < 4; j++) begin
      flit[32*j +: 32] = mix32(key + 32'(j) * 32'h9E37_79B9);
    end
    return flit;
  endfunction

  function automatic logic [127:0] row_flit(int b, int token, int beat);
    return spread(mix32(32'(b) * 32'h0101_0101 ^ 32'(token) << 12 ^ 32'(beat)));
  endfunction

  function automatic logic [127:0] peer_flit(int b, int source, int expert, int slot, int flit);
    return spread(mix32(32'h5A00_0000 ^ 32'(b) << 24 ^ 32'(source) << 20 ^ 32'(expert) << 16
                        ^ 32'(slot) << 8) ^ 32'(flit));
  endfunction

  // package geometry; loops stay rolled so that inlined callers stay small
  function automatic int tag_of(int b);
    return (b - epoch_base) & 3;
  endfunction

  function automatic int chiplet_of(int port);
    return (dut_id + 1 + port) % CHIPLETS;
  endfunction

  function automatic int port_of(int chiplet);
    return (chiplet - dut_id - 1 + 2 * CHIPLETS) % CHIPLETS;
  endfunction

  function automatic bit valid_expert(logic [7:0] id);
    return id[7:4] < CHIPLETS && id[3:0] < EXPERTS;
  endfunction

  function automatic logic [7:0] expert_id(int chiplet, int expert);
    return {4'(chiplet), 4'(expert)};
  endfunction

  function automatic bit second_copy(int b, int token);
    return valid_expert(token_b[b][token]) && token_b[b][token] != token_a[b][token];
  endfunction

  // frame offset of source s for expert e at chiplet d
  function automatic longint offset_of(int b, int destination, int source, int expert);
    longint base;
    base = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < expert; e++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < CHIPLETS; s++) begin
        base += count[b][s][destination][e];
      end
    end
    /* verilator unroll_disable */
    for (int s = 0; s < source; s++) begin
      base += count[b][s][destination][expert];
    end
    return 32 * base;
  endfunction

  function automatic longint total_of(int b, int destination, int expert);
    longint total;
    total = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      total += count[b][s][destination][expert];
    end
    return total;
  endfunction

  function automatic longint expected_frames(int b);
    longint frames;
    frames = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < EXPERTS; e++) begin
        if (s != dut_id) begin
          frames += 32 * count[b][s][dut_id][e];
        end
      end
    end
    return frames;
  endfunction

  // plan building
  function automatic void plan_clear(int b);
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      /* verilator unroll_disable */
      for (int d = 0; d < CHIPLETS; d++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < EXPERTS; e++) begin
          count[b][s][d][e] = 0;
        end
      end
    end
    tokens[b] = 0;
    bad_id[b] = 0;
    batch_failed[b] = 0;
  endfunction

  function automatic void plan_token(int b, logic [7:0] a, logic [7:0] second);
    token_a[b][tokens[b]] = a;
    token_b[b][tokens[b]] = second;
    tokens[b]++;
  endfunction

  // counts and slots of this chiplet's list
  function automatic void plan_finish(int b);
    int seen [CHIPLETS][EXPERTS];
    logic [7:0] id;
    /* verilator unroll_disable */
    for (int c = 0; c < CHIPLETS; c++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < EXPERTS; e++) begin
        seen[c][e] = 0;
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < tokens[b]; t++) begin
      slot_a[b][t] = -1;
      slot_b[b][t] = -1;
      id = token_a[b][t];
      if (valid_expert(id)) begin
        slot_a[b][t] = seen[id[7:4]][id[3:0]];
        seen[id[7:4]][id[3:0]]++;
      end else begin
        bad_id[b] = 1;
      end
      id = token_b[b][t];
      if (!valid_expert(id)) begin
        bad_id[b] = 1;
      end else if (id != token_a[b][t]) begin
        slot_b[b][t] = seen[id[7:4]][id[3:0]];
        seen[id[7:4]][id[3:0]]++;
      end
    end
    /* verilator unroll_disable */
    for (int c = 0; c < CHIPLETS; c++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < EXPERTS; e++) begin
        count[b][dut_id][c][e] = seen[c][e];
      end
    end
    if (plans_ready < b + 1) begin
      plans_ready = b + 1;
    end
  endfunction

endpackage
