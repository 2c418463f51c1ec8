// ===========================================================================
// fakeram_256x128.v : simulation model of the 256 x 128 SRAM macro
// ===========================================================================

// Simulation model only. A clock edge with ce_in reads the addressed word to
// rd_out and writes wd_in when we_in is set; rd_out then holds the old word.
// Without ce_in, rd_out is unknown.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
