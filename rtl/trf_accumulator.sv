// ===========================================================================
// trf_accumulator.sv : four-entry region accumulator of one lane
// ===========================================================================

module trf_accumulator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,
  input  logic            box_valid,
  input  logic [3:0]      box_eta_lo,
  input  logic [3:0]      box_eta_hi,
  input  logic [4:0]      box_phi_lo,
  input  logic [5:0]      box_phi_end,
  input  logic [7:0]      box_pass,
  output logic [3:0]      entry_valid,
  output logic [3:0][3:0] entry_eta_lo,
  output logic [3:0][3:0] entry_eta_hi,
  output logic [3:0][4:0] entry_phi_lo,
  output logic [3:0][5:0] entry_phi_end,
  output logic            overflow,
  output logic [7:0]      fired
);

  // A phi arc is held as its first cell and its end, phi_lo + phi_len, not
  // reduced modulo 32 (0 to 62). Every test of the merge then compares held
  // values, and no sum lies inside the loop.

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  // The whole accumulator runs on one gate whose enable comes straight from
  // registers. Entries are selected by data multiplexers below, never by a
  // gate, so the merge loop keeps the full cycle.
  logic clk_acc;

  trf_clock_gate u_gate (
    .clk         (clk),
    .enable      (box_valid | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_acc)
  );

  // -------------------------------------------------------------------------
  // Overlap tests and merged candidates
  // -------------------------------------------------------------------------
  logic [5:0] box_ring_end;

  // End of the whole ring from the box's first cell
  assign box_ring_end = {1'b0, box_phi_lo} + 6'd31;

  logic [3:0]      hit;
  logic [3:0][3:0] merged_eta_lo;
  logic [3:0][3:0] merged_eta_hi;
  logic [3:0][4:0] merged_phi_lo;
  logic [3:0][5:0] merged_phi_end;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic       box_in_entry;
      logic       entry_in_box;
      logic       eta_overlap;
      logic [6:0] box_reach;
      logic [6:0] entry_reach;
      logic [5:0] entry_ring_end;
      logic [5:0] end_from_entry;
      logic [5:0] end_from_box;

      // Box start inside the entry's arc, or entry start inside the box's
      box_in_entry = ({1'b0, box_phi_lo} >= {1'b0, entry_phi_lo[e]} && {1'b0, box_phi_lo} <= entry_phi_end[e])
                  || {1'b1, box_phi_lo} <= entry_phi_end[e];
      entry_in_box = ({1'b0, entry_phi_lo[e]} >= {1'b0, box_phi_lo} && {1'b0, entry_phi_lo[e]} <= box_phi_end)
                  || {1'b1, entry_phi_lo[e]} <= box_phi_end;
      eta_overlap  = (box_eta_lo <= entry_eta_hi[e]) && (entry_eta_lo[e] <= box_eta_hi);

      hit[e] = box_valid && entry_valid[e] && eta_overlap && (box_in_entry || entry_in_box);

      merged_eta_lo[e] = (box_eta_lo < entry_eta_lo[e]) ? box_eta_lo : entry_eta_lo[e];
      merged_eta_hi[e] = (box_eta_hi > entry_eta_hi[e]) ? box_eta_hi : entry_eta_hi[e];

      // Each end seen from the other arc's start, one turn on where it wraps
      box_reach      = {1'b0, box_phi_end} + ((box_phi_lo < entry_phi_lo[e]) ? 7'd32 : 7'd0);
      entry_reach    = {1'b0, entry_phi_end[e]} + ((entry_phi_lo[e] < box_phi_lo) ? 7'd32 : 7'd0);
      entry_ring_end = {1'b0, entry_phi_lo[e]} + 6'd31;

      // Arc from the entry's start: the farther end, else the whole ring
      if (box_reach > {1'b0, entry_ring_end}) begin
        end_from_entry = entry_ring_end;
      end else if (box_reach > {1'b0, entry_phi_end[e]}) begin
        end_from_entry = box_reach[5:0];
      end else begin
        end_from_entry = entry_phi_end[e];
      end

      // Arc from the box's start
      if (entry_reach > {1'b0, box_ring_end}) begin
        end_from_box = box_ring_end;
      end else if (entry_reach > {1'b0, box_phi_end}) begin
        end_from_box = entry_reach[5:0];
      end else begin
        end_from_box = box_phi_end;
      end

      if (box_in_entry) begin
        merged_phi_lo[e]  = entry_phi_lo[e];
        merged_phi_end[e] = end_from_entry;
      end else begin
        merged_phi_lo[e]  = box_phi_lo;
        merged_phi_end[e] = end_from_box;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Selection
  // -------------------------------------------------------------------------
  logic [3:0] merge_into;
  logic [3:0] allocate;
  logic       any_hit;
  logic       full;

  assign any_hit = |hit;
  assign full    = &entry_valid;

  assign merge_into[0] = hit[0];
  assign merge_into[1] = hit[1] & ~hit[0];
  assign merge_into[2] = hit[2] & ~hit[1] & ~hit[0];
  assign merge_into[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];

  assign allocate[0] = box_valid & ~any_hit & ~entry_valid[0];
  assign allocate[1] = box_valid & ~any_hit & ~entry_valid[1] & entry_valid[0];
  assign allocate[2] = box_valid & ~any_hit & ~entry_valid[2] & entry_valid[1] & entry_valid[0];
  assign allocate[3] = box_valid & ~any_hit & ~entry_valid[3] & entry_valid[2] & entry_valid[1] & entry_valid[0];

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------
  // A free entry takes the box whatever the selection, because its data is
  // not read until its valid bit is set. Only the merge select is late.
  always_ff @(posedge clk_acc) begin
    for (int e = 0; e < 4; e++) begin
      if (merge_into[e]) begin
        entry_eta_lo[e]  <= merged_eta_lo[e];
        entry_eta_hi[e]  <= merged_eta_hi[e];
        entry_phi_lo[e]  <= merged_phi_lo[e];
        entry_phi_end[e] <= merged_phi_end[e];
      end else if (!entry_valid[e]) begin
        entry_eta_lo[e]  <= box_eta_lo;
        entry_eta_hi[e]  <= box_eta_hi;
        entry_phi_lo[e]  <= box_phi_lo;
        entry_phi_end[e] <= box_phi_end;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Valid bits, overflow and fired bits
  // -------------------------------------------------------------------------
  always_ff @(posedge clk_acc) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      overflow    <= 1'b0;
      fired       <= '0;
    end else if (box_valid) begin
      entry_valid <= entry_valid | allocate;
      overflow    <= overflow | (~any_hit & full);
      fired       <= fired | box_pass;
    end
  end

endmodule
