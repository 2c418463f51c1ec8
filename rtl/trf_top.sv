// ===========================================================================
// trf_top.sv : region former top level with sixteen tiles
// ===========================================================================

module trf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_jet_valid,
  input  logic         cand_jet_last,
  input  logic [11:0]  cand_jet_bcid,
  input  logic [24:0]  cand_jet_obj0,
  input  logic [24:0]  cand_jet_obj1,
  input  logic         cand_egm_valid,
  input  logic         cand_egm_last,
  input  logic [11:0]  cand_egm_bcid,
  input  logic [24:0]  cand_egm_obj0,
  input  logic [24:0]  cand_egm_obj1,
  input  logic         cand_tau_valid,
  input  logic         cand_tau_last,
  input  logic [11:0]  cand_tau_bcid,
  input  logic [24:0]  cand_tau_obj0,
  input  logic [24:0]  cand_tau_obj1,
  input  logic         cand_muo_valid,
  input  logic         cand_muo_last,
  input  logic [11:0]  cand_muo_bcid,
  input  logic [24:0]  cand_muo_obj0,
  input  logic [24:0]  cand_muo_obj1,
  input  logic         l1a_valid,
  input  logic [11:0]  l1a_bcid,
  output logic         fire_valid,
  output logic [11:0]  fire_bcid,
  output logic [7:0]   fire_bits,
  output logic         rdo_valid,
  input  logic         rdo_ready,
  output logic [127:0] rdo_data,
  output logic         rdo_last,
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [48:0]  scan_out
);

  // Lanes of every tile: the tile's own default, since the tile is hardened
  localparam int TILE_LANES = 2;
  localparam int BC_WIDTH  = 3 + 4 * 25;
  localparam int CFG_WIDTH = 6 + 32;
  localparam int RET_WIDTH = 4 + 4 + 5 + 5 + 1 + 8;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // North copies: input, sorters, broadcast, union, registers, tiles, one
  // for each window of the register file and one for its counters. South
  // copies: ring, readout.
  logic        core_early_rst_n;
  logic        core_output_rst_n;
  logic        south_port_rst_n;
  logic [1:0]  south_rst_n;
  logic        north_port_rst_n;
  logic [14:0] north_rst_n;
  logic        axil_early_rst_n;
  logic        axil_slave_rst_n;

  trf_reset #(
    .NORTH_COPIES (15),
    .SOUTH_COPIES (2)
  ) u_reset (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .core_early_rst_n  (core_early_rst_n),
    .core_output_rst_n (core_output_rst_n),
    .south_port_rst_n  (south_port_rst_n),
    .south_rst_n       (south_rst_n),
    .north_port_rst_n  (north_port_rst_n),
    .north_rst_n       (north_rst_n),
    .axil_early_rst_n  (axil_early_rst_n),
    .axil_slave_rst_n  (axil_slave_rst_n)
  );

  // ===========================================================================
  // Input and sorting
  // ===========================================================================

  logic [3:0]       sort_valid;
  logic [3:0][24:0] sort_obj0;
  logic [3:0][24:0] sort_obj1;
  logic             sort_close;
  logic [11:0]      crossing_bcid;
  logic             crossing_open;
  logic [2:0]       dropped_beats;
  logic             synced;

  trf_input u_input (
    .clk           (clk),
    .port_rst_n    (north_port_rst_n),
    .rst_n         (north_rst_n[0]),
    .scan_en       (scan_en),
    .cand_valid    ({cand_muo_valid, cand_tau_valid, cand_egm_valid, cand_jet_valid}),
    .cand_last     ({cand_muo_last, cand_tau_last, cand_egm_last, cand_jet_last}),
    .cand_bcid     ({cand_muo_bcid, cand_tau_bcid, cand_egm_bcid, cand_jet_bcid}),
    .cand_obj0     ({cand_muo_obj0, cand_tau_obj0, cand_egm_obj0, cand_jet_obj0}),
    .cand_obj1     ({cand_muo_obj1, cand_tau_obj1, cand_egm_obj1, cand_jet_obj1}),
    .sort_valid    (sort_valid),
    .sort_obj0     (sort_obj0),
    .sort_obj1     (sort_obj1),
    .sort_close    (sort_close),
    .crossing_bcid (crossing_bcid),
    .crossing_open (crossing_open),
    .dropped_beats (dropped_beats),
    .synced        (synced)
  );

  logic [9:0][24:0] jets;
  logic [7:0][24:0] egammas;
  logic [7:0][24:0] taus;
  logic [5:0][24:0] muons;
  logic             bc_start;
  logic             sort_clear;

  trf_sorter #(
    .K (10)
  ) u_sorter_jet (
    .clk       (clk),
    .rst_n     (north_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (sort_valid[0]),
    .in_obj0   (sort_obj0[0]),
    .in_obj1   (sort_obj1[0]),
    .clear     (sort_clear),
    .list      (jets)
  );

  trf_sorter #(
    .K (8)
  ) u_sorter_egm (
    .clk       (clk),
    .rst_n     (north_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (sort_valid[1]),
    .in_obj0   (sort_obj0[1]),
    .in_obj1   (sort_obj1[1]),
    .clear     (sort_clear),
    .list      (egammas)
  );

  trf_sorter #(
    .K (8)
  ) u_sorter_tau (
    .clk       (clk),
    .rst_n     (north_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (sort_valid[2]),
    .in_obj0   (sort_obj0[2]),
    .in_obj1   (sort_obj1[2]),
    .clear     (sort_clear),
    .list      (taus)
  );

  trf_sorter #(
    .K (6)
  ) u_sorter_muo (
    .clk       (clk),
    .rst_n     (north_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (sort_valid[3]),
    .in_obj0   (sort_obj0[3]),
    .in_obj1   (sort_obj1[3]),
    .clear     (sort_clear),
    .list      (muons)
  );

  // ===========================================================================
  // Broadcast root
  // ===========================================================================

  logic             bc_root_valid;
  logic [2:0]       bc_root_beat;
  logic [3:0][24:0] bc_root_obj;

  trf_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (north_rst_n[2]),
    .scan_en    (scan_en),
    .close      (sort_close),
    .jets       (jets),
    .egammas    (egammas),
    .taus       (taus),
    .muons      (muons),
    .bc_valid   (bc_root_valid),
    .bc_beat    (bc_root_beat),
    .bc_obj     (bc_root_obj),
    .sort_clear (sort_clear),
    .start      (bc_start)
  );

  // ===========================================================================
  // Spine, tile side
  // ===========================================================================

  // Group g feeds tile rows 2g and 2g + 1. The chain has a stage beside
  // rows 2-3, 4-5 and 6-7; the nearer groups get delay stages so that every
  // tile sees each beat three stages after the root.
  logic [3:0]                 bc_valid;
  logic [3:0][2:0]            bc_beat;
  logic [3:0][3:0][24:0]      bc_obj;
  logic [3:0]                 cfg_we;
  logic [3:0][5:0]            cfg_addr;
  logic [3:0][31:0]           cfg_wdata;
  logic [3:0]                 tile_rst_n;

  logic [3:0]                 bc_chain_valid;
  logic [3:0][BC_WIDTH-1:0]   bc_chain_data;
  logic [3:0][1:0]            cfg_chain_control;
  logic [3:0][CFG_WIDTH-1:0]  cfg_chain_data;

  logic                       cfg_root_we;
  logic [5:0]                 cfg_root_addr;
  logic [31:0]                cfg_root_wdata;

  assign bc_chain_valid[0]    = bc_root_valid;
  assign bc_chain_data[0]     = {bc_root_beat, bc_root_obj};
  assign cfg_chain_control[0] = {north_rst_n[5], cfg_root_we};
  assign cfg_chain_data[0]    = {cfg_root_addr, cfg_root_wdata};

  for (genvar g = 1; g < 4; g++) begin : g_chain
    trf_spine_stage #(
      .WIDTH   (BC_WIDTH),
      .CONTROL (1)
    ) u_bc_stage (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (bc_chain_valid[g-1]),
      .control_in  (bc_chain_valid[g-1]),
      .data_in     (bc_chain_data[g-1]),
      .control_out (bc_chain_valid[g]),
      .data_out    (bc_chain_data[g])
    );

    trf_spine_stage #(
      .WIDTH   (CFG_WIDTH),
      .CONTROL (2)
    ) u_cfg_stage (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (cfg_chain_control[g-1][0]),
      .control_in  (cfg_chain_control[g-1]),
      .data_in     (cfg_chain_data[g-1]),
      .control_out (cfg_chain_control[g]),
      .data_out    (cfg_chain_data[g])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_rows
    logic [3-g:0]                bc_delay_valid;
    logic [3-g:0][BC_WIDTH-1:0]  bc_delay_data;
    logic [3-g:0][1:0]           cfg_delay_control;
    logic [3-g:0][CFG_WIDTH-1:0] cfg_delay_data;

    assign bc_delay_valid[0]    = bc_chain_valid[g];
    assign bc_delay_data[0]     = bc_chain_data[g];
    assign cfg_delay_control[0] = cfg_chain_control[g];
    assign cfg_delay_data[0]    = cfg_chain_data[g];

    for (genvar j = 1; j <= 3 - g; j++) begin : g_delay
      trf_spine_stage #(
        .WIDTH   (BC_WIDTH),
        .CONTROL (1)
      ) u_bc_stage (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (bc_delay_valid[j-1]),
        .control_in  (bc_delay_valid[j-1]),
        .data_in     (bc_delay_data[j-1]),
        .control_out (bc_delay_valid[j]),
        .data_out    (bc_delay_data[j])
      );

      trf_spine_stage #(
        .WIDTH   (CFG_WIDTH),
        .CONTROL (2)
      ) u_cfg_stage (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (cfg_delay_control[j-1][0]),
        .control_in  (cfg_delay_control[j-1]),
        .data_in     (cfg_delay_data[j-1]),
        .control_out (cfg_delay_control[j]),
        .data_out    (cfg_delay_data[j])
      );
    end

    assign bc_valid[g]                 = bc_delay_valid[3-g];
    assign {bc_beat[g], bc_obj[g]}     = bc_delay_data[3-g];
    assign {tile_rst_n[g], cfg_we[g]}  = cfg_delay_control[3-g];
    assign {cfg_addr[g], cfg_wdata[g]} = cfg_delay_data[3-g];
  end

  // ===========================================================================
  // Tiles
  // ===========================================================================

  logic [15:0]      tile_valid;
  logic [15:0][3:0] tile_eta_lo;
  logic [15:0][3:0] tile_eta_hi;
  logic [15:0][4:0] tile_phi_lo;
  logic [15:0][4:0] tile_phi_len;
  logic [15:0]      tile_overflow;
  logic [15:0][7:0] tile_fired;
  logic [15:0]      tile_last;

  trf_tile u_tile_w0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (4'd0),
    .bc_valid     (bc_valid[0]),
    .bc_beat      (bc_beat[0]),
    .bc_obj0      (bc_obj[0][0]),
    .bc_obj1      (bc_obj[0][1]),
    .bc_obj2      (bc_obj[0][2]),
    .bc_obj3      (bc_obj[0][3]),
    .cfg_we       (cfg_we[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .ret_valid    (tile_valid[0]),
    .ret_eta_lo   (tile_eta_lo[0]),
    .ret_eta_hi   (tile_eta_hi[0]),
    .ret_phi_lo   (tile_phi_lo[0]),
    .ret_phi_len  (tile_phi_len[0]),
    .ret_overflow (tile_overflow[0]),
    .ret_fired    (tile_fired[0]),
    .ret_last     (tile_last[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2:0]),
    .scan_out     (scan_out[2:0])
  );

  trf_tile u_tile_w1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (4'd1),
    .bc_valid     (bc_valid[0]),
    .bc_beat      (bc_beat[0]),
    .bc_obj0      (bc_obj[0][0]),
    .bc_obj1      (bc_obj[0][1]),
    .bc_obj2      (bc_obj[0][2]),
    .bc_obj3      (bc_obj[0][3]),
    .cfg_we       (cfg_we[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .ret_valid    (tile_valid[1]),
    .ret_eta_lo   (tile_eta_lo[1]),
    .ret_eta_hi   (tile_eta_hi[1]),
    .ret_phi_lo   (tile_phi_lo[1]),
    .ret_phi_len  (tile_phi_len[1]),
    .ret_overflow (tile_overflow[1]),
    .ret_fired    (tile_fired[1]),
    .ret_last     (tile_last[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:3]),
    .scan_out     (scan_out[5:3])
  );

  trf_tile u_tile_w2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (4'd2),
    .bc_valid     (bc_valid[1]),
    .bc_beat      (bc_beat[1]),
    .bc_obj0      (bc_obj[1][0]),
    .bc_obj1      (bc_obj[1][1]),
    .bc_obj2      (bc_obj[1][2]),
    .bc_obj3      (bc_obj[1][3]),
    .cfg_we       (cfg_we[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .ret_valid    (tile_valid[2]),
    .ret_eta_lo   (tile_eta_lo[2]),
    .ret_eta_hi   (tile_eta_hi[2]),
    .ret_phi_lo   (tile_phi_lo[2]),
    .ret_phi_len  (tile_phi_len[2]),
    .ret_overflow (tile_overflow[2]),
    .ret_fired    (tile_fired[2]),
    .ret_last     (tile_last[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:6]),
    .scan_out     (scan_out[8:6])
  );

  trf_tile u_tile_w3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (4'd3),
    .bc_valid     (bc_valid[1]),
    .bc_beat      (bc_beat[1]),
    .bc_obj0      (bc_obj[1][0]),
    .bc_obj1      (bc_obj[1][1]),
    .bc_obj2      (bc_obj[1][2]),
    .bc_obj3      (bc_obj[1][3]),
    .cfg_we       (cfg_we[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .ret_valid    (tile_valid[3]),
    .ret_eta_lo   (tile_eta_lo[3]),
    .ret_eta_hi   (tile_eta_hi[3]),
    .ret_phi_lo   (tile_phi_lo[3]),
    .ret_phi_len  (tile_phi_len[3]),
    .ret_overflow (tile_overflow[3]),
    .ret_fired    (tile_fired[3]),
    .ret_last     (tile_last[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:9]),
    .scan_out     (scan_out[11:9])
  );

  trf_tile u_tile_w4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (4'd4),
    .bc_valid     (bc_valid[2]),
    .bc_beat      (bc_beat[2]),
    .bc_obj0      (bc_obj[2][0]),
    .bc_obj1      (bc_obj[2][1]),
    .bc_obj2      (bc_obj[2][2]),
    .bc_obj3      (bc_obj[2][3]),
    .cfg_we       (cfg_we[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .ret_valid    (tile_valid[4]),
    .ret_eta_lo   (tile_eta_lo[4]),
    .ret_eta_hi   (tile_eta_hi[4]),
    .ret_phi_lo   (tile_phi_lo[4]),
    .ret_phi_len  (tile_phi_len[4]),
    .ret_overflow (tile_overflow[4]),
    .ret_fired    (tile_fired[4]),
    .ret_last     (tile_last[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:12]),
    .scan_out     (scan_out[14:12])
  );

  trf_tile u_tile_w5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (4'd5),
    .bc_valid     (bc_valid[2]),
    .bc_beat      (bc_beat[2]),
    .bc_obj0      (bc_obj[2][0]),
    .bc_obj1      (bc_obj[2][1]),
    .bc_obj2      (bc_obj[2][2]),
    .bc_obj3      (bc_obj[2][3]),
    .cfg_we       (cfg_we[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .ret_valid    (tile_valid[5]),
    .ret_eta_lo   (tile_eta_lo[5]),
    .ret_eta_hi   (tile_eta_hi[5]),
    .ret_phi_lo   (tile_phi_lo[5]),
    .ret_phi_len  (tile_phi_len[5]),
    .ret_overflow (tile_overflow[5]),
    .ret_fired    (tile_fired[5]),
    .ret_last     (tile_last[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:15]),
    .scan_out     (scan_out[17:15])
  );

  trf_tile u_tile_w6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (4'd6),
    .bc_valid     (bc_valid[3]),
    .bc_beat      (bc_beat[3]),
    .bc_obj0      (bc_obj[3][0]),
    .bc_obj1      (bc_obj[3][1]),
    .bc_obj2      (bc_obj[3][2]),
    .bc_obj3      (bc_obj[3][3]),
    .cfg_we       (cfg_we[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .ret_valid    (tile_valid[6]),
    .ret_eta_lo   (tile_eta_lo[6]),
    .ret_eta_hi   (tile_eta_hi[6]),
    .ret_phi_lo   (tile_phi_lo[6]),
    .ret_phi_len  (tile_phi_len[6]),
    .ret_overflow (tile_overflow[6]),
    .ret_fired    (tile_fired[6]),
    .ret_last     (tile_last[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:18]),
    .scan_out     (scan_out[20:18])
  );

  trf_tile u_tile_w7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (4'd7),
    .bc_valid     (bc_valid[3]),
    .bc_beat      (bc_beat[3]),
    .bc_obj0      (bc_obj[3][0]),
    .bc_obj1      (bc_obj[3][1]),
    .bc_obj2      (bc_obj[3][2]),
    .bc_obj3      (bc_obj[3][3]),
    .cfg_we       (cfg_we[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .ret_valid    (tile_valid[7]),
    .ret_eta_lo   (tile_eta_lo[7]),
    .ret_eta_hi   (tile_eta_hi[7]),
    .ret_phi_lo   (tile_phi_lo[7]),
    .ret_phi_len  (tile_phi_len[7]),
    .ret_overflow (tile_overflow[7]),
    .ret_fired    (tile_fired[7]),
    .ret_last     (tile_last[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:21]),
    .scan_out     (scan_out[23:21])
  );

  trf_tile u_tile_e0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (4'd8),
    .bc_valid     (bc_valid[0]),
    .bc_beat      (bc_beat[0]),
    .bc_obj0      (bc_obj[0][0]),
    .bc_obj1      (bc_obj[0][1]),
    .bc_obj2      (bc_obj[0][2]),
    .bc_obj3      (bc_obj[0][3]),
    .cfg_we       (cfg_we[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .ret_valid    (tile_valid[8]),
    .ret_eta_lo   (tile_eta_lo[8]),
    .ret_eta_hi   (tile_eta_hi[8]),
    .ret_phi_lo   (tile_phi_lo[8]),
    .ret_phi_len  (tile_phi_len[8]),
    .ret_overflow (tile_overflow[8]),
    .ret_fired    (tile_fired[8]),
    .ret_last     (tile_last[8]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[26:24]),
    .scan_out     (scan_out[26:24])
  );

  trf_tile u_tile_e1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (4'd9),
    .bc_valid     (bc_valid[0]),
    .bc_beat      (bc_beat[0]),
    .bc_obj0      (bc_obj[0][0]),
    .bc_obj1      (bc_obj[0][1]),
    .bc_obj2      (bc_obj[0][2]),
    .bc_obj3      (bc_obj[0][3]),
    .cfg_we       (cfg_we[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .ret_valid    (tile_valid[9]),
    .ret_eta_lo   (tile_eta_lo[9]),
    .ret_eta_hi   (tile_eta_hi[9]),
    .ret_phi_lo   (tile_phi_lo[9]),
    .ret_phi_len  (tile_phi_len[9]),
    .ret_overflow (tile_overflow[9]),
    .ret_fired    (tile_fired[9]),
    .ret_last     (tile_last[9]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:27]),
    .scan_out     (scan_out[29:27])
  );

  trf_tile u_tile_e2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (4'd10),
    .bc_valid     (bc_valid[1]),
    .bc_beat      (bc_beat[1]),
    .bc_obj0      (bc_obj[1][0]),
    .bc_obj1      (bc_obj[1][1]),
    .bc_obj2      (bc_obj[1][2]),
    .bc_obj3      (bc_obj[1][3]),
    .cfg_we       (cfg_we[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .ret_valid    (tile_valid[10]),
    .ret_eta_lo   (tile_eta_lo[10]),
    .ret_eta_hi   (tile_eta_hi[10]),
    .ret_phi_lo   (tile_phi_lo[10]),
    .ret_phi_len  (tile_phi_len[10]),
    .ret_overflow (tile_overflow[10]),
    .ret_fired    (tile_fired[10]),
    .ret_last     (tile_last[10]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[32:30]),
    .scan_out     (scan_out[32:30])
  );

  trf_tile u_tile_e3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (4'd11),
    .bc_valid     (bc_valid[1]),
    .bc_beat      (bc_beat[1]),
    .bc_obj0      (bc_obj[1][0]),
    .bc_obj1      (bc_obj[1][1]),
    .bc_obj2      (bc_obj[1][2]),
    .bc_obj3      (bc_obj[1][3]),
    .cfg_we       (cfg_we[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .ret_valid    (tile_valid[11]),
    .ret_eta_lo   (tile_eta_lo[11]),
    .ret_eta_hi   (tile_eta_hi[11]),
    .ret_phi_lo   (tile_phi_lo[11]),
    .ret_phi_len  (tile_phi_len[11]),
    .ret_overflow (tile_overflow[11]),
    .ret_fired    (tile_fired[11]),
    .ret_last     (tile_last[11]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:33]),
    .scan_out     (scan_out[35:33])
  );

  trf_tile u_tile_e4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (4'd12),
    .bc_valid     (bc_valid[2]),
    .bc_beat      (bc_beat[2]),
    .bc_obj0      (bc_obj[2][0]),
    .bc_obj1      (bc_obj[2][1]),
    .bc_obj2      (bc_obj[2][2]),
    .bc_obj3      (bc_obj[2][3]),
    .cfg_we       (cfg_we[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .ret_valid    (tile_valid[12]),
    .ret_eta_lo   (tile_eta_lo[12]),
    .ret_eta_hi   (tile_eta_hi[12]),
    .ret_phi_lo   (tile_phi_lo[12]),
    .ret_phi_len  (tile_phi_len[12]),
    .ret_overflow (tile_overflow[12]),
    .ret_fired    (tile_fired[12]),
    .ret_last     (tile_last[12]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[38:36]),
    .scan_out     (scan_out[38:36])
  );

  trf_tile u_tile_e5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (4'd13),
    .bc_valid     (bc_valid[2]),
    .bc_beat      (bc_beat[2]),
    .bc_obj0      (bc_obj[2][0]),
    .bc_obj1      (bc_obj[2][1]),
    .bc_obj2      (bc_obj[2][2]),
    .bc_obj3      (bc_obj[2][3]),
    .cfg_we       (cfg_we[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .ret_valid    (tile_valid[13]),
    .ret_eta_lo   (tile_eta_lo[13]),
    .ret_eta_hi   (tile_eta_hi[13]),
    .ret_phi_lo   (tile_phi_lo[13]),
    .ret_phi_len  (tile_phi_len[13]),
    .ret_overflow (tile_overflow[13]),
    .ret_fired    (tile_fired[13]),
    .ret_last     (tile_last[13]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[41:39]),
    .scan_out     (scan_out[41:39])
  );

  trf_tile u_tile_e6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (4'd14),
    .bc_valid     (bc_valid[3]),
    .bc_beat      (bc_beat[3]),
    .bc_obj0      (bc_obj[3][0]),
    .bc_obj1      (bc_obj[3][1]),
    .bc_obj2      (bc_obj[3][2]),
    .bc_obj3      (bc_obj[3][3]),
    .cfg_we       (cfg_we[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .ret_valid    (tile_valid[14]),
    .ret_eta_lo   (tile_eta_lo[14]),
    .ret_eta_hi   (tile_eta_hi[14]),
    .ret_phi_lo   (tile_phi_lo[14]),
    .ret_phi_len  (tile_phi_len[14]),
    .ret_overflow (tile_overflow[14]),
    .ret_fired    (tile_fired[14]),
    .ret_last     (tile_last[14]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[44:42]),
    .scan_out     (scan_out[44:42])
  );

  trf_tile u_tile_e7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (4'd15),
    .bc_valid     (bc_valid[3]),
    .bc_beat      (bc_beat[3]),
    .bc_obj0      (bc_obj[3][0]),
    .bc_obj1      (bc_obj[3][1]),
    .bc_obj2      (bc_obj[3][2]),
    .bc_obj3      (bc_obj[3][3]),
    .cfg_we       (cfg_we[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .ret_valid    (tile_valid[15]),
    .ret_eta_lo   (tile_eta_lo[15]),
    .ret_eta_hi   (tile_eta_hi[15]),
    .ret_phi_lo   (tile_phi_lo[15]),
    .ret_phi_len  (tile_phi_len[15]),
    .ret_overflow (tile_overflow[15]),
    .ret_fired    (tile_fired[15]),
    .ret_last     (tile_last[15]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:45]),
    .scan_out     (scan_out[47:45])
  );

  // The register clock domain has its own chain, stitched in the layout
  assign scan_out[48] = 1'b0;

  // ===========================================================================
  // Spine, return side
  // ===========================================================================

  // Every tile's results pass three stages, at its row pair and on the way
  // north or as delays, so all tiles' beats reach the union together.
  logic [15:0]      ret_valid;
  logic [15:0]      ret_last;
  logic [15:0][3:0] ret_eta_lo;
  logic [15:0][3:0] ret_eta_hi;
  logic [15:0][4:0] ret_phi_lo;
  logic [15:0][4:0] ret_phi_len;
  logic [15:0]      ret_overflow;
  logic [15:0][7:0] ret_fired;

  for (genvar t = 0; t < 16; t++) begin : g_return
    logic [3:0][1:0]           control;
    logic [3:0][RET_WIDTH-1:0] data;

    assign control[0] = {tile_last[t], tile_valid[t]};
    assign data[0]    = {tile_eta_lo[t], tile_eta_hi[t], tile_phi_lo[t], tile_phi_len[t], tile_overflow[t], tile_fired[t]};

    for (genvar j = 1; j < 4; j++) begin : g_stage
      trf_spine_stage #(
        .WIDTH   (RET_WIDTH),
        .CONTROL (2)
      ) u_ret_stage (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (|control[j-1]),
        .control_in  (control[j-1]),
        .data_in     (data[j-1]),
        .control_out (control[j]),
        .data_out    (data[j])
      );
    end

    assign {ret_last[t], ret_valid[t]} = control[3];
    assign {ret_eta_lo[t], ret_eta_hi[t], ret_phi_lo[t], ret_phi_len[t], ret_overflow[t], ret_fired[t]} = data[3];
  end

  // ===========================================================================
  // Union
  // ===========================================================================

  logic         commit_send;
  logic         commit_done;
  logic         overflow_seen;
  logic [11:0]  write_bcid;
  logic         bitmap_coming;
  logic         bitmap_ready;
  logic [7:0]   fired;
  logic [511:0] bitmap;

  trf_union #(
    .TILES (16)
  ) u_union (
    .clk             (clk),
    .rst_n           (north_rst_n[3]),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_last        (ret_last),
    .ret_eta_lo      (ret_eta_lo),
    .ret_eta_hi      (ret_eta_hi),
    .ret_phi_lo      (ret_phi_lo),
    .ret_phi_len     (ret_phi_len),
    .ret_overflow    (ret_overflow),
    .ret_fired       (ret_fired),
    .crossing_push   (bc_start),
    .crossing_bcid   (crossing_bcid),
    .crossing_commit (commit_send),
    .fire_bits       (fired),
    .commit_done     (commit_done),
    .overflow_seen   (overflow_seen),
    .head_bcid       (write_bcid),
    .bitmap_coming   (bitmap_coming),
    .bitmap_ready    (bitmap_ready),
    .bitmap          (bitmap)
  );

  // ===========================================================================
  // Fire stages, union to the south band
  // ===========================================================================

  // The last return beat and the fired bits leave the union at once, with
  // the bcid of the oldest crossing in flight, which runs every cycle. Stage 0
  // sits beside SRAM columns 0 to 1, stage 1 beside columns 2 to 3, stage 2
  // and the port register in the south band. Stage 2 also tells the ring of
  // the write in the next cycle.
  localparam int FIRE_CONTROL = 1 + 12;

  logic [3:0][FIRE_CONTROL-1:0] fire_control;
  logic [3:0][7:0]              fire_data;

  assign fire_control[0] = {bitmap_coming, write_bcid};
  assign fire_data[0]    = fired;

  trf_spine_stage #(
    .WIDTH   (8),
    .CONTROL (FIRE_CONTROL)
  ) u_fire_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (fire_control[0][12]),
    .control_in  (fire_control[0]),
    .data_in     (fire_data[0]),
    .control_out (fire_control[1]),
    .data_out    (fire_data[1])
  );

  trf_spine_stage #(
    .WIDTH   (8),
    .CONTROL (FIRE_CONTROL)
  ) u_fire_stage_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (fire_control[1][12]),
    .control_in  (fire_control[1]),
    .data_in     (fire_data[1]),
    .control_out (fire_control[2]),
    .data_out    (fire_data[2])
  );

  trf_spine_stage #(
    .WIDTH   (8),
    .CONTROL (FIRE_CONTROL)
  ) u_fire_stage_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (fire_control[2][12]),
    .control_in  (fire_control[2]),
    .data_in     (fire_data[2]),
    .control_out (fire_control[3]),
    .data_out    (fire_data[3])
  );

  trf_port_stage #(
    .WIDTH   (12 + 8),
    .CONTROL (1)
  ) u_fire_stage_3 (
    .clk         (clk),
    .rst_n       (core_output_rst_n),
    .control_in  (fire_control[3][12]),
    .data_in     ({fire_control[3][11:0], fire_data[3]}),
    .control_out (fire_valid),
    .data_out    ({fire_bcid, fire_bits})
  );

  // ===========================================================================
  // Write data stages, union to the SRAM block
  // ===========================================================================

  // Stage 0 sits in the strip beside SRAM columns 0 and 1 and drives both;
  // stage 1 beside columns 2 and 3. Each holds the bitmap until the next
  // crossing, long after the write command reaches the macros.
  logic         write_loaded;
  logic [511:0] write_near;
  logic [255:0] write_far;

  trf_spine_stage #(
    .WIDTH   (512),
    .CONTROL (1)
  ) u_wr_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (bitmap_ready),
    .control_in  (bitmap_ready),
    .data_in     (bitmap),
    .control_out (write_loaded),
    .data_out    (write_near)
  );

  trf_data_stage #(
    .WIDTH (256)
  ) u_wr_stage_1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_loaded),
    .data_in  (write_near[511:256]),
    .data_out (write_far)
  );

  // ===========================================================================
  // Accept stages, north port register to the readout
  // ===========================================================================

  // The port register sits at the north edge, stages 1 to 3 about 170 um
  // apart down the spine (beside tile row 2, beside SRAM column 0 and beside
  // column 2). The crossing opening rides along to the ring's idle time-out.
  logic [3:0][1:0]  l1a_control;
  logic [3:0][11:0] l1a_data;

  trf_port_stage #(
    .WIDTH   (12),
    .CONTROL (1)
  ) u_l1a_stage_0 (
    .clk         (clk),
    .rst_n       (north_port_rst_n),
    .control_in  (l1a_valid),
    .data_in     (l1a_bcid),
    .control_out (l1a_control[0][0]),
    .data_out    (l1a_data[0])
  );

  assign l1a_control[0][1] = crossing_open;

  trf_spine_stage #(
    .WIDTH   (12),
    .CONTROL (2)
  ) u_l1a_stage_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (l1a_control[0][0]),
    .control_in  (l1a_control[0]),
    .data_in     (l1a_data[0]),
    .control_out (l1a_control[1]),
    .data_out    (l1a_data[1])
  );

  trf_spine_stage #(
    .WIDTH   (12),
    .CONTROL (2)
  ) u_l1a_stage_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (l1a_control[1][0]),
    .control_in  (l1a_control[1]),
    .data_in     (l1a_data[1]),
    .control_out (l1a_control[2]),
    .data_out    (l1a_data[2])
  );

  trf_spine_stage #(
    .WIDTH   (12),
    .CONTROL (2)
  ) u_l1a_stage_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (l1a_control[2][0]),
    .control_in  (l1a_control[2]),
    .data_in     (l1a_data[2]),
    .control_out (l1a_control[3]),
    .data_out    (l1a_data[3])
  );

  // ===========================================================================
  // Orbit length stages, register file to the south band
  // ===========================================================================

  // Stage 0 beside SRAM column 0, stage 1 beside column 2
  logic        orbit_changed;
  logic [11:0] orbit_length;
  logic        orbit_moved;
  logic [11:0] orbit_middle;
  logic [11:0] orbit_south;

  trf_spine_stage #(
    .WIDTH   (12),
    .CONTROL (1)
  ) u_orbit_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (orbit_changed),
    .control_in  (orbit_changed),
    .data_in     (orbit_length),
    .control_out (orbit_moved),
    .data_out    (orbit_middle)
  );

  trf_data_stage #(
    .WIDTH (12)
  ) u_orbit_stage_1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (orbit_moved),
    .data_in  (orbit_middle),
    .data_out (orbit_south)
  );

  // ===========================================================================
  // Readout ring
  // ===========================================================================

  logic               read_memory;
  logic [8:0]         read_slot;
  logic [11:0]        read_head_bcid;
  logic [12:0]        read_head_up;
  logic [12:0]        read_head_down;
  logic [8:0]         read_head;
  logic               read_written;
  logic [1:0]         write_row_busy;
  logic [511:0]       packet;
  logic [1:0]         sram_ce;
  logic [1:0]         sram_we;
  logic [1:0][7:0]    sram_addr;
  logic [3:0]         read_valid;
  logic [3:0][127:0]  read_data;

  trf_ring #(
    .OPEN_DELAY (4)
  ) u_ring (
    .clk            (clk),
    .rst_n          (south_rst_n[0]),
    .scan_en        (scan_en),
    .orbit_length   (orbit_south),
    .crossing_open  (l1a_control[3][1]),
    .write_bcid     (fire_control[3][11:0]),
    .write_soon     (fire_control[3][12]),
    .read_memory    (read_memory),
    .read_slot      (read_slot),
    .read_head_bcid (read_head_bcid),
    .read_head_up   (read_head_up),
    .read_head_down (read_head_down),
    .read_head      (read_head),
    .read_written   (read_written),
    .write_row_busy (write_row_busy),
    .packet         (packet),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .arrival_valid  (read_valid[3]),
    .arrival_data   (read_data[3])
  );

  // ===========================================================================
  // SRAM command stages, ring to the SRAM block
  // ===========================================================================

  // Stage 0 sits in the strip beside SRAM columns 2 to 3 and stage 1 beside
  // columns 0 to 1. Columns 2 and 3 take their commands through a delay stage
  // beside stage 0, so that all eight macros see each command in the same
  // cycle. The wrappers register the commands once more at the macros.
  logic [2:0][3:0]      command_control;
  logic [2:0][1:0][7:0] command_addr;
  logic [3:0]           command_far;
  logic [1:0][7:0]      command_far_addr;

  assign command_control[0] = {sram_we, sram_ce};
  assign command_addr[0]    = sram_addr;

  trf_spine_stage #(
    .WIDTH   (16),
    .CONTROL (4)
  ) u_cmd_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (|command_control[0][1:0]),
    .control_in  (command_control[0]),
    .data_in     (command_addr[0]),
    .control_out (command_control[1]),
    .data_out    (command_addr[1])
  );

  trf_spine_stage #(
    .WIDTH   (16),
    .CONTROL (4)
  ) u_cmd_stage_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (|command_control[1][1:0]),
    .control_in  (command_control[1]),
    .data_in     (command_addr[1]),
    .control_out (command_control[2]),
    .data_out    (command_addr[2])
  );

  trf_spine_stage #(
    .WIDTH   (16),
    .CONTROL (4)
  ) u_cmd_delay_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (|command_control[1][1:0]),
    .control_in  (command_control[1]),
    .data_in     (command_addr[1]),
    .control_out (command_far),
    .data_out    (command_far_addr)
  );

  // ===========================================================================
  // SRAMs
  // ===========================================================================

  // Row r, column c. Write data: columns 0 and 1 from write stage 0,
  // columns 2 and 3 from write stage 1.
  logic [1:0][3:0][127:0] sram_rdata;
  logic [1:0][3:0]        sram_read_done;
  logic [3:0][127:0]      column_wdata;
  logic [3:0][3:0]        column_control;
  logic [3:0][1:0][7:0]   column_addr;

  assign column_wdata[0]   = write_near[127:0];
  assign column_wdata[1]   = write_near[255:128];
  assign column_wdata[2]   = write_far[127:0];
  assign column_wdata[3]   = write_far[255:128];
  assign column_control[0] = command_control[2];
  assign column_control[1] = command_control[2];
  assign column_control[2] = command_far;
  assign column_control[3] = command_far;
  assign column_addr[0]    = command_addr[2];
  assign column_addr[1]    = command_addr[2];
  assign column_addr[2]    = command_far_addr;
  assign column_addr[3]    = command_far_addr;

  trf_sram_256x128 u_sram_r0_c0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[0][0]),
    .we        (column_control[0][2]),
    .addr      (column_addr[0][0]),
    .wdata     (column_wdata[0]),
    .rdata     (sram_rdata[0][0]),
    .read_done (sram_read_done[0][0])
  );

  trf_sram_256x128 u_sram_r0_c1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[1][0]),
    .we        (column_control[1][2]),
    .addr      (column_addr[1][0]),
    .wdata     (column_wdata[1]),
    .rdata     (sram_rdata[0][1]),
    .read_done (sram_read_done[0][1])
  );

  trf_sram_256x128 u_sram_r0_c2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[2][0]),
    .we        (column_control[2][2]),
    .addr      (column_addr[2][0]),
    .wdata     (column_wdata[2]),
    .rdata     (sram_rdata[0][2]),
    .read_done (sram_read_done[0][2])
  );

  trf_sram_256x128 u_sram_r0_c3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[3][0]),
    .we        (column_control[3][2]),
    .addr      (column_addr[3][0]),
    .wdata     (column_wdata[3]),
    .rdata     (sram_rdata[0][3]),
    .read_done (sram_read_done[0][3])
  );

  trf_sram_256x128 u_sram_r1_c0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[0][1]),
    .we        (column_control[0][3]),
    .addr      (column_addr[0][1]),
    .wdata     (column_wdata[0]),
    .rdata     (sram_rdata[1][0]),
    .read_done (sram_read_done[1][0])
  );

  trf_sram_256x128 u_sram_r1_c1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[1][1]),
    .we        (column_control[1][3]),
    .addr      (column_addr[1][1]),
    .wdata     (column_wdata[1]),
    .rdata     (sram_rdata[1][1]),
    .read_done (sram_read_done[1][1])
  );

  trf_sram_256x128 u_sram_r1_c2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[2][1]),
    .we        (column_control[2][3]),
    .addr      (column_addr[2][1]),
    .wdata     (column_wdata[2]),
    .rdata     (sram_rdata[1][2]),
    .read_done (sram_read_done[1][2])
  );

  trf_sram_256x128 u_sram_r1_c3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (column_control[3][1]),
    .we        (column_control[3][3]),
    .addr      (column_addr[3][1]),
    .wdata     (column_wdata[3]),
    .rdata     (sram_rdata[1][3]),
    .read_done (sram_read_done[1][3])
  );

  // ===========================================================================
  // Read data stages, SRAM block to the south band
  // ===========================================================================

  // Stage c sits in the strip beside SRAM column c. Every stage takes its
  // column in the cycle after the read and then passes the words south, so
  // the packet buffer receives columns 3, 2, 1 and 0 in four cycles on 128
  // wires.
  trf_read_stage u_rd_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     ({sram_read_done[1][0], sram_read_done[0][0]}),
    .rdata       ({sram_rdata[1][0], sram_rdata[0][0]}),
    .shift_valid (1'b0),
    .shift_data  ('0),
    .valid       (read_valid[0]),
    .data        (read_data[0])
  );

  trf_read_stage u_rd_stage_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     ({sram_read_done[1][1], sram_read_done[0][1]}),
    .rdata       ({sram_rdata[1][1], sram_rdata[0][1]}),
    .shift_valid (read_valid[0]),
    .shift_data  (read_data[0]),
    .valid       (read_valid[1]),
    .data        (read_data[1])
  );

  trf_read_stage u_rd_stage_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     ({sram_read_done[1][2], sram_read_done[0][2]}),
    .rdata       ({sram_rdata[1][2], sram_rdata[0][2]}),
    .shift_valid (read_valid[1]),
    .shift_data  (read_data[1]),
    .valid       (read_valid[2]),
    .data        (read_data[2])
  );

  trf_read_stage u_rd_stage_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     ({sram_read_done[1][3], sram_read_done[0][3]}),
    .rdata       ({sram_rdata[1][3], sram_rdata[0][3]}),
    .shift_valid (read_valid[2]),
    .shift_data  (read_data[2]),
    .valid       (read_valid[3]),
    .data        (read_data[3])
  );

  // ===========================================================================
  // Readout link
  // ===========================================================================

  logic accept_lost;

  trf_readout #(
    .ACCEPT_DELAY (4),
    .DATA_WAIT    (7)
  ) u_readout (
    .clk            (clk),
    .port_rst_n     (south_port_rst_n),
    .rst_n          (south_rst_n[1]),
    .output_rst_n   (core_output_rst_n),
    .scan_en        (scan_en),
    .l1a_valid      (l1a_control[3][0]),
    .l1a_bcid       (l1a_data[3]),
    .rdo_ready      (rdo_ready),
    .rdo_valid      (rdo_valid),
    .rdo_data       (rdo_data),
    .rdo_last       (rdo_last),
    .orbit_length   (orbit_south),
    .read_head_bcid (read_head_bcid),
    .read_head_up   (read_head_up),
    .read_head_down (read_head_down),
    .read_head      (read_head),
    .read_written   (read_written),
    .write_row_busy (write_row_busy),
    .packet         (packet),
    .read_memory    (read_memory),
    .read_slot      (read_slot),
    .accept_lost    (accept_lost)
  );

  // ===========================================================================
  // AXI4-Lite slave
  // ===========================================================================

  logic        request_pulse;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_error;
  logic [31:0] response_data;

  trf_axil u_axil (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .early_rst_n       (axil_early_rst_n),
    .rst_n             (axil_slave_rst_n),
    .core_early_rst_n  (core_early_rst_n),
    .core_output_rst_n (core_output_rst_n),
    .scan_en           (scan_en),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .request_pulse     (request_pulse),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  // ===========================================================================
  // Request and response stages, slave to the register file
  // ===========================================================================

  // Request stage 0 sits beside SRAM column 2 and stage 1 beside column 0;
  // response stage 0 beside column 0 and stage 1 beside column 2. A lost
  // accept rides the request stages to its counter.
  localparam int REQUEST_WIDTH = 1 + 10 + 32 + 4;

  logic [2:0][1:0]               request_control;
  logic [2:0][REQUEST_WIDTH-1:0] request_bus;

  assign request_control[0] = {accept_lost, request_pulse};
  assign request_bus[0]     = {request_write, request_address, request_data, request_strobe};

  trf_spine_stage #(
    .WIDTH   (REQUEST_WIDTH),
    .CONTROL (2)
  ) u_req_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_control[0][0]),
    .control_in  (request_control[0]),
    .data_in     (request_bus[0]),
    .control_out (request_control[1]),
    .data_out    (request_bus[1])
  );

  trf_spine_stage #(
    .WIDTH   (REQUEST_WIDTH),
    .CONTROL (2)
  ) u_req_stage_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (request_control[1][0]),
    .control_in  (request_control[1]),
    .data_in     (request_bus[1]),
    .control_out (request_control[2]),
    .data_out    (request_bus[2])
  );

  logic        core_request_write;
  logic [11:2] core_request_address;
  logic [31:0] core_request_data;
  logic [3:0]  core_request_strobe;
  logic        core_response_valid;
  logic        core_response_error;
  logic [31:0] core_response_data;
  logic        response_moved;
  logic [32:0] response_middle;

  assign {core_request_write, core_request_address, core_request_data, core_request_strobe} = request_bus[2];

  trf_spine_stage #(
    .WIDTH   (33),
    .CONTROL (1)
  ) u_rsp_stage_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (core_response_valid),
    .control_in  (core_response_valid),
    .data_in     ({core_response_error, core_response_data}),
    .control_out (response_moved),
    .data_out    (response_middle)
  );

  trf_data_stage #(
    .WIDTH (33)
  ) u_rsp_stage_1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (response_moved),
    .data_in  (response_middle),
    .data_out ({response_error, response_data})
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  // The tiles are hardened at their own default LANES, which the register
  // file reports.
  trf_regs #(
    .LANES (TILE_LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (north_rst_n[4]),
    .window_rst_n    (north_rst_n[13:6]),
    .count_rst_n     (north_rst_n[14]),
    .scan_en         (scan_en),
    .request_valid   (request_control[2][0]),
    .request_write   (core_request_write),
    .request_address (core_request_address),
    .request_data    (core_request_data),
    .request_strobe  (core_request_strobe),
    .response_valid  (core_response_valid),
    .response_error  (core_response_error),
    .response_data   (core_response_data),
    .bc_start        (bc_start),
    .commit_send     (commit_send),
    .commit_done     (commit_done),
    .cfg_we          (cfg_root_we),
    .cfg_addr        (cfg_root_addr),
    .cfg_wdata       (cfg_root_wdata),
    .synced          (synced),
    .dropped_beats   (dropped_beats),
    .crossing_close  (sort_close),
    .accept_lost     (request_control[2][1]),
    .overflow_seen   (overflow_seen),
    .orbit_changed   (orbit_changed),
    .orbit_length    (orbit_length)
  );

endmodule
