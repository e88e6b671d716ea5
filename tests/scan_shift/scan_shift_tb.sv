`timescale 1ps / 1fs

module scan_shift_tb;
  localparam int PATTERN_BITS = 256;
  localparam realtime HALF_PERIOD = 5000;

  logic scan_clk = 1'b0;
  logic [`SCAN_CHAINS-1:0] scan_in = '0;
  wire [`SCAN_CHAINS-1:0] scan_out;
  int chains;
  int length [`SCAN_CHAINS];
  int inverts [`SCAN_CHAINS];
  int longest = 0;
  int value;
  int parity;
  int errors = 0;
  int compared = 0;
  int chain_errors [`SCAN_CHAINS];
  logic [PATTERN_BITS-1:0] pattern [`SCAN_CHAINS];
  logic expected;

  always #HALF_PERIOD scan_clk = ~scan_clk;

  // every other input is left open, since shift needs only the scan path, the clock muxes and the scan enable
  `SCAN_TOP dut (
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != `SCAN_CHAINS) begin
      $display("SCAN SHIFT FAIL: the chain list does not match the %0d scan ports", `SCAN_CHAINS);
      $finish;
    end
    for (int c = 0; c < chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", c), parity)) begin
        $display("SCAN SHIFT FAIL: no length or inversion for chain %0d", c);
        $finish;
      end
      length[c] = value;
      inverts[c] = parity;
      longest = length[c] > longest ? length[c] : longest;
    end

    // a bit driven after a falling edge reaches scan_out after the n-th rising edge of a chain of n registers
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge scan_clk);
      for (int c = 0; c < chains; c++) begin
        if (cycle >= length[c] && cycle < length[c] + PATTERN_BITS) begin
          expected = pattern[c][cycle - length[c]] ^ inverts[c][0];
          compared++;
          if (scan_out[c] !== expected) begin
            if (errors < 10) begin
              $display("scan_shift: chain %0d bit %0d is %b, expected %b", c, cycle - length[c], scan_out[c], expected);
            end
            errors++;
            chain_errors[c]++;
          end
        end
        // zeros follow the pattern, because bits that are never compared need not toggle the whole netlist
        if (cycle < PATTERN_BITS) begin
          scan_in[c] = $urandom_range(1);
          pattern[c][cycle] = scan_in[c];
        end else begin
          scan_in[c] = 1'b0;
        end
      end
    end

    for (int c = 0; c < chains; c++) begin
      if (chain_errors[c] != 0) begin
        $display("scan_shift: chain %0d of %0d registers has %0d of %0d bits wrong", c, length[c], chain_errors[c], PATTERN_BITS);
      end
    end

    if (errors == 0 && compared == chains * PATTERN_BITS) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", chains, PATTERN_BITS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end
endmodule
