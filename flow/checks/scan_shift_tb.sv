// ===========================================================================
// scan_shift_tb.sv : scan chains shift a random pattern through
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_facts::*;

  localparam int    LONGEST = 2000;
  localparam real   PERIOD  = 5.0;

  logic              clk      = 1'b0;
  logic              axil_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  bit   [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen    [CYCLES];

  // Shift mode runs both clocks at 5 ns with their rising edges aligned
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axil_clk = ~axil_clk;

  scan_shift_dut dut (
    .clk      (clk),
    .axil_clk (axil_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Whether every bit out repeats the bit in at the lag, inverted or not
  function automatic bit returns(int chain, int lag, bit invert);
    for (int t = lag; t < CYCLES; t++) begin
      if (seen[t][chain] !== (pattern[t - lag][chain] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Lag at which the output repeats the input, either way. 0 where none fits.
  function automatic int any_lag(int chain, output bit invert);
    for (int lag = 1; lag <= LONGEST && lag < CYCLES; lag++) begin
      for (int way = 0; way < 2; way++) begin
        invert = way[0];
        if (returns(chain, lag, invert)) return lag;
      end
    end
    return 0;
  endfunction

  // Load and unload: each cycle samples the outputs at the falling edge,
  // then drives the next bits, which the flops take at the rising edge.
  initial begin
    int total;
    int failed;
    int lag;
    bit invert;
    string route;

    for (int t = 0; t < CYCLES; t++) pattern[t] = CHAINS'($urandom);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = pattern[t];
    end

    total  = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      route = ROUTE[chain] == "" ? "" : {" (", ROUTE[chain], ")"};
      if (returns(chain, LENGTH[chain], INVERT[chain])) begin
        $display("scan_shift: chain %0d passes %0d bits through %0d flops%s",
                 chain, CYCLES - LENGTH[chain], LENGTH[chain], route);
        total += LENGTH[chain];
      end else begin
        lag = any_lag(chain, invert);
        if (lag == 0)
          $display("scan_shift: chain %0d FAILED%s, no shift of up to %0d flops returns the pattern",
                   chain, route, LONGEST);
        else
          $display("scan_shift: chain %0d FAILED%s, the pattern returns after %0d flops %s, not %0d %s",
                   chain, route, lag, invert ? "inverted" : "as driven",
                   LENGTH[chain], INVERT[chain] ? "inverted" : "as driven");
        failed++;
      end
    end
    if (failed == 0 && total != FLOPS) begin
      $display("scan_shift: the chains hold %0d flops of %0d", total, FLOPS);
      failed++;
    end
    if (failed) $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    else $display("scan_shift: PASS, %0d chains, %0d flops, %0d cycles", CHAINS, total, CYCLES);
    $finish;
  end
endmodule
