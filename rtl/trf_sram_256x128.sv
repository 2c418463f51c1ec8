// ===========================================================================
// trf_sram_256x128.sv : registered wrapper of the 256 x 128 SRAM macro
// ===========================================================================

module trf_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         read_done
);

  // ---------------------------------------------------------------------------
  // Command registers at the macro's pins
  // ---------------------------------------------------------------------------

  // The enables flush behind the ring's reset, as the command stages do
  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;

  always_ff @(posedge clk) begin
    macro_ce  <= ce;
    macro_we  <= we;
    read_done <= macro_ce && !macro_we;
  end

  logic addr_clk;

  trf_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    macro_addr <= addr;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
