module tx_lane
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [137:0] block,
  input  logic [2:0] block_index,
  input  logic [3:0] release_gray,
  input  logic control_toggle,
  output logic tx_fclk,
  output logic [WORD_BITS-1:0] tx_data
);

  function automatic logic [8*138-1:0] keystream_table();
    logic [8*138-1:0] table_words;
    for (int k = 0; k < 8; k++) begin
      table_words[138*k +: 138] = keystream_word(k);
    end
    return table_words;
  endfunction

  localparam logic [8*138-1:0] KEYSTREAM = keystream_table();

  // crc over the unscrambled blocks
  logic [31:0] crc_state;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic [31:0] crc_frame;

  assign crc_start = block_index == 3'd0 ? 32'hFFFF_FFFF : crc_state;

  crc32_fold u_crc (
    .state(crc_start),
    .block(block),
    .next_state(crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= '0;
      crc_frame <= '0;
    end else begin
      crc_state <= crc_next;
      if (block_index == 3'd7) begin
        crc_frame <= ~crc_next;
      end
    end
  end

  // scramble, then wait for the crc of words 4 to 7
  logic [3:0][137:0] stage;
  logic [3:0][2:0] stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      stage_index <= {4{3'd7}};
    end else begin
      stage[0] <= block ^ KEYSTREAM[138*block_index +: 138];
      stage_index[0] <= block_index;
      for (int i = 1; i < 4; i++) begin
        stage[i] <= stage[i-1];
        stage_index[i] <= stage_index[i-1];
      end
    end
  end

  // credit fields from core_clk
  logic [3:0] release_gray_sync;
  logic [3:0] release_count;
  logic toggle_sync;

  sync_bus #(.WIDTH(4)) u_release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(release_gray),
    .q(release_gray_sync)
  );

  gray_to_binary #(.WIDTH(4)) u_release_bin (
    .gray(release_gray_sync),
    .binary(release_count)
  );

  sync_bit u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(control_toggle),
    .q(toggle_sync)
  );

  // last stage: crc slice, frame start and credit fields
  logic [2:0] word_index;
  logic [9:0] crc_slice;
  logic [15:0] sideband;
  logic [FLIT_BITS-1:0] payload;
  logic [WORD_BITS-1:0] word;

  assign word_index = stage_index[3];
  assign payload = stage[3][127:0];

  always_comb begin
    case (word_index)
      3'd4: crc_slice = {crc_frame[1:0], 8'd0};
      3'd5: crc_slice = crc_frame[11:2];
      3'd6: crc_slice = crc_frame[21:12];
      3'd7: crc_slice = crc_frame[31:22];
      default: crc_slice = '0;
    endcase
  end

  assign sideband[15:SB_SLICE] = stage[3][137:128] ^ crc_slice;
  assign sideband[SB_TOGGLE] = toggle_sync;
  assign sideband[SB_TOGGLE-1:SB_RELEASE] = release_count;
  assign sideband[SB_START] = word_index == 3'd0;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign word[18*l +: 16] = payload[16*l +: 16];
    assign word[18*l + 16] = sideband[2*l];
    assign word[18*l + 17] = sideband[2*l + 1];
  end

  // launch flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= word;
    end
  end

  clock_forward u_forward (
    .clk_in(clk),
    .clk_out(tx_fclk)
  );

endmodule
