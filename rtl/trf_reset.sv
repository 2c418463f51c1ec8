// ===========================================================================
// trf_reset.sv : synchronous reset pipelines of both clock domains
// ===========================================================================

module trf_reset #(
  parameter int NORTH_COPIES = 6,
  parameter int SOUTH_COPIES = 2
) (
  input  logic                    clk,
  input  logic                    axil_clk,
  input  logic                    rst_n,
  input  logic                    axil_rst_n,
  output logic                    core_early_rst_n,
  output logic                    core_output_rst_n,
  output logic                    south_port_rst_n,
  output logic [SOUTH_COPIES-1:0] south_rst_n,
  output logic                    north_port_rst_n,
  output logic [NORTH_COPIES-1:0] north_rst_n,
  output logic                    axil_early_rst_n,
  output logic                    axil_slave_rst_n
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // rst_n sampled in cycle n reaches the port logic in cycle n + 3: the port
  // valid registers clear from the third stage, the logic behind them from
  // the fourth. Output registers clear from the second stage, so that they
  // are 0 from cycle n + 3 at the pins.
  always_ff @(posedge clk) begin
    core_early_rst_n <= rst_n;
  end

  // South band: the pins, the readout and the ring
  always_ff @(posedge clk) begin
    core_output_rst_n <= core_early_rst_n;
    south_port_rst_n  <= core_output_rst_n;
    south_rst_n       <= {SOUTH_COPIES{south_port_rst_n}};
  end

  // North half: the same stages, spread along the spine so that no stage
  // drives farther than about a third of the die. The second stage sits
  // beside the SRAM block, the port stage beside tile rows 2 to 3, and the
  // copies beside their units.
  logic north_stage2;

  always_ff @(posedge clk) begin
    north_stage2     <= core_early_rst_n;
    north_port_rst_n <= north_stage2;
    north_rst_n      <= {NORTH_COPIES{north_port_rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Register interface reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    axil_early_rst_n <= axil_rst_n;
    axil_slave_rst_n <= axil_early_rst_n;
  end

endmodule
