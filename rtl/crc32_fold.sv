module crc32_fold (
  input  logic [31:0] state,
  input  logic [137:0] block,
  output logic [31:0] next_state
);

  import edp_pkg::*;

  // the update is linear, so each output bit is the parity of a fixed set of input bits
  function automatic logic [32*170-1:0] fold_masks();
    logic [32*170-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 170; j++) begin
      if (j < 138) begin
        column = crc32_block(32'h0, 138'(1) << j);
      end else begin
        column = crc32_block(32'(1) << (j - 138), 138'h0);
      end
      for (int i = 0; i < 32; i++) begin
        masks[170*i + j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [32*170-1:0] MASKS = fold_masks();

  logic [169:0] fold_input;

  assign fold_input = {state, block};

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign next_state[i] = ^(MASKS[170*i +: 170] & fold_input);
  end

endmodule
