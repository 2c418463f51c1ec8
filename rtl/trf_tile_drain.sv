// ===========================================================================
// trf_tile_drain.sv : snapshot of lane boxes sent on the return port
// ===========================================================================

module trf_tile_drain #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        box_last,
  output logic                        clear,

  input  logic [LANES-1:0][3:0]       entry_valid,
  input  logic [LANES-1:0][3:0][3:0]  entry_eta_lo,
  input  logic [LANES-1:0][3:0][3:0]  entry_eta_hi,
  input  logic [LANES-1:0][3:0][4:0]  entry_phi_lo,
  // The arc end is read modulo 32 for the length.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][3:0][5:0]  entry_phi_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]            overflow,
  input  logic [LANES-1:0][7:0]       fired,

  output logic                        ret_valid,
  output logic [3:0]                  ret_eta_lo,
  output logic [3:0]                  ret_eta_hi,
  output logic [4:0]                  ret_phi_lo,
  output logic [4:0]                  ret_phi_len,
  output logic                        ret_overflow,
  output logic [7:0]                  ret_fired,
  output logic                        ret_last
);

  localparam int BEATS = 4 * LANES;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam logic [BEAT_BITS-1:0] FINAL_BEAT = BEAT_BITS'(BEATS - 1);

  // -------------------------------------------------------------------------
  // Snapshot
  // -------------------------------------------------------------------------
  // The lanes' last box was merged in the cycle before, so the entries are
  // final. They are copied here and the accumulators cleared at the same edge.
  logic                   clk_snapshot;
  logic [BEATS-1:0]       held_valid;
  logic [BEATS-1:0][3:0]  held_eta_lo;
  logic [BEATS-1:0][3:0]  held_eta_hi;
  logic [BEATS-1:0][4:0]  held_phi_lo;
  logic [BEATS-1:0][4:0]  held_phi_end;
  logic                   held_overflow;
  logic [7:0]             held_fired;
  logic [7:0]             fired_any;

  always_comb begin
    fired_any = '0;
    for (int l = 0; l < LANES; l++) begin
      fired_any = fired_any | fired[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= box_last;
    end
  end

  trf_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (clear),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    held_valid    <= entry_valid;
    held_eta_lo   <= entry_eta_lo;
    held_eta_hi   <= entry_eta_hi;
    held_phi_lo   <= entry_phi_lo;
    for (int b = 0; b < BEATS; b++) begin
      held_phi_end[b] <= entry_phi_end[b / 4][b % 4][4:0];
    end
    held_overflow <= |overflow;
    held_fired    <= fired_any;
  end

  // -------------------------------------------------------------------------
  // Beat sequence
  // -------------------------------------------------------------------------
  logic                 draining;
  logic [BEAT_BITS-1:0] beat;
  logic                 final_beat;

  assign final_beat = beat == FINAL_BEAT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      beat     <= '0;
    end else if (clear) begin
      draining <= 1'b1;
      beat     <= '0;
    end else if (draining) begin
      draining <= !final_beat;
      beat     <= beat + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Return port registers
  // -------------------------------------------------------------------------
  // Fields are zero outside a valid beat, so the port never shows stale boxes.
  logic       beat_valid;
  logic [4:0] beat_phi_lo;
  logic [4:0] beat_phi_len;

  assign beat_valid   = draining && held_valid[beat];
  assign beat_phi_lo  = held_phi_lo[beat];
  assign beat_phi_len = held_phi_end[beat] - beat_phi_lo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid    <= 1'b0;
      ret_eta_lo   <= '0;
      ret_eta_hi   <= '0;
      ret_phi_lo   <= '0;
      ret_phi_len  <= '0;
      ret_overflow <= 1'b0;
      ret_fired    <= '0;
      ret_last     <= 1'b0;
    end else begin
      ret_valid    <= beat_valid;
      ret_eta_lo   <= beat_valid ? held_eta_lo[beat] : 4'd0;
      ret_eta_hi   <= beat_valid ? held_eta_hi[beat] : 4'd0;
      ret_phi_lo   <= beat_valid ? beat_phi_lo : 5'd0;
      ret_phi_len  <= beat_valid ? beat_phi_len : 5'd0;
      ret_overflow <= draining && final_beat && held_overflow;
      ret_fired    <= (draining && final_beat) ? held_fired : 8'd0;
      ret_last     <= draining && final_beat;
    end
  end

endmodule
