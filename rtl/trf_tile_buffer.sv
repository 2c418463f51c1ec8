// ===========================================================================
// trf_tile_buffer.sv : fill and active banks of the broadcast objects
// ===========================================================================

module trf_tile_buffer (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              bc_valid,
  input  logic [2:0]        bc_beat,
  input  logic [3:0][24:0]  bc_obj,
  output logic              swap,
  output logic [31:0][24:0] bank
);

  // -------------------------------------------------------------------------
  // Fill bank
  // -------------------------------------------------------------------------
  // Beats 0 to 6 wait in the fill bank. Beat 7 goes straight to the active
  // bank at the swap, together with the fill bank, so objects 28 to 31 need
  // no fill storage and the lanes read the active bank without a bank select.
  logic [27:0][24:0] fill;

  for (genvar b = 0; b < 7; b++) begin : g_beat
    logic             clk_beat;
    logic [3:0][24:0] objects;

    assign fill[4 * b +: 4] = objects;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (bc_valid && bc_beat == 3'(b)),
      .test_enable (scan_en),
      .gated_clk   (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      objects <= bc_obj;
    end
  end

  // -------------------------------------------------------------------------
  // Active bank
  // -------------------------------------------------------------------------
  logic clk_active;

  assign swap = bc_valid && bc_beat == 3'd7;

  trf_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    bank[27:0] <= fill;
    for (int o = 0; o < 4; o++) begin
      bank[28 + o] <= bc_obj[o];
    end
  end

endmodule
