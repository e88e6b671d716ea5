package edp_pkg;

  // sizing
  localparam int EXPERTS = 8;
  localparam int CHIPLETS = 9;
  localparam int PORTS = 8;

  // buffers
  localparam int FLIT_BITS = 128;
  localparam int WORD_BITS = 144;
  localparam int FRAME_FLITS = 8;
  localparam int ROW_FRAMES = 32;
  localparam int ROW_BEATS = 256;
  localparam int ADDR_BITS = 26;
  localparam int COUNT_BITS = 16;
  localparam int DATA_CREDITS = 8;

  // frame kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;

  // control kinds
  localparam logic [1:0] CTRL_COUNTS = 2'd0;
  localparam logic [1:0] CTRL_OFFSETS = 2'd1;
  localparam logic [1:0] CTRL_ABORT = 2'd2;

  // sideband fields
  localparam int SB_START = 0;
  localparam int SB_RELEASE = 1;
  localparam int SB_TOGGLE = 5;
  localparam int SB_SLICE = 6;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // one 138-bit block, most significant bit first
  function automatic logic [31:0] crc32_block(input logic [31:0] crc, input logic [137:0] block);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int i = 137; i >= 0; i--) begin
      feedback = state[31] ^ block[i];
      state = {state[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return state;
  endfunction

  // keystream of word k, bit 137 first
  function automatic logic [137:0] keystream_word(input int k);
    logic [30:0] state;
    logic out;
    logic [137:0] word;
    state = '1;
    word = '0;
    for (int i = 0; i < 138 * 8; i++) begin
      out = state[30] ^ state[27];
      state = {state[29:0], out};
      if (i / 138 == k) word[137 - (i % 138)] = out;
    end
    return word;
  endfunction

endpackage
