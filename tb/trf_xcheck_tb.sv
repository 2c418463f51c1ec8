// ===========================================================================
// trf_xcheck_tb.sv : unknown control outputs of trf_top after reset
// ===========================================================================

`timescale 1ns/1ps

module trf_xcheck_tb;

  localparam real PERIOD_NS         = 0.709;
  localparam int  CYCLES            = 480;
  localparam int  RESET_CYCLES      = 12;
  localparam int  AXIL_RESET_CYCLES = 16;
  localparam int  WRITE_AT          = 40;
  localparam int  CROSSING_AT       = 60;
  localparam int  READ_AT           = 120;
  localparam int  ACCEPT_AT         = 220;
  localparam int  OUTPUTS           = 10;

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

  logic [48:0]  scan_in;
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
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  int cycle;
  int unknowns;
  int check_from;
  int beats_taken;
  int fires_seen;
  int writes_done;
  int reads_done;
  int responses_done;
  bit write_open;
  bit read_open;

  // Control outputs
  string output_name [OUTPUTS] = '{"fire_valid", "rdo_valid", "rdo_last", "axil_awready",
                                   "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready",
                                   "axil_rvalid", "axil_rresp"};
  bit    output_wide   [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 1};
  int    unknown_count [OUTPUTS];
  int    unknown_first [OUTPUTS];

  task automatic check_outputs;
    logic [1:0] value [OUTPUTS];

    value = '{{1'b0, fire_valid}, {1'b0, rdo_valid}, {1'b0, rdo_last}, {1'b0, axil_awready},
              {1'b0, axil_wready}, {1'b0, axil_bvalid}, axil_bresp, {1'b0, axil_arready},
              {1'b0, axil_rvalid}, axil_rresp};
    for (int k = 0; k < OUTPUTS; k++) begin
      if ($isunknown(value[k])) begin
        if (unknown_count[k] == 0) begin
          unknown_first[k] = cycle;
          $display("XCHECK cycle %0d: %s is %s", cycle, output_name[k],
                   output_wide[k] ? $sformatf("%b", value[k]) : $sformatf("%b", value[k][0]));
        end
        unknown_count[k]++;
        unknowns++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Inputs of one cycle
  // -------------------------------------------------------------------------

  // Data inputs carry random known values whenever their valid is low
  task automatic drive;
    int offset;

    rst_n     = cycle >= RESET_CYCLES;
    rdo_ready = $urandom_range(0, 3) != 0;
    l1a_valid = cycle == ACCEPT_AT;
    l1a_bcid  = cycle == ACCEPT_AT ? 12'd100 : 12'($urandom);
    scan_in   = {17'($urandom), 32'($urandom)};

    offset = cycle - CROSSING_AT;
    for (int s = 0; s < 4; s++) begin
      cand_valid[s] = offset >= 0 && offset <= s;
      cand_last[s]  = offset == s;
      cand_bcid[s]  = cand_valid[s] ? 12'd100 : 12'($urandom);
      cand_obj0[s]  = 25'($urandom);
      cand_obj1[s]  = 25'($urandom);
    end

    // The register interface changes only ahead of an axil_clk edge
    if (cycle % 2 == 0) begin
      axil_rst_n  = cycle >= AXIL_RESET_CYCLES;
      axil_bready = $urandom_range(0, 1);
      axil_rready = $urandom_range(0, 1);

      if (cycle == WRITE_AT) begin
        write_open = 1'b1;
      end
      if (cycle == READ_AT) begin
        read_open = 1'b1;
      end

      // One window word written, then STATUS read
      axil_awvalid = write_open;
      axil_wvalid  = write_open;
      axil_awaddr  = write_open ? 12'h100 : 12'($urandom);
      axil_wdata   = write_open ? 32'h0000_0001 : $urandom;
      axil_wstrb   = write_open ? 4'hF : 4'($urandom);
      axil_arvalid = read_open;
      axil_araddr  = read_open ? 12'h004 : 12'($urandom);

      // Handshakes at the coming edge
      if (axil_awvalid && axil_awready === 1'b1) begin
        write_open = 1'b0;
        writes_done++;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        read_open = 1'b0;
        reads_done++;
      end
      if (axil_bvalid === 1'b1 && axil_bready) begin
        responses_done++;
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        responses_done++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    unknowns       = 0;
    beats_taken    = 0;
    fires_seen     = 0;
    writes_done    = 0;
    reads_done     = 0;
    responses_done = 0;
    write_open     = 1'b0;
    read_open      = 1'b0;
    axil_awvalid   = 1'b0;
    axil_arvalid   = 1'b0;
    clk            = 1'b0;
    axil_clk       = 1'b0;
    for (int k = 0; k < OUTPUTS; k++) begin
      unknown_count[k] = 0;
      unknown_first[k] = 0;
    end

    // Judged from the first cycle in which both resets are released
    check_from = RESET_CYCLES > AXIL_RESET_CYCLES ? RESET_CYCLES : AXIL_RESET_CYCLES;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      if (cycle >= check_from) begin
        check_outputs();
      end
      if (fire_valid === 1'b1) begin
        fires_seen++;
      end
      if (rdo_valid === 1'b1 && rdo_ready) begin
        beats_taken++;
      end

      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      axil_clk = cycle % 2 == 0;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end

    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_count[k] != 0) begin
        $display("XCHECK %s unknown in %0d cycles, the first %0d", output_name[k],
                 unknown_count[k], unknown_first[k]);
      end
    end
    $display("XCHECK %0d cycles checked: %0d fire_valid, %0d rdo_ beats taken, %0d writes, %0d reads, %0d responses",
             CYCLES - check_from, fires_seen, beats_taken, writes_done, reads_done, responses_done);
    if (fires_seen != 1 || beats_taken != 5 || writes_done != 1 || reads_done != 1 || responses_done != 2) begin
      unknowns++;
      $display("XCHECK traffic incomplete: expected 1 fire_valid, 5 beats, 1 write, 1 read and 2 responses");
    end
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("unknown control output or missing event after reset");
      $display("XCHECK FAIL: %0d unknown control outputs or missing events", unknowns);
    end
    $finish(0);
  end

endmodule
