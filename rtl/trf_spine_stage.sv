// ===========================================================================
// trf_spine_stage.sv : one register stage of a spine bus
// ===========================================================================

module trf_spine_stage #(
  parameter int WIDTH   = 1,
  parameter int CONTROL = 1
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [CONTROL-1:0] control_in,
  input  logic [WIDTH-1:0]   data_in,
  output logic [CONTROL-1:0] control_out,
  output logic [WIDTH-1:0]   data_out
);

  // Control bits run every cycle and flush to their reset value behind the
  // root, so they need no reset of their own.
  always_ff @(posedge clk) begin
    control_out <= control_in;
  end

  // Data, loaded only with a beat
  logic data_clk;

  trf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
