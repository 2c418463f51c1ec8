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

  logic       core_early_rst_n;
  logic       core_output_rst_n;
  logic       core_port_rst_n;
  logic [7:0] core_rst_n;
  logic       axil_early_rst_n;
  logic       axil_slave_rst_n;

  trf_reset #(
    .COPIES (8)
  ) u_reset (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .core_early_rst_n  (core_early_rst_n),
    .core_output_rst_n (core_output_rst_n),
    .core_port_rst_n   (core_port_rst_n),
    .core_rst_n        (core_rst_n),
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
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n[0]),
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
    .rst_n     (core_rst_n[1]),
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
    .rst_n     (core_rst_n[1]),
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
    .rst_n     (core_rst_n[1]),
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
    .rst_n     (core_rst_n[1]),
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
    .rst_n      (core_rst_n[2]),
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
  assign cfg_chain_control[0] = {core_rst_n[7], cfg_root_we};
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
  // Union and fired bits
  // ===========================================================================

  logic         commit_send;
  logic         commit_done;
  logic         overflow_seen;
  logic [11:0]  write_bcid;
  logic         write_coming;
  logic [511:0] bitmap;

  trf_union #(
    .TILES (16)
  ) u_union (
    .clk             (clk),
    .rst_n           (core_rst_n[3]),
    .output_rst_n    (core_output_rst_n),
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
    .fire_valid      (fire_valid),
    .fire_bcid       (fire_bcid),
    .fire_bits       (fire_bits),
    .commit_done     (commit_done),
    .overflow_seen   (overflow_seen),
    .head_bcid       (write_bcid),
    .bitmap_coming   (write_coming),
    .bitmap          (bitmap)
  );

  // ===========================================================================
  // Readout ring and SRAMs
  // ===========================================================================

  logic [11:0]        orbit_length;
  logic               read_memory;
  logic [8:0]         read_slot;
  logic [11:0]        read_head_bcid;
  logic [8:0]         read_head;
  logic               read_written;
  logic               write_row_busy;
  logic               write_row;
  logic [511:0]       packet;
  logic [1:0]         sram_ce;
  logic [1:0]         sram_we;
  logic [1:0][7:0]    sram_addr;
  logic [511:0]       sram_wdata;
  logic [1:0][511:0]  sram_rdata;

  trf_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n[4]),
    .scan_en        (scan_en),
    .orbit_length   (orbit_length),
    .crossing_open  (crossing_open),
    .write_bcid     (write_bcid),
    .write_coming   (write_coming),
    .bitmap         (bitmap),
    .read_memory    (read_memory),
    .read_slot      (read_slot),
    .read_head_bcid (read_head_bcid),
    .read_head      (read_head),
    .read_written   (read_written),
    .write_row_busy (write_row_busy),
    .write_row      (write_row),
    .packet         (packet),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  trf_sram_256x128 u_sram_r0_c0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[127:0]),
    .rdata (sram_rdata[0][127:0])
  );

  trf_sram_256x128 u_sram_r0_c1 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[255:128]),
    .rdata (sram_rdata[0][255:128])
  );

  trf_sram_256x128 u_sram_r0_c2 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[383:256]),
    .rdata (sram_rdata[0][383:256])
  );

  trf_sram_256x128 u_sram_r0_c3 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[511:384]),
    .rdata (sram_rdata[0][511:384])
  );

  trf_sram_256x128 u_sram_r1_c0 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[127:0]),
    .rdata (sram_rdata[1][127:0])
  );

  trf_sram_256x128 u_sram_r1_c1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[255:128]),
    .rdata (sram_rdata[1][255:128])
  );

  trf_sram_256x128 u_sram_r1_c2 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[383:256]),
    .rdata (sram_rdata[1][383:256])
  );

  trf_sram_256x128 u_sram_r1_c3 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[511:384]),
    .rdata (sram_rdata[1][511:384])
  );

  // ===========================================================================
  // Readout link
  // ===========================================================================

  logic accept_lost;

  trf_readout u_readout (
    .clk            (clk),
    .port_rst_n     (core_port_rst_n),
    .rst_n          (core_rst_n[5]),
    .output_rst_n   (core_output_rst_n),
    .scan_en        (scan_en),
    .l1a_valid      (l1a_valid),
    .l1a_bcid       (l1a_bcid),
    .rdo_ready      (rdo_ready),
    .rdo_valid      (rdo_valid),
    .rdo_data       (rdo_data),
    .rdo_last       (rdo_last),
    .orbit_length   (orbit_length),
    .read_head_bcid (read_head_bcid),
    .read_head      (read_head),
    .read_written   (read_written),
    .write_row_busy (write_row_busy),
    .write_row      (write_row),
    .packet         (packet),
    .read_memory    (read_memory),
    .read_slot      (read_slot),
    .accept_lost    (accept_lost)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        axil_phase;
  logic        request_valid;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_error;
  logic [31:0] response_data;

  trf_axil u_axil (
    .axil_clk         (axil_clk),
    .early_rst_n      (axil_early_rst_n),
    .rst_n            (axil_slave_rst_n),
    .core_early_rst_n (core_early_rst_n),
    .scan_en          (scan_en),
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
    .phase            (axil_phase),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  // The tiles are hardened at their own default LANES, which the register
  // file reports.
  trf_regs #(
    .LANES (TILE_LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n[6]),
    .scan_en         (scan_en),
    .axil_phase      (axil_phase),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_error  (response_error),
    .response_data   (response_data),
    .bc_start        (bc_start),
    .commit_send     (commit_send),
    .commit_done     (commit_done),
    .cfg_we          (cfg_root_we),
    .cfg_addr        (cfg_root_addr),
    .cfg_wdata       (cfg_root_wdata),
    .synced          (synced),
    .dropped_beats   (dropped_beats),
    .crossing_close  (sort_close),
    .accept_lost     (accept_lost),
    .overflow_seen   (overflow_seen),
    .orbit_length    (orbit_length)
  );

endmodule
