// ===========================================================================
// trf_read_stage.sv : SRAM column capture and read data shift stage
// ===========================================================================

module trf_read_stage (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [1:0]        capture,
  input  logic [1:0][127:0] rdata,
  input  logic              shift_valid,
  input  logic [127:0]      shift_data,
  output logic              valid,
  output logic [127:0]      data
);

  // The column's word is taken in the cycle after its read, when one row's
  // capture is set. Otherwise the stage passes on the word of the stage
  // before, so the columns reach the south end one a cycle.
  logic load;

  assign load = |capture || shift_valid;

  // Like a spine stage's control, valid flushes behind the ring's reset
  always_ff @(posedge clk) begin
    valid <= load;
  end

  logic data_clk;

  trf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (capture[1]) begin
      data <= rdata[1];
    end else if (capture[0]) begin
      data <= rdata[0];
    end else begin
      data <= shift_data;
    end
  end

endmodule
