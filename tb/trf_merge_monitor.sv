// ===========================================================================
// trf_merge_monitor.sv : accumulator merges of each lane, RTL only
// ===========================================================================

`timescale 1ns/1ps

module trf_merge_monitor #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] tile_id,
  input logic       clear,
  input logic       box_valid,
  input logic [3:0] merge_into,
  input logic [3:0] allocate
);

  import trf_merge_pkg::*;

  int         edges;
  logic [3:0] written;

  initial begin
    monitor_bound = 1'b1;
    edges         = 0;
    written       = '0;
  end

  // A merge is back to back when the entry that takes the box was written
  // by the box of the cycle before, so the entry's loop closed in one cycle.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && box_valid === 1'b1 && (merge_into & written) != '0) begin
      for (int e = 0; e < 4; e++) begin
        if (merge_into[e]) begin
          record_merge(int'(tile_id) * LANES + LANE, edges, e);
        end
      end
    end
    if (rst_n === 1'b1 && clear !== 1'b1 && box_valid === 1'b1) begin
      written = merge_into | allocate;
    end else begin
      written = '0;
    end
    edges++;
  end

endmodule

bind trf_lane trf_merge_monitor #(
  .LANES (LANES),
  .LANE  (LANE)
) u_merge_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .tile_id    (tile_id),
  .clear      (clear),
  .box_valid  (u_acc.box_valid),
  .merge_into (u_acc.merge_into),
  .allocate   (u_acc.allocate)
);
