// ===========================================================================
// trf_tile.sv : pair-test tile, the hardened partition
// ===========================================================================

module trf_tile #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  tile_id,

  input  logic        bc_valid,
  input  logic [2:0]  bc_beat,
  input  logic [24:0] bc_obj0,
  input  logic [24:0] bc_obj1,
  input  logic [24:0] bc_obj2,
  input  logic [24:0] bc_obj3,

  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  output logic        ret_valid,
  output logic [3:0]  ret_eta_lo,
  output logic [3:0]  ret_eta_hi,
  output logic [4:0]  ret_phi_lo,
  output logic [4:0]  ret_phi_len,
  output logic        ret_overflow,
  output logic [7:0]  ret_fired,
  output logic        ret_last,

  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // The active windows are loaded when the first pair of a crossing is in
  // stage 6 of the lanes, one stage ahead of the window compare.
  localparam int APPLY_DELAY = 6;

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------
  // Chains are stitched in the layout, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out      = 3'b000;

  // -------------------------------------------------------------------------
  // Reset pipeline
  // -------------------------------------------------------------------------
  // rst_n is registered at the port and fanned out from one copy per lane,
  // one for the windows and one for the port and drain logic.
  logic             rst_port_n;
  logic             rst_pipe_n;
  logic             rst_shared_n;
  logic             rst_window_n;
  logic [LANES-1:0] rst_lane_n;

  always_ff @(posedge clk) begin
    rst_port_n   <= rst_n;
    rst_pipe_n   <= rst_port_n;
    rst_shared_n <= rst_pipe_n;
    rst_window_n <= rst_pipe_n;
    rst_lane_n   <= {LANES{rst_pipe_n}};
  end

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------
  logic              bc_valid_q;
  logic [2:0]        bc_beat_q;
  logic [3:0][24:0]  bc_obj_q;
  logic              cfg_we_q;
  logic [5:0]        cfg_addr_q;
  logic [31:0]       cfg_wdata_q;
  logic [3:0]        tile_id_q;

  always_ff @(posedge clk) begin
    if (!rst_shared_n) begin
      bc_valid_q <= 1'b0;
      cfg_we_q   <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      cfg_we_q   <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    bc_beat_q   <= bc_beat;
    bc_obj_q    <= {bc_obj3, bc_obj2, bc_obj1, bc_obj0};
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    tile_id_q   <= tile_id;
  end

  // -------------------------------------------------------------------------
  // Object banks
  // -------------------------------------------------------------------------
  logic              swap;
  logic [31:0][24:0] bank;

  trf_tile_buffer u_buffer (
    .clk      (clk),
    .scan_en  (scan_en),
    .bc_valid (bc_valid_q),
    .bc_beat  (bc_beat_q),
    .bc_obj   (bc_obj_q),
    .swap     (swap),
    .bank     (bank)
  );

  // -------------------------------------------------------------------------
  // Windows
  // -------------------------------------------------------------------------
  logic [7:0]       win_enable;
  logic [7:0][1:0]  win_type_a;
  logic [7:0][1:0]  win_type_b;
  logic [7:0][1:0]  win_qual_min_a;
  logic [7:0][1:0]  win_qual_min_b;
  logic [7:0][9:0]  win_pt_min_a;
  logic [7:0][9:0]  win_pt_min_b;
  logic [7:0][25:0] win_mass2_min;
  logic [7:0][25:0] win_mass2_max;
  logic [7:0][14:0] win_dr2_min;
  logic [7:0][14:0] win_dr2_max;

  trf_windows #(
    .APPLY_DELAY (APPLY_DELAY)
  ) u_windows (
    .clk            (clk),
    .rst_n          (rst_window_n),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .start          (swap),
    .win_enable     (win_enable),
    .win_type_a     (win_type_a),
    .win_type_b     (win_type_b),
    .win_qual_min_a (win_qual_min_a),
    .win_qual_min_b (win_qual_min_b),
    .win_pt_min_a   (win_pt_min_a),
    .win_pt_min_b   (win_pt_min_b),
    .win_mass2_min  (win_mass2_min),
    .win_mass2_max  (win_mass2_max),
    .win_dr2_min    (win_dr2_min),
    .win_dr2_max    (win_dr2_max)
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  logic                       clear;
  // Only lane 0 marks its final pair; the other lanes tie box_last to 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]           box_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][3:0]      entry_valid;
  logic [LANES-1:0][3:0][3:0] entry_eta_lo;
  logic [LANES-1:0][3:0][3:0] entry_eta_hi;
  logic [LANES-1:0][3:0][4:0] entry_phi_lo;
  logic [LANES-1:0][3:0][5:0] entry_phi_end;
  logic [LANES-1:0]           overflow;
  logic [LANES-1:0][7:0]      fired;

  // Lane 0 takes pair 0 and every LANES-th pair after it, so it has the
  // tile's final pair and marks it for the drain.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    trf_lane #(
      .LANES      (LANES),
      .LANE       (l),
      .TRACK_LAST (l == 0)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_lane_n[l]),
      .scan_en        (scan_en),
      .tile_id        (tile_id_q),
      .start          (swap),
      .clear          (clear),
      .bank           (bank),
      .win_enable     (win_enable),
      .win_type_a     (win_type_a),
      .win_type_b     (win_type_b),
      .win_qual_min_a (win_qual_min_a),
      .win_qual_min_b (win_qual_min_b),
      .win_pt_min_a   (win_pt_min_a),
      .win_pt_min_b   (win_pt_min_b),
      .win_mass2_min  (win_mass2_min),
      .win_mass2_max  (win_mass2_max),
      .win_dr2_min    (win_dr2_min),
      .win_dr2_max    (win_dr2_max),
      .box_last       (box_last[l]),
      .entry_valid    (entry_valid[l]),
      .entry_eta_lo   (entry_eta_lo[l]),
      .entry_eta_hi   (entry_eta_hi[l]),
      .entry_phi_lo   (entry_phi_lo[l]),
      .entry_phi_end  (entry_phi_end[l]),
      .overflow       (overflow[l]),
      .fired          (fired[l])
    );
  end

  // -------------------------------------------------------------------------
  // Drain and return port
  // -------------------------------------------------------------------------
  trf_tile_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (clk),
    .rst_n         (rst_shared_n),
    .scan_en       (scan_en),
    .box_last      (box_last[0]),
    .clear         (clear),
    .entry_valid   (entry_valid),
    .entry_eta_lo  (entry_eta_lo),
    .entry_eta_hi  (entry_eta_hi),
    .entry_phi_lo  (entry_phi_lo),
    .entry_phi_end (entry_phi_end),
    .overflow      (overflow),
    .fired         (fired),
    .ret_valid     (ret_valid),
    .ret_eta_lo    (ret_eta_lo),
    .ret_eta_hi    (ret_eta_hi),
    .ret_phi_lo    (ret_phi_lo),
    .ret_phi_len   (ret_phi_len),
    .ret_overflow  (ret_overflow),
    .ret_fired     (ret_fired),
    .ret_last      (ret_last)
  );

endmodule
