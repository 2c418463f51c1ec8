// ===========================================================================
// trf_tile_tb.sv : self-checking testbench of trf_tile
// ===========================================================================

`timescale 1ns/1ps

module trf_tile_tb #(
  parameter int LANES = 2
);

  localparam int STIM_DEPTH = 8192;
  localparam int RET_DEPTH  = 4096;
  localparam int FREE_DEPTH = 64;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_RUNS   = 16;

  // Edges from the one that samples beat 7 to the one that samples ret_last
  localparam int LATENCY = (31 + LANES - 1) / LANES + 11 + 4 * LANES;

  localparam int EVENT_BEAT  = 1;
  localparam int EVENT_CFG   = 2;
  localparam int EVENT_RESET = 3;
  localparam int EVENT_TILE  = 4;

  // -------------------------------------------------------------------------
  // Ports of the design
  // -------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [3:0]  tile_id;
  logic        bc_valid;
  logic [2:0]  bc_beat;
  logic [24:0] bc_obj [4];
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  logic        ret_valid;
  logic [3:0]  ret_eta_lo;
  logic [3:0]  ret_eta_hi;
  logic [4:0]  ret_phi_lo;
  logic [4:0]  ret_phi_len;
  logic        ret_overflow;
  logic [7:0]  ret_fired;
  logic        ret_last;
  logic [2:0]  scan_out;

  trf_tile #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (tile_id),
    .bc_valid     (bc_valid),
    .bc_beat      (bc_beat),
    .bc_obj0      (bc_obj[0]),
    .bc_obj1      (bc_obj[1]),
    .bc_obj2      (bc_obj[2]),
    .bc_obj3      (bc_obj[3]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .ret_valid    (ret_valid),
    .ret_eta_lo   (ret_eta_lo),
    .ret_eta_hi   (ret_eta_hi),
    .ret_phi_lo   (ret_phi_lo),
    .ret_phi_len  (ret_phi_len),
    .ret_overflow (ret_overflow),
    .ret_fired    (ret_fired),
    .ret_last     (ret_last),
    .scan_en      (1'b0),
    .scan_in      (3'b000),
    .scan_out     (scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors of a run
  // -------------------------------------------------------------------------

  logic [127:0] stim     [STIM_DEPTH];
  logic [71:0]  ret_exp  [RET_DEPTH];
  logic [63:0]  free_exp [FREE_DEPTH];
  logic [31:0]  meta     [8];

  string folder;
  string run_name;
  string runs [MAX_RUNS];
  int    run_count;
  bit    trace;
  real   period_ns;

  int total_cycles;
  int stim_count;
  int ret_count;
  int free_count;

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  int cycle;
  int errors;
  int run_errors;
  int stim_index;
  int ret_index;
  int free_index;
  int boxes_seen;
  int lasts_seen;
  int overflows_seen;
  int latency_seen;

  task automatic fail(input string message);
    errors++;
    run_errors++;
    if (errors <= MAX_ERRORS) begin
      $display("MISMATCH run %s LANES %0d cycle %0d: %s", run_name, LANES, cycle, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Load
  // -------------------------------------------------------------------------

  task automatic list_runs;
    int    handle;
    string line;
    string name;

    if ($value$plusargs("run=%s", name)) begin
      runs[0]   = name;
      run_count = 1;
      return;
    end
    run_count = 0;
    handle = $fopen({folder, "/runs.txt"}, "r");
    if (handle == 0) begin
      $display("cannot open %s/runs.txt", folder);
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%s", name) == 1 && name.substr(0, 1) != "//" && run_count < MAX_RUNS) begin
        runs[run_count] = name;
        run_count++;
      end
    end
    $fclose(handle);
  endtask

  task automatic load(input string name);
    string path;

    run_name = name;
    path     = {folder, "/", name};
    for (int k = 0; k < 8; k++) begin
      meta[k] = '0;
    end
    $readmemh({path, "/meta.hex"}, meta);
    $readmemh({path, "/stim.hex"}, stim);
    $readmemh($sformatf("%s/ret%0d.hex", path, LANES), ret_exp);
    $readmemh($sformatf("%s/free%0d.hex", path, LANES), free_exp);

    total_cycles = meta[0];
    stim_count   = meta[1];
    ret_count    = meta[2 * LANES];
    free_count   = meta[2 * LANES + 1];
  endtask

  // -------------------------------------------------------------------------
  // Inputs of one cycle
  // -------------------------------------------------------------------------
  // bc_beat, the objects, cfg_addr and cfg_wdata hold their last values, as
  // the top's registers do.

  task automatic drive;
    logic [127:0] event_word;
    int           kind;

    bc_valid = 1'b0;
    cfg_we   = 1'b0;
    while (stim_index < stim_count && int'(stim[stim_index][127:108]) <= cycle) begin
      event_word = stim[stim_index];
      kind       = int'(event_word[107:104]);
      stim_index++;
      case (kind)
        EVENT_BEAT: begin
          bc_valid = 1'b1;
          bc_beat  = event_word[102:100];
          for (int k = 0; k < 4; k++) begin
            bc_obj[k] = event_word[25 * k +: 25];
          end
        end
        EVENT_CFG: begin
          cfg_we    = 1'b1;
          cfg_addr  = event_word[37:32];
          cfg_wdata = event_word[31:0];
        end
        EVENT_RESET: begin
          rst_n = event_word[0];
        end
        EVENT_TILE: begin
          tile_id = event_word[3:0];
        end
        default: begin
          fail($sformatf("unknown stimulus event %0d", kind));
        end
      endcase
    end
  endtask

  // -------------------------------------------------------------------------
  // Outputs of one cycle
  // -------------------------------------------------------------------------

  function automatic bit is_free;
    while (free_index < free_count && int'(free_exp[free_index][31:0]) < cycle) begin
      free_index++;
    end
    return free_index < free_count && int'(free_exp[free_index][63:32]) <= cycle;
  endfunction

  task automatic check;
    logic [71:0] expected;
    logic        valid;
    logic        last;
    int          beat7;

    if (is_free()) begin
      return;
    end

    if (ret_index < ret_count && int'(ret_exp[ret_index][71:52]) == cycle) begin
      expected = ret_exp[ret_index];
      ret_index++;
    end else begin
      expected = '0;
    end
    valid = expected[31];
    last  = expected[30];
    beat7 = int'(expected[51:32]);

    if (trace && (ret_valid !== 1'b0 || ret_last !== 1'b0 || valid || last)) begin
      $display("TRACE %0d valid %b last %b box %0d-%0d %0d+%0d overflow %b fired %02h",
               cycle, ret_valid, ret_last, ret_eta_lo, ret_eta_hi, ret_phi_lo, ret_phi_len,
               ret_overflow, ret_fired);
    end

    if (ret_valid !== valid || ret_last !== last) begin
      if (valid || last) begin
        fail($sformatf("crossing of beat 7 at %0d: ret_valid %b ret_last %b, expected %b %b",
                       beat7, ret_valid, ret_last, valid, last));
      end else begin
        fail($sformatf("no return expected: ret_valid %b ret_last %b", ret_valid, ret_last));
      end
      return;
    end

    if (valid) begin
      boxes_seen++;
      if (ret_eta_lo !== expected[17:14] || ret_eta_hi !== expected[13:10]
          || ret_phi_lo !== expected[9:5] || ret_phi_len !== expected[4:0]) begin
        fail($sformatf("crossing of beat 7 at %0d: box eta %0d-%0d phi %0d+%0d, expected %0d-%0d %0d+%0d",
                       beat7, ret_eta_lo, ret_eta_hi, ret_phi_lo, ret_phi_len,
                       expected[17:14], expected[13:10], expected[9:5], expected[4:0]));
      end
    end

    if (last) begin
      lasts_seen++;
      latency_seen = cycle - beat7;
      if (cycle - beat7 != LATENCY) begin
        fail($sformatf("case gives ret_last %0d edges after beat 7, the latency is %0d",
                       cycle - beat7, LATENCY));
      end
      if (ret_overflow !== expected[29] || ret_fired !== expected[25:18]) begin
        fail($sformatf("crossing of beat 7 at %0d: overflow %b fired %02h, expected %b %02h",
                       beat7, ret_overflow, ret_fired, expected[29], expected[25:18]));
      end
      overflows_seen += int'(expected[29]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  task automatic simulate(input string name);
    load(name);
    run_errors     = 0;
    stim_index     = 0;
    ret_index      = 0;
    free_index     = 0;
    boxes_seen     = 0;
    lasts_seen     = 0;
    overflows_seen = 0;
    latency_seen   = 0;
    if (total_cycles == 0 || stim_count == 0) begin
      fail("the run's vectors are missing");
      return;
    end

    for (cycle = 0; cycle < total_cycles; cycle++) begin
      drive();
      check();
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    if (ret_index < ret_count) begin
      fail($sformatf("%0d expected beats left at the end", ret_count - ret_index));
    end
    $display("RUN %-8s LANES %0d cycles %5d returns %4d boxes %5d overflows %3d latency %0d mismatches %0d",
             name, LANES, total_cycles, lasts_seen, boxes_seen, overflows_seen, latency_seen,
             run_errors);
  endtask

  initial begin
    folder    = "tests/cases/tile";
    void'($value$plusargs("cases=%s", folder));
    trace     = $test$plusargs("trace");
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));

    clk       = 1'b0;
    rst_n     = 1'b0;
    tile_id   = '0;
    bc_valid  = 1'b0;
    bc_beat   = '0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    for (int k = 0; k < 4; k++) begin
      bc_obj[k] = '0;
    end

    errors = 0;
    list_runs();
    if (run_count == 0) begin
      fail("no runs listed");
    end
    for (int r = 0; r < run_count; r++) begin
      simulate(runs[r]);
    end

    if (errors > MAX_ERRORS) begin
      $display("%0d mismatches in all, the first %0d shown", errors, MAX_ERRORS);
    end
    // The run ends when no event is left, so that BENCH PASS stays the last
    // line. The simulator adds its own lines after a fatal stop.
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
