// ===========================================================================
// trf_merge_pkg.sv : back-to-back merges reported by the lane monitor
// ===========================================================================

package trf_merge_pkg;

  localparam int MAX_LANES = 64;
  localparam int MAX_SHOWN = 8;

  // Set only where tb/trf_merge_monitor.sv is compiled in
  bit    monitor_bound = 1'b0;
  int    merge_count [MAX_LANES];
  string merge_text  [MAX_LANES];

  function automatic void record_merge(input int lane, input int cycle, input int entry);
    if (lane < 0 || lane >= MAX_LANES) begin
      return;
    end
    merge_count[lane]++;
    if (merge_count[lane] > 1 && merge_count[lane] <= MAX_SHOWN) begin
      merge_text[lane] = {merge_text[lane], ", "};
    end
    if (merge_count[lane] <= MAX_SHOWN) begin
      merge_text[lane] = {merge_text[lane], $sformatf("cycle %0d entry %0d", cycle, entry)};
    end
  endfunction

endpackage
