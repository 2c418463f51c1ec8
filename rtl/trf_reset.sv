// ===========================================================================
// trf_reset.sv : synchronous reset pipelines of both clock domains
// ===========================================================================

module trf_reset #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              axil_clk,
  input  logic              rst_n,
  input  logic              axil_rst_n,
  output logic              core_early_rst_n,
  output logic              core_output_rst_n,
  output logic              core_port_rst_n,
  output logic [COPIES-1:0] core_rst_n,
  output logic              axil_early_rst_n,
  output logic              axil_slave_rst_n
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // rst_n sampled in cycle n reaches the port logic in cycle n + 3: the port
  // valid registers clear from the third stage, the logic behind them from
  // the fourth. Output registers clear from the second stage, so that they
  // are 0 from cycle n + 3 at the pins.
  logic core_stage2;

  always_ff @(posedge clk) begin
    core_early_rst_n <= rst_n;
    core_stage2      <= core_early_rst_n;
    core_port_rst_n  <= core_stage2;
  end

  assign core_output_rst_n = core_stage2;

  // Replicated copies of the last stage, one per unit
  always_ff @(posedge clk) begin
    core_rst_n <= {COPIES{core_port_rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Register interface reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    axil_early_rst_n <= axil_rst_n;
    axil_slave_rst_n <= axil_early_rst_n;
  end

endmodule
