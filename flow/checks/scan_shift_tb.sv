// ===========================================================================
// scan_shift_tb.sv : scan chains shift a random pattern through
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_facts::*;

  localparam int    LONGEST = 2000;
  localparam int    CYCLES  = 2 * LONGEST + 16;
  localparam real   PERIOD  = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit   [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen    [CYCLES];

  always #(PERIOD / 2) clk = ~clk;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Length of a chain: the lag at which the output repeats the input,
  // inverted once per flop. 0 where no lag fits.
  function automatic int chain_length(int chain);
    for (int lag = 1; lag <= LONGEST; lag++) begin
      bit fits = 1'b1;
      for (int t = lag; t < CYCLES && fits; t++) begin
        if (seen[t][chain] !== (pattern[t - lag][chain] ^ lag[0])) fits = 1'b0;
      end
      if (fits) return lag;
    end
    return 0;
  endfunction

  // Load and unload: each cycle samples the outputs at the falling edge,
  // then drives the next bits, which the flops take at the rising edge.
  initial begin
    int total;
    int failed;
    int length;

    for (int t = 0; t < CYCLES; t++) pattern[t] = CHAINS'($urandom);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = pattern[t];
    end

    total  = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (length == 0) begin
        $display("scan_shift: chain %0d FAILED, no shift of up to %0d flops returns the pattern", chain, LONGEST);
        failed++;
      end else begin
        $display("scan_shift: chain %0d passes %0d bits through %0d flops", chain, CYCLES - length, length);
        total += length;
      end
    end
    if (failed == 0 && total != FLOPS) begin
      $display("scan_shift: the chains hold %0d flops of %0d", total, FLOPS);
      failed++;
    end
    if (failed) $error("scan_shift: FAIL");
    else $display("scan_shift: PASS, %0d chains, %0d flops", CHAINS, total);
    $finish;
  end
endmodule
