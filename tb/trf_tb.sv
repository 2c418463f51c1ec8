// ===========================================================================
// trf_tb.sv : self-checking top-level testbench of trf_top
// ===========================================================================

`timescale 1ns/1ps

module trf_tb;

  import trf_merge_pkg::*;

  localparam int STIM_DEPTH = 16384;
  localparam int AXI_DEPTH  = 2048;
  localparam int FIRE_DEPTH = 1024;
  localparam int RDO_DEPTH  = 8192;
  localparam int MAX_ERRORS = 20;

  // -------------------------------------------------------------------------
  // Ports of the design
  // -------------------------------------------------------------------------

  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;

  logic [3:0]   cand_valid;
  logic [3:0]   cand_last;
  logic [11:0]  cand_bcid [4];
  logic [24:0]  cand_obj0 [4];
  logic [24:0]  cand_obj1 [4];

  logic         l1a_valid;
  logic [11:0]  l1a_bcid;
  logic         fire_valid;
  logic [11:0]  fire_bcid;
  logic [7:0]   fire_bits;
  logic         rdo_valid;
  logic         rdo_ready;
  logic [127:0] rdo_data;
  logic         rdo_last;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic [48:0]  scan_out;

  trf_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cand_jet_valid   (cand_valid[0]),
    .cand_jet_last    (cand_last[0]),
    .cand_jet_bcid    (cand_bcid[0]),
    .cand_jet_obj0    (cand_obj0[0]),
    .cand_jet_obj1    (cand_obj1[0]),
    .cand_egm_valid   (cand_valid[1]),
    .cand_egm_last    (cand_last[1]),
    .cand_egm_bcid    (cand_bcid[1]),
    .cand_egm_obj0    (cand_obj0[1]),
    .cand_egm_obj1    (cand_obj1[1]),
    .cand_tau_valid   (cand_valid[2]),
    .cand_tau_last    (cand_last[2]),
    .cand_tau_bcid    (cand_bcid[2]),
    .cand_tau_obj0    (cand_obj0[2]),
    .cand_tau_obj1    (cand_obj1[2]),
    .cand_muo_valid   (cand_valid[3]),
    .cand_muo_last    (cand_last[3]),
    .cand_muo_bcid    (cand_bcid[3]),
    .cand_muo_obj0    (cand_obj0[3]),
    .cand_muo_obj1    (cand_obj1[3]),
    .l1a_valid        (l1a_valid),
    .l1a_bcid         (l1a_bcid),
    .fire_valid       (fire_valid),
    .fire_bcid        (fire_bcid),
    .fire_bits        (fire_bits),
    .rdo_valid        (rdo_valid),
    .rdo_ready        (rdo_ready),
    .rdo_data         (rdo_data),
    .rdo_last         (rdo_last),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .scan_en          (1'b0),
    .scan_in          (49'd0),
    .scan_out         (scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors of the run
  // -------------------------------------------------------------------------

  logic [319:0] stim      [STIM_DEPTH];
  logic [79:0]  writes    [AXI_DEPTH];
  logic [43:0]  reads     [AXI_DEPTH];
  logic [51:0]  fire_exp  [FIRE_DEPTH];
  logic [171:0] rdo_exp   [RDO_DEPTH];
  logic [31:0]  aw_exp    [AXI_DEPTH];
  logic [31:0]  ar_exp    [AXI_DEPTH];
  logic [35:0]  b_exp     [AXI_DEPTH];
  logic [67:0]  r_exp     [AXI_DEPTH];
  logic [31:0]  meta      [32];

  string test;
  string folder;
  bit    trace;
  real   period_ns;

  int total_cycles;
  int stim_count;
  int write_count;
  int read_count;
  int fire_count;
  int rdo_count;
  int aw_count;
  int ar_count;
  int b_count;
  int r_count;
  int check_from;
  int flags;
  int lanes;
  int axil_reset_delay;

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  int cycle;
  int errors;
  int stim_index;
  int stim_left;
  logic [319:0] vector;

  int fire_index;
  int rdo_index;
  int aw_index;
  int ar_index;
  int b_index;
  int r_index;
  int write_index;
  int read_index;

  logic         rdo_waiting;
  logic [127:0] rdo_held_data;
  logic         rdo_held_last;
  int           rdo_position;
  int           core_reset_age;
  int           axil_reset_low;
  int           packet_tag;
  int           packet_errors;
  logic [11:0]  packet_bcid;
  int           lanes_shown;

  // Figures
  int  last_beat   [4096];
  int  fire_at     [4096];
  int  written_by  [4096];
  int  first_fire;
  int  final_fire;
  int  fires_seen;
  int  crossings_driven;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("MISMATCH run %s cycle %0d: %s", test, cycle, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Load
  // -------------------------------------------------------------------------

  task automatic load;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    trace     = $test$plusargs("trace");
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    folder = {"tests/cases/", test};

    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/reads.hex"}, reads);
    $readmemh({folder, "/fire.hex"}, fire_exp);
    $readmemh({folder, "/rdo.hex"}, rdo_exp);
    $readmemh({folder, "/aw.hex"}, aw_exp);
    $readmemh({folder, "/ar.hex"}, ar_exp);
    $readmemh({folder, "/b.hex"}, b_exp);
    $readmemh({folder, "/r.hex"}, r_exp);

    total_cycles     = meta[0];
    stim_count       = meta[1];
    write_count      = meta[2];
    read_count       = meta[3];
    fire_count       = meta[4];
    rdo_count        = meta[5];
    aw_count         = meta[6];
    ar_count         = meta[7];
    b_count          = meta[8];
    r_count          = meta[9];
    check_from       = meta[10];
    flags            = meta[11];
    lanes            = meta[12];
    axil_reset_delay = meta[13];
  endtask

  // -------------------------------------------------------------------------
  // Inputs of one cycle
  // -------------------------------------------------------------------------

  task automatic drive;
    if (stim_left == 0) begin
      vector    = stim[stim_index];
      stim_left = int'(vector[319:304]);
      stim_index++;
    end
    stim_left--;

    rst_n     = vector[303];
    rdo_ready = vector[301];
    l1a_valid = vector[298];
    l1a_bcid  = vector[297:286];
    for (int s = 0; s < 4; s++) begin
      cand_valid[s] = vector[64 * s + 63];
      cand_last[s]  = vector[64 * s + 62];
      cand_bcid[s]  = vector[64 * s + 50 +: 12];
      cand_obj0[s]  = vector[64 * s + 25 +: 25];
      cand_obj1[s]  = vector[64 * s +: 25];
      if (vector[64 * s + 63]) begin
        if (last_beat[vector[64 * s + 50 +: 12]] < 0) begin
          crossings_driven++;
        end
        last_beat[vector[64 * s + 50 +: 12]] = cycle;
      end
    end

    // The register interface changes only ahead of an axil_clk edge
    if (cycle % 2 == 0) begin
      axil_rst_n  = vector[302];
      axil_bready = vector[300];
      axil_rready = vector[299];

      if (write_index < write_count && int'(writes[write_index][79:48]) <= cycle) begin
        axil_awvalid = 1'b1;
        axil_wvalid  = 1'b1;
        axil_wstrb   = writes[write_index][47:44];
        axil_awaddr  = writes[write_index][43:32];
        axil_wdata   = writes[write_index][31:0];
      end else begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
      end

      if (read_index < read_count && int'(reads[read_index][43:12]) <= cycle) begin
        axil_arvalid = 1'b1;
        axil_araddr  = reads[read_index][11:0];
      end else begin
        axil_arvalid = 1'b0;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Outputs of one cycle
  // -------------------------------------------------------------------------

  task automatic check_fire;
    logic [51:0] expected;
    if (fire_valid === 1'b0) begin
      return;
    end
    if (fire_valid !== 1'b1) begin
      fail("fire_valid is unknown");
      return;
    end
    if (trace) begin
      $display("TRACE %0d fire %0d %02h", cycle, fire_bcid, fire_bits);
    end
    fires_seen++;
    if (fires_seen == 1) begin
      first_fire = cycle;
    end
    final_fire = cycle;
    fire_at[fire_bcid] = cycle;
    if (fire_index >= fire_count) begin
      fail($sformatf("fire_ record not expected: bcid %0d bits %02h", fire_bcid, fire_bits));
      return;
    end
    expected = fire_exp[fire_index];
    fire_index++;
    if (int'(expected[51:20]) != cycle || expected[19:8] !== fire_bcid || expected[7:0] !== fire_bits) begin
      fail($sformatf("fire_ expected cycle %0d bcid %0d bits %02h, got bcid %0d bits %02h",
                     expected[51:20], expected[19:8], expected[7:0], fire_bcid, fire_bits));
    end
  endtask

  task automatic check_readout;
    logic [171:0] expected;
    logic         taken;

    // Beat held from the previous cycle must stay until taken
    if (rdo_waiting && core_reset_age > 8) begin
      if (rdo_valid !== 1'b1 || rdo_data !== rdo_held_data || rdo_last !== rdo_held_last) begin
        fail("rdo_ beat changed or withdrawn before it was taken");
      end
    end

    // Header presentation for the latency figure
    if (rdo_valid === 1'b1 && !rdo_waiting && rdo_position == 0) begin
      if (rdo_data[13:12] == 2'd0 && written_by[rdo_data[11:0]] > cycle - 2) begin
        written_by[rdo_data[11:0]] = cycle - 2;
      end
    end

    taken = rdo_valid === 1'b1 && rdo_ready;
    rdo_waiting   = rdo_valid === 1'b1 && !rdo_ready;
    rdo_held_data = rdo_data;
    rdo_held_last = rdo_last;
    if (rdo_valid !== 1'b0 && rdo_valid !== 1'b1) begin
      fail("rdo_valid is unknown");
    end
    if (!taken) begin
      return;
    end

    if (trace) begin
      $display("TRACE %0d rdo %0b %032h", cycle, rdo_last, rdo_data);
    end
    rdo_position = rdo_last ? 0 : rdo_position + 1;
    if (rdo_index >= rdo_count) begin
      fail($sformatf("rdo_ beat not expected: last %0b data %032h", rdo_last, rdo_data));
      return;
    end
    expected = rdo_exp[rdo_index];
    rdo_index++;
    if (expected[168:161] != 0) begin
      packet_tag    = int'(expected[168:161]);
      packet_errors = errors;
      packet_bcid   = expected[11:0];
    end
    if (int'(expected[160:129]) != cycle || expected[128] !== rdo_last || expected[127:0] !== rdo_data) begin
      fail($sformatf("rdo_ beat expected at cycle %0d last %0b data %032h, got last %0b data %032h",
                     expected[160:129], expected[128], expected[127:0], rdo_last, rdo_data));
    end
    if (rdo_last && packet_tag != 0) begin
      if (errors == packet_errors) begin
        lanes_shown++;
        $display("LANE tile %0d lane %0d: merged box of back-to-back pairs read out for bcid %0d",
                 (packet_tag - 1) / 2, (packet_tag - 1) % 2, packet_bcid);
      end
      packet_tag = 0;
    end
  endtask

  task automatic check_axil;
    logic aw_taken;
    logic w_taken;
    logic ar_taken;

    // No ready or response while the slave is held in reset
    if (axil_reset_low > axil_reset_delay + 1) begin
      if (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1
          || axil_bvalid === 1'b1 || axil_rvalid === 1'b1) begin
        fail("AXI4-Lite ready or valid given in reset");
      end
    end

    aw_taken = axil_awvalid && axil_awready === 1'b1;
    w_taken  = axil_wvalid && axil_wready === 1'b1;
    ar_taken = axil_arvalid && axil_arready === 1'b1;
    if (aw_taken != w_taken) begin
      fail("write address and data not taken in one cycle");
    end
    if (aw_taken) begin
      if (aw_index >= aw_count || int'(aw_exp[aw_index]) != cycle) begin
        fail($sformatf("write %0d to %03h taken, expected at cycle %0d", write_index,
                       axil_awaddr, aw_index < aw_count ? int'(aw_exp[aw_index]) : -1));
      end
      aw_index++;
      write_index++;
    end
    if (ar_taken) begin
      if (ar_index >= ar_count || int'(ar_exp[ar_index]) != cycle) begin
        fail($sformatf("read %0d of %03h taken, expected at cycle %0d", read_index,
                       axil_araddr, ar_index < ar_count ? int'(ar_exp[ar_index]) : -1));
      end
      ar_index++;
      read_index++;
    end

    if (trace && (aw_taken || ar_taken)) begin
      $display("TRACE %0d %s %03h", cycle, aw_taken ? "aw" : "ar", aw_taken ? axil_awaddr : axil_araddr);
    end
    if (trace && axil_bvalid === 1'b1 && axil_bready) begin
      $display("TRACE %0d b %0d", cycle, axil_bresp);
    end
    if (trace && axil_rvalid === 1'b1 && axil_rready) begin
      $display("TRACE %0d r %0d %08h", cycle, axil_rresp, axil_rdata);
    end
    if (axil_bvalid === 1'b1 && axil_bready) begin
      if (b_index >= b_count) begin
        fail($sformatf("write response %0d not expected", axil_bresp));
      end else if (int'(b_exp[b_index][33:2]) != cycle || b_exp[b_index][1:0] !== axil_bresp) begin
        fail($sformatf("write response expected at cycle %0d resp %0d, got resp %0d",
                       b_exp[b_index][33:2], b_exp[b_index][1:0], axil_bresp));
      end
      b_index++;
    end
    if (axil_rvalid === 1'b1 && axil_rready) begin
      if (r_index >= r_count) begin
        fail($sformatf("read response %0d data %08h not expected", axil_rresp, axil_rdata));
      end else if (int'(r_exp[r_index][65:34]) != cycle || r_exp[r_index][33:32] !== axil_rresp
                   || r_exp[r_index][31:0] !== axil_rdata) begin
        fail($sformatf("read response expected at cycle %0d resp %0d data %08h, got resp %0d data %08h",
                       r_exp[r_index][65:34], r_exp[r_index][33:32], r_exp[r_index][31:0],
                       axil_rresp, axil_rdata));
      end
      r_index++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Figures and summary
  // -------------------------------------------------------------------------

  task automatic report;
    int worst;
    int unconfirmed;
    int latency;
    int missing;
    string more;

    if (fire_index != fire_count) fail($sformatf("%0d of %0d fire_ records seen", fire_index, fire_count));
    if (rdo_index != rdo_count)   fail($sformatf("%0d of %0d rdo_ beats seen", rdo_index, rdo_count));
    if (aw_index != aw_count)     fail($sformatf("%0d of %0d writes taken", aw_index, aw_count));
    if (ar_index != ar_count)     fail($sformatf("%0d of %0d reads taken", ar_index, ar_count));
    if (b_index != b_count)       fail($sformatf("%0d of %0d write responses seen", b_index, b_count));
    if (r_index != r_count)       fail($sformatf("%0d of %0d read responses seen", r_index, r_count));
    $display("CHECKED run %s: %0d fire_ records, %0d rdo_ beats, %0d write and %0d read responses",
             test, fire_index, rdo_index, b_index, r_index);

    // Every lane's merged box read out at the ports
    if (flags[2]) begin
      $display("LANES shown: %0d of %0d", lanes_shown, 16 * lanes);
      if (lanes_shown != 16 * lanes) begin
        fail($sformatf("%0d of %0d lanes showed their merged box", lanes_shown, 16 * lanes));
      end
    end

    // Cycle and entry of each back-to-back merge, where the lane monitor is bound
    if (monitor_bound) begin
      missing = 0;
      for (int k = 0; k < 16 * lanes; k++) begin
        more = "";
        if (merge_count[k] == 0) begin
          more = "none";
          missing++;
        end else if (merge_count[k] > MAX_SHOWN) begin
          more = $sformatf(" and %0d more", merge_count[k] - MAX_SHOWN);
        end
        $display("MERGES tile %0d lane %0d: %0d back to back: %s%s", k / lanes, k % lanes,
                 merge_count[k], merge_text[k], more);
      end
      if (flags[3] && missing != 0) begin
        fail($sformatf("%0d of %0d lanes merged no box back to back", missing, 16 * lanes));
      end
    end

    if (flags[0]) begin
      if (fires_seen != crossings_driven || fires_seen < 2) begin
        fail($sformatf("%0d crossings driven, %0d fire_ records", crossings_driven, fires_seen));
      end else if ((final_fire - first_fire) % (fires_seen - 1) == 0) begin
        $display("FIGURE crossing_cycles %0d", (final_fire - first_fire) / (fires_seen - 1));
      end else begin
        $display("FIGURE crossing_cycles %0.2f", real'(final_fire - first_fire) / real'(fires_seen - 1));
      end
    end

    if (flags[1]) begin
      worst = 0;
      unconfirmed = 0;
      for (int b = 0; b < 4096; b++) begin
        if (fire_at[b] < 0 || last_beat[b] < 0) continue;
        latency = fire_at[b] - last_beat[b];
        if (written_by[b] == 32'h7FFFFFFF) begin
          unconfirmed++;
        end else if (written_by[b] - last_beat[b] > latency) begin
          latency = written_by[b] - last_beat[b];
        end
        if (latency > worst) worst = latency;
      end
      if (unconfirmed != 0) begin
        fail($sformatf("%0d crossings without a bitmap confirmed by an accept", unconfirmed));
      end
      $display("FIGURE latency_cycles %0d", worst);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    // Every bench variable is set here, because gate-level runs fill uninitialised ones at random
    errors           = 0;
    stim_index       = 0;
    stim_left        = 0;
    vector           = '0;
    fire_index       = 0;
    rdo_index        = 0;
    aw_index         = 0;
    ar_index         = 0;
    b_index          = 0;
    r_index          = 0;
    write_index      = 0;
    read_index       = 0;
    rdo_waiting      = 1'b0;
    rdo_held_data    = '0;
    rdo_held_last    = 1'b0;
    rdo_position     = 0;
    packet_tag       = 0;
    packet_errors    = 0;
    packet_bcid      = '0;
    lanes_shown      = 0;
    first_fire       = 0;
    final_fire       = 0;
    fires_seen       = 0;
    crossings_driven = 0;
    cycle            = 0;
    for (int k = 0; k < 32; k++) begin
      meta[k] = '0;
    end
    load();
    if (total_cycles <= 0 || stim_count <= 0) begin
      fail($sformatf("no vectors in %s", folder));
    end
    for (int b = 0; b < 4096; b++) begin
      last_beat[b]  = -1;
      fire_at[b]    = -1;
      written_by[b] = 32'h7FFFFFFF;
    end
    clk            = 1'b0;
    axil_clk       = 1'b0;
    axil_awvalid   = 1'b0;
    axil_wvalid    = 1'b0;
    axil_arvalid   = 1'b0;
    axil_awaddr    = '0;
    axil_wdata     = '0;
    axil_wstrb     = '0;
    axil_araddr    = '0;
    core_reset_age = 0;
    axil_reset_low = 0;

    for (cycle = 0; cycle < total_cycles; cycle++) begin
      drive();
      if (cycle >= check_from) begin
        check_fire();
        check_readout();
      end
      // The slave's outputs are judged once its own reset has acted
      if (cycle % 2 == 0 && cycle >= check_from && cycle >= 2 * axil_reset_delay + 4) begin
        check_axil();
      end
      core_reset_age = rst_n ? core_reset_age + 1 : 0;
      if (cycle % 2 == 0) begin
        axil_reset_low = axil_rst_n ? 0 : axil_reset_low + 1;
      end

      #(period_ns / 2.0);
      clk      = 1'b1;
      axil_clk = cycle % 2 == 0;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end

    report();
    if (errors > MAX_ERRORS) begin
      $display("%0d mismatches in all, the first %0d shown", errors, MAX_ERRORS);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #1;
    #((total_cycles + 2000) * period_ns);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
