module rx_lane
  import edp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [WORD_BITS-1:0] rx_data,
  output logic [3:0] link_release,
  output logic link_toggle,
  output logic word_valid,
  output logic [2:0] word_index,
  output logic [137:0] word,
  output logic check,
  output logic check_ok
);

  function automatic logic [8*138-1:0] keystream_table();
    logic [8*138-1:0] table_words;
    for (int k = 0; k < 8; k++) begin
      table_words[138*k +: 138] = keystream_word(k);
    end
    return table_words;
  endfunction

  localparam logic [8*138-1:0] KEYSTREAM = keystream_table();

  // capture flops
  logic [WORD_BITS-1:0] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= rx_data;
    end
  end

  logic [FLIT_BITS-1:0] payload;
  logic [15:0] sideband;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign payload[16*l +: 16] = capture[18*l +: 16];
    assign sideband[2*l] = capture[18*l + 16];
    assign sideband[2*l + 1] = capture[18*l + 17];
  end

  assign link_release = sideband[SB_TOGGLE-1:SB_RELEASE];
  assign link_toggle = sideband[SB_TOGGLE];

  // alignment by frame start
  logic aligned;
  logic [2:0] expected_index;
  logic frame_start;
  logic capture_valid;
  logic [2:0] capture_index;
  logic capture_error;

  assign frame_start = sideband[SB_START];
  assign capture_valid = aligned || frame_start;
  assign capture_index = aligned ? expected_index : 3'd0;
  assign capture_error = aligned && (frame_start != (expected_index == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expected_index <= '0;
    end else if (capture_valid) begin
      aligned <= 1'b1;
      expected_index <= capture_index + 1'b1;
    end
  end

  // descramble
  logic word_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_error <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= capture_valid;
      word_index <= capture_index;
      word_error <= capture_error;
      word <= {sideband[15:SB_SLICE], payload} ^ KEYSTREAM[138*capture_index +: 138];
    end
  end

  // crc, one word a cycle
  logic [137:0] crc_block;
  logic [31:0] crc_state;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic [31:0] received_crc;
  logic frame_error;

  always_comb begin
    crc_block = word;
    case (word_index)
      3'd4: crc_block[137:136] = 2'd0;
      3'd5: crc_block[137:128] = 10'd0;
      3'd6: crc_block[137:128] = 10'd0;
      3'd7: crc_block[137:128] = 10'd0;
      default: ;
    endcase
  end

  assign crc_start = word_index == 3'd0 ? 32'hFFFF_FFFF : crc_state;

  crc32_fold u_crc (
    .state(crc_start),
    .block(crc_block),
    .next_state(crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= '0;
      received_crc <= '0;
      frame_error <= 1'b0;
      check <= 1'b0;
    end else begin
      check <= word_valid && word_index == 3'd7;
      if (word_valid) begin
        crc_state <= crc_next;
        frame_error <= word_error || (frame_error && word_index != 3'd0);
        case (word_index)
          3'd4: received_crc[1:0] <= word[137:136];
          3'd5: received_crc[11:2] <= word[137:128];
          3'd6: received_crc[21:12] <= word[137:128];
          3'd7: received_crc[31:22] <= word[137:128];
          default: ;
        endcase
      end
    end
  end

  // verdict, one cycle after word 7
  assign check_ok = crc_state == ~received_crc && !frame_error;

endmodule
