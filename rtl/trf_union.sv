// ===========================================================================
// trf_union.sv : box rasterization, crossing bitmap and fired bits
// ===========================================================================

module trf_union #(
  parameter int TILES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [TILES-1:0]      ret_valid,
  input  logic [TILES-1:0]      ret_last,
  input  logic [TILES-1:0][3:0] ret_eta_lo,
  input  logic [TILES-1:0][3:0] ret_eta_hi,
  input  logic [TILES-1:0][4:0] ret_phi_lo,
  input  logic [TILES-1:0][4:0] ret_phi_len,
  input  logic [TILES-1:0]      ret_overflow,
  input  logic [TILES-1:0][7:0] ret_fired,
  input  logic                  crossing_push,
  input  logic [11:0]           crossing_bcid,
  input  logic                  crossing_commit,
  output logic [7:0]            fire_bits,
  output logic                  commit_done,
  output logic                  overflow_seen,
  output logic [11:0]           head_bcid,
  output logic                  bitmap_coming,
  output logic                  bitmap_ready,
  output logic [511:0]          bitmap
);

  // ---------------------------------------------------------------------------
  // Crossings in flight
  // ---------------------------------------------------------------------------

  // A crossing is queued at its first broadcast beat and leaves at its
  // bitmap write. Closes are 35 cycles apart, so four entries cover a
  // close-to-write latency of up to 140 cycles.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][11:0] queue_bcid;
  logic [DEPTH-1:0]       queue_commit;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             queue_count;
  logic                   expected;
  logic                   head_commit;

  assign expected    = queue_count != 3'd0;
  assign head_commit = queue_commit[read_pointer];

  // The oldest bcid is registered for the ring's step, which runs every cycle
  always_ff @(posedge clk) begin
    head_bcid <= queue_bcid[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (crossing_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (bitmap_ready) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(crossing_push) - 3'(bitmap_ready);
    end
  end

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic        entry_clk;
    logic [11:0] entry_bcid;
    logic        entry_commit;

    trf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (crossing_push && write_pointer == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bcid   <= crossing_bcid;
      entry_commit <= crossing_commit;
    end

    assign queue_bcid[q]   = entry_bcid;
    assign queue_commit[q] = entry_commit;
  end

  // ---------------------------------------------------------------------------
  // Box masks, one tile a group
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]       box_valid;
  logic [TILES-1:0][15:0] eta_mask;
  logic [TILES-1:0][31:0] phi_mask;

  for (genvar t = 0; t < TILES; t++) begin : g_box
    logic        beat_valid;
    logic [15:0] eta_cells;
    logic [31:0] phi_span;
    logic [31:0] phi_cells;
    logic        mask_clk;
    logic        mask_valid;
    logic [15:0] mask_eta;
    logic [31:0] mask_phi;

    assign beat_valid = ret_valid[t] && expected;

    always_comb begin
      for (int e = 0; e < 16; e++) begin
        eta_cells[e] = beat_valid && 4'(e) >= ret_eta_lo[t] && 4'(e) <= ret_eta_hi[t];
      end
      for (int p = 0; p < 32; p++) begin
        phi_span[p] = 5'(p) <= ret_phi_len[t];
      end
    end

    // The arc starts at phi_lo and wraps: rotate the span left by phi_lo
    logic [5:0][31:0] rotated;

    assign rotated[0] = phi_span;

    for (genvar r = 0; r < 5; r++) begin : g_rotate
      assign rotated[r+1] = ret_phi_lo[t][r] ? {rotated[r][31-(1<<r):0], rotated[r][31:32-(1<<r)]} : rotated[r];
    end

    assign phi_cells = rotated[5];

    trf_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (beat_valid || mask_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        mask_valid <= 1'b0;
        mask_eta   <= '0;
      end else begin
        mask_valid <= beat_valid;
        mask_eta   <= eta_cells;
      end
      mask_phi <= phi_cells;
    end

    assign box_valid[t] = mask_valid;
    assign eta_mask[t]  = mask_eta;
    assign phi_mask[t]  = mask_phi;
  end

  // ---------------------------------------------------------------------------
  // Last beat: fired bits and overflow
  // ---------------------------------------------------------------------------

  logic       last_beat;
  logic       last_overflow;
  logic [7:0] fired_any;
  logic       overflow_any;

  // Both are carried by the last beat only
  always_comb begin
    fired_any    = '0;
    overflow_any = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      fired_any    = fired_any | ({8{ret_last[t]}} & ret_fired[t]);
      overflow_any = overflow_any | (ret_last[t] & ret_overflow[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat     <= 1'b0;
      last_overflow <= 1'b0;
    end else begin
      last_beat     <= bitmap_coming;
      last_overflow <= overflow_any;
    end
  end

  // The fired bits leave with the last beat, toward the fire stages
  assign bitmap_coming = ret_last[0] && expected;
  assign fire_bits     = fired_any;

  // ---------------------------------------------------------------------------
  // Bitmap
  // ---------------------------------------------------------------------------

  logic [511:0] boxes;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      for (int p = 0; p < 32; p++) begin
        logic hit;
        hit = 1'b0;
        for (int t = 0; t < TILES; t++) begin
          hit = hit | (eta_mask[t][e] & phi_mask[t][p]);
        end
        boxes[32 * e + p] = hit;
      end
    end
  end

  // Cleared at the write, which comes long before the next crossing's boxes
  logic bitmap_clk;

  trf_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (|box_valid || last_beat || bitmap_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n || bitmap_ready) begin
      bitmap <= '0;
    end else begin
      bitmap <= bitmap | boxes | {512{last_beat && last_overflow}};
    end
  end

  // The overflow count is held back two cycles, to the ring's write of the
  // bitmap. The commit is not: the register file performs a request two
  // cycles after it sees COMMIT_PENDING clear, which is then the cycle of
  // the fired bits at the pins.
  logic [2:0] overflow_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_ready   <= 1'b0;
      commit_done    <= 1'b0;
      overflow_delay <= '0;
    end else begin
      bitmap_ready   <= last_beat;
      commit_done    <= last_beat && head_commit;
      overflow_delay <= {overflow_delay[1:0], last_beat && last_overflow};
    end
  end

  assign overflow_seen = overflow_delay[2];

endmodule
