// ===========================================================================
// trf_broadcast.sv : frozen lists sent as eight beats of four
// ===========================================================================

module trf_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             close,
  input  logic [9:0][24:0] jets,
  input  logic [7:0][24:0] egammas,
  input  logic [7:0][24:0] taus,
  input  logic [5:0][24:0] muons,
  output logic             bc_valid,
  output logic [2:0]       bc_beat,
  output logic [3:0][24:0] bc_obj,
  output logic             sort_clear,
  output logic             start
);

  // Object index order: jets 0 to 9, e/gamma 10 to 17, taus 18 to 25,
  // muons 26 to 31
  logic [31:0][24:0] objects;

  assign objects = {muons, taus, egammas, jets};

  // ---------------------------------------------------------------------------
  // Start, when the last pair of the crossing is in the lists
  // ---------------------------------------------------------------------------

  logic close_sorted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_sorted <= 1'b0;
      start        <= 1'b0;
    end else begin
      close_sorted <= close;
      start        <= close_sorted;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat counter
  // ---------------------------------------------------------------------------

  logic [2:0] count;
  logic       active;
  logic       load;

  assign load       = start || active;
  assign sort_clear = active && count == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      active   <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      if (load) begin
        count <= count + 3'd1;
      end
      active   <= load && count != 3'd7;
      bc_valid <= load;
    end
  end

  // ---------------------------------------------------------------------------
  // Root register of the broadcast bus
  // ---------------------------------------------------------------------------

  logic beat_clk;

  trf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bc_beat <= count;
    for (int i = 0; i < 4; i++) begin
      bc_obj[i] <= objects[{count, 2'(i)}];
    end
  end

endmodule
