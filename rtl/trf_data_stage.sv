// ===========================================================================
// trf_data_stage.sv : one gated register stage of a data bus
// ===========================================================================

module trf_data_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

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
