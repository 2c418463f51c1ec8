// ===========================================================================
// trf_port_stage.sv : port register stage with a reset valid
// ===========================================================================

module trf_port_stage #(
  parameter int WIDTH   = 1,
  parameter int CONTROL = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [CONTROL-1:0] control_in,
  input  logic [WIDTH-1:0]   data_in,
  output logic [CONTROL-1:0] control_out,
  output logic [WIDTH-1:0]   data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // Data follows its pins every cycle and counts only with the valid
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
