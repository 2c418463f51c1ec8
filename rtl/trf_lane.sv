// ===========================================================================
// trf_lane.sv : pair-test lane with mass, distance and windows
// ===========================================================================

module trf_lane #(
  parameter int LANES      = 2,
  parameter int LANE       = 0,
  parameter bit TRACK_LAST = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       tile_id,
  input  logic             start,
  input  logic             clear,
  input  logic [31:0][24:0] bank,

  // Active windows
  input  logic [7:0]       win_enable,
  input  logic [7:0][1:0]  win_type_a,
  input  logic [7:0][1:0]  win_type_b,
  input  logic [7:0][1:0]  win_qual_min_a,
  input  logic [7:0][1:0]  win_qual_min_b,
  input  logic [7:0][9:0]  win_pt_min_a,
  input  logic [7:0][9:0]  win_pt_min_b,
  input  logic [7:0][25:0] win_mass2_min,
  input  logic [7:0][25:0] win_mass2_max,
  input  logic [7:0][14:0] win_dr2_min,
  input  logic [7:0][14:0] win_dr2_max,

  // Accumulated results
  output logic             box_last,
  output logic [3:0]       entry_valid,
  output logic [3:0][3:0]  entry_eta_lo,
  output logic [3:0][3:0]  entry_eta_hi,
  output logic [3:0][4:0]  entry_phi_lo,
  output logic [3:0][5:0]  entry_phi_end,
  output logic             overflow,
  output logic [7:0]       fired
);

  import trf_tables_pkg::*;

  localparam logic [5:0] STEP = 6'(LANES);

  // Stages: 0 issue, 1 operands, 2 differences, 3 tables, 4 partial
  // products, 5 partial sums, 6 mass, 7 windows, 8 box
  logic [7:0] valid;
  logic       issue;

  // -------------------------------------------------------------------------
  // Pair issue
  // -------------------------------------------------------------------------
  // Pair p of the tile is pair g = 16p + t of the triangle in row order. Row i
  // starts at pair S(i) = 31i - i(i - 1)/2, and pair g has column
  // g - S(i) + i + 1. The row search compares the last issued pair against
  // row starts less one step, so that no adder stands before it.
  localparam int ROWS = 31;

  function automatic int row_start(input int row);
    return 31 * row - row * (row - 1) / 2;
  endfunction

  function automatic logic [4:0] column_step(input int row);
    return 5'(16 * LANES - row_start(row) + row + 1);
  endfunction

  logic [5:0]      pair_q;
  logic [5:0]      pair_next;
  logic [8:0]      issued;
  logic [ROWS-1:0] past_start;
  logic [ROWS-1:0] in_row;
  logic [4:0]      row_next;
  logic [4:0]      step_next;
  logic [8:0]      first_pair;
  logic [4:0]      first_row;
  logic [4:0]      first_column;
  logic [4:0]      index_a;
  logic [4:0]      index_b;
  logic            clk_issue;

  assign pair_next = start ? 6'(LANE) : pair_q + STEP;
  assign issued    = {pair_q[4:0], tile_id};

  // Next pair, one step after the last one
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      past_start[row] = int'(issued) >= row_start(row) - 16 * LANES;
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS - 1; row++) begin
      in_row[row] = past_start[row] & ~past_start[row + 1];
    end
    in_row[ROWS - 1] = past_start[ROWS - 1];
  end

  always_comb begin
    row_next  = '0;
    step_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_next  = row_next | ({5{in_row[row]}} & 5'(row));
      step_next = step_next | ({5{in_row[row]}} & column_step(row));
    end
  end

  // First pair of the lane, rows 0 and 1 only
  assign first_pair   = {5'(LANE), tile_id};
  assign first_row    = first_pair >= 9'd31 ? 5'd1 : 5'd0;
  assign first_column = first_pair >= 9'd31 ? first_pair[4:0] + 5'd3 : first_pair[4:0] + 5'd1;

  trf_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (start | valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    pair_q <= pair_next;
    if (start) begin
      index_a <= first_row;
      index_b <= first_column;
    end else begin
      index_a <= row_next;
      index_b <= issued[4:0] + step_next;
    end
  end

  assign issue = start | (valid[0] && pair_next <= 6'd30);

  // -------------------------------------------------------------------------
  // Stage flags
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], issue};
    end
  end

  // Only the lane with the final pair of the tile marks it for the drain.
  if (TRACK_LAST) begin : g_last
    logic [8:0] last;
    logic       issue_last;

    assign issue_last = pair_next + STEP > 6'd30;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= '0;
      end else begin
        last <= {last[7:0], issue & issue_last};
      end
    end

    assign box_last = last[8];
  end else begin : g_no_last
    assign box_last = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Stage 1: operands
  // -------------------------------------------------------------------------
  logic [24:0] object_a;
  logic [24:0] object_b;
  logic [1:0]  type_a1;
  logic [1:0]  type_b1;
  logic        clk_operand;

  // Object type from its index: jets, e/gamma, taus, muons
  function automatic logic [1:0] type_of(input logic [4:0] index);
    if (index < 5'd10) begin
      return 2'd0;
    end else if (index < 5'd18) begin
      return 2'd1;
    end else if (index < 5'd26) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  trf_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    object_a <= bank[index_a];
    object_b <= bank[index_b];
    type_a1  <= type_of(index_a);
    type_b1  <= type_of(index_b);
  end

  // -------------------------------------------------------------------------
  // Stage 2: differences
  // -------------------------------------------------------------------------
  logic [9:0]  pt_a2;
  logic [9:0]  pt_b2;
  logic [1:0]  qual_a2;
  logic [1:0]  qual_b2;
  logic [1:0]  type_a2;
  logic [1:0]  type_b2;
  logic [3:0]  eta_cell_a2;
  logic [3:0]  eta_cell_b2;
  logic [4:0]  phi_cell_a2;
  logic [4:0]  phi_cell_b2;
  logic [6:0]  deta2;
  logic [5:0]  dphi2;
  logic [13:0] pt_digit_low2;
  logic [12:0] pt_digit_mid2;
  logic [12:0] pt_digit_high2;
  logic [6:0]  eta_a;
  logic [6:0]  eta_b;
  logic [5:0]  phi_a;
  logic [5:0]  phi_b;
  logic [5:0]  phi_distance;
  logic        clk_difference;

  assign eta_a        = object_a[14:8];
  assign eta_b        = object_b[14:8];
  assign phi_a        = object_a[7:2];
  assign phi_b        = object_b[7:2];
  assign phi_distance = (phi_a > phi_b) ? phi_a - phi_b : phi_b - phi_a;

  trf_clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_difference)
  );

  always_ff @(posedge clk_difference) begin
    pt_a2       <= object_a[24:15];
    pt_b2       <= object_b[24:15];
    qual_a2     <= object_a[1:0];
    qual_b2     <= object_b[1:0];
    type_a2     <= type_a1;
    type_b2     <= type_b1;
    eta_cell_a2 <= eta_a[6:3];
    eta_cell_b2 <= eta_b[6:3];
    phi_cell_a2 <= phi_a[5:1];
    phi_cell_b2 <= phi_b[5:1];
    deta2       <= (eta_a > eta_b) ? eta_a - eta_b : eta_b - eta_a;
    dphi2       <= (phi_distance > 6'd32) ? 6'd0 - phi_distance : phi_distance;
    pt_digit_low2  <= 14'(object_a[18:15] * object_b[24:15]);
    pt_digit_mid2  <= 13'(object_a[21:19] * object_b[24:15]);
    pt_digit_high2 <= 13'(object_a[24:22] * object_b[24:15]);
  end

  // -------------------------------------------------------------------------
  // Stage 3: tables
  // -------------------------------------------------------------------------
  logic [9:0]  pt_a3;
  logic [9:0]  pt_b3;
  logic [1:0]  qual_a3;
  logic [1:0]  qual_b3;
  logic [1:0]  type_a3;
  logic [1:0]  type_b3;
  logic [3:0]  eta_cell_a3;
  logic [3:0]  eta_cell_b3;
  logic [4:0]  phi_cell_a3;
  logic [4:0]  phi_cell_b3;
  logic [19:0] pt_product3;
  logic [14:0] cosh_minus_cos3;
  logic [6:0]  deta3;
  logic [5:0]  dphi3;
  logic [9:0]  one_minus_cos;
  logic        clk_table;

  // dphi is at most 32, so bit 5 alone selects the last entry.
  assign one_minus_cos = dphi2[5] ? ONE_MINUS_COS[32] : ONE_MINUS_COS[{1'b0, dphi2[4:0]}];

  trf_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  always_ff @(posedge clk_table) begin
    pt_a3           <= pt_a2;
    pt_b3           <= pt_b2;
    qual_a3         <= qual_a2;
    qual_b3         <= qual_b2;
    type_a3         <= type_a2;
    type_b3         <= type_b2;
    eta_cell_a3     <= eta_cell_a2;
    eta_cell_b3     <= eta_cell_b2;
    phi_cell_a3     <= phi_cell_a2;
    phi_cell_b3     <= phi_cell_b2;
    pt_product3     <= {6'd0, pt_digit_low2} + {3'd0, pt_digit_mid2, 4'd0} + {pt_digit_high2, 7'd0};
    cosh_minus_cos3 <= COSH_MINUS_ONE[deta2] + {5'd0, one_minus_cos};
    deta3           <= deta2;
    dphi3           <= dphi2;
  end

  // -------------------------------------------------------------------------
  // Stage 4: partial products
  // -------------------------------------------------------------------------
  // The 20 x 15 product is split on five 3-bit digits of D and summed over
  // the next two stages.
  logic [9:0]  pt_a4;
  logic [9:0]  pt_b4;
  logic [1:0]  qual_a4;
  logic [1:0]  qual_b4;
  logic [1:0]  type_a4;
  logic [1:0]  type_b4;
  logic [3:0]  eta_cell_a4;
  logic [3:0]  eta_cell_b4;
  logic [4:0]  phi_cell_a4;
  logic [4:0]  phi_cell_b4;
  logic [13:0] eta_square4;
  logic [12:0] phi_square4;
  logic [4:0][22:0] partial4;
  logic        clk_partial;

  trf_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    pt_a4       <= pt_a3;
    pt_b4       <= pt_b3;
    qual_a4     <= qual_a3;
    qual_b4     <= qual_b3;
    type_a4     <= type_a3;
    type_b4     <= type_b3;
    eta_cell_a4 <= eta_cell_a3;
    eta_cell_b4 <= eta_cell_b3;
    phi_cell_a4 <= phi_cell_a3;
    phi_cell_b4 <= phi_cell_b3;
    eta_square4 <= 14'(deta3 * deta3);
    phi_square4 <= 13'(dphi3 * dphi3 * 6'd6);
    for (int k = 0; k < 5; k++) begin
      partial4[k] <= 23'(pt_product3 * cosh_minus_cos3[3 * k +: 3]);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 5: partial sums
  // -------------------------------------------------------------------------
  logic [9:0]  pt_a5;
  logic [9:0]  pt_b5;
  logic [1:0]  qual_a5;
  logic [1:0]  qual_b5;
  logic [1:0]  type_a5;
  logic [1:0]  type_b5;
  logic [3:0]  eta_cell_a5;
  logic [3:0]  eta_cell_b5;
  logic [4:0]  phi_cell_a5;
  logic [4:0]  phi_cell_b5;
  logic [14:0] dr2_5;
  logic [19:0] sum_low5;
  logic [25:0] sum_high5;
  logic        clk_sum;

  trf_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    pt_a5       <= pt_a4;
    pt_b5       <= pt_b4;
    qual_a5     <= qual_a4;
    qual_b5     <= qual_b4;
    type_a5     <= type_a4;
    type_b5     <= type_b4;
    eta_cell_a5 <= eta_cell_a4;
    eta_cell_b5 <= eta_cell_b4;
    phi_cell_a5 <= phi_cell_a4;
    phi_cell_b5 <= phi_cell_b4;
    dr2_5       <= {1'b0, eta_square4} + {2'd0, phi_square4};
    sum_low5    <= 20'(({6'd0, partial4[0]} + {3'd0, partial4[1], 3'd0} + {partial4[2], 6'd0}) >> 9);
    sum_high5   <= {3'd0, partial4[3]} + {partial4[4], 3'd0};
  end

  // -------------------------------------------------------------------------
  // Stage 6: mass squared
  // -------------------------------------------------------------------------
  // The product is sum_low + (sum_high << 9), so its upper part after the
  // shift by 9 is sum_high plus the upper bits of sum_low.
  logic [9:0]  pt_a6;
  logic [9:0]  pt_b6;
  logic [1:0]  qual_a6;
  logic [1:0]  qual_b6;
  logic [1:0]  type_a6;
  logic [1:0]  type_b6;
  logic [3:0]  eta_cell_a6;
  logic [3:0]  eta_cell_b6;
  logic [4:0]  phi_cell_a6;
  logic [4:0]  phi_cell_b6;
  logic [14:0] dr2_6;
  logic [25:0] mass2_6;
  logic        clk_mass;

  trf_clock_gate u_gate_mass (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_mass)
  );

  always_ff @(posedge clk_mass) begin
    pt_a6       <= pt_a5;
    pt_b6       <= pt_b5;
    qual_a6     <= qual_a5;
    qual_b6     <= qual_b5;
    type_a6     <= type_a5;
    type_b6     <= type_b5;
    eta_cell_a6 <= eta_cell_a5;
    eta_cell_b6 <= eta_cell_b5;
    phi_cell_a6 <= phi_cell_a5;
    phi_cell_b6 <= phi_cell_b5;
    dr2_6       <= dr2_5;
    mass2_6     <= sum_high5 + {6'd0, sum_low5};
  end

  // -------------------------------------------------------------------------
  // Stage 7: window compare
  // -------------------------------------------------------------------------
  logic [7:0] pass;
  logic [7:0] pass7;
  logic [3:0] eta_cell_a7;
  logic [3:0] eta_cell_b7;
  logic [4:0] phi_cell_a7;
  logic [4:0] phi_cell_b7;
  logic       clk_window;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic leg_ab;
      logic leg_ba;
      logic in_range;

      leg_ab = (type_a6 == win_type_a[w]) && (type_b6 == win_type_b[w])
            && (pt_a6 >= win_pt_min_a[w]) && (pt_b6 >= win_pt_min_b[w])
            && (qual_a6 >= win_qual_min_a[w]) && (qual_b6 >= win_qual_min_b[w]);
      leg_ba = (type_b6 == win_type_a[w]) && (type_a6 == win_type_b[w])
            && (pt_b6 >= win_pt_min_a[w]) && (pt_a6 >= win_pt_min_b[w])
            && (qual_b6 >= win_qual_min_a[w]) && (qual_a6 >= win_qual_min_b[w]);
      in_range = (mass2_6 >= win_mass2_min[w]) && (mass2_6 <= win_mass2_max[w])
              && (dr2_6 >= win_dr2_min[w]) && (dr2_6 <= win_dr2_max[w]);

      pass[w] = win_enable[w] && (pt_a6 != 10'd0) && (pt_b6 != 10'd0) && in_range && (leg_ab || leg_ba);
    end
  end

  trf_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    pass7       <= pass;
    eta_cell_a7 <= eta_cell_a6;
    eta_cell_b7 <= eta_cell_b6;
    phi_cell_a7 <= phi_cell_a6;
    phi_cell_b7 <= phi_cell_b6;
  end

  // -------------------------------------------------------------------------
  // Stage 8: box
  // -------------------------------------------------------------------------
  logic       box_valid8;
  logic [7:0] pass8;
  logic [3:0] box_eta_lo8;
  logic [3:0] box_eta_hi8;
  logic [4:0] box_phi_lo8;
  logic [5:0] box_phi_end8;
  logic [4:0] phi_span;
  logic       clk_box;

  assign phi_span = phi_cell_b7 - phi_cell_a7;

  trf_clock_gate u_gate_box (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_box)
  );

  always_ff @(posedge clk_box) begin
    pass8 <= pass7;
    if (eta_cell_a7 < eta_cell_b7) begin
      box_eta_lo8 <= eta_cell_a7;
      box_eta_hi8 <= eta_cell_b7;
    end else begin
      box_eta_lo8 <= eta_cell_b7;
      box_eta_hi8 <= eta_cell_a7;
    end
    if (phi_span <= 5'd16) begin
      box_phi_lo8  <= phi_cell_a7;
      box_phi_end8 <= {1'b0, phi_cell_a7} + {1'b0, phi_span};
    end else begin
      box_phi_lo8  <= phi_cell_b7;
      box_phi_end8 <= {1'b0, phi_cell_b7} + {1'b0, 5'd0 - phi_span};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid8 <= 1'b0;
    end else begin
      box_valid8 <= valid[7] && (pass7 != 8'd0);
    end
  end

  // -------------------------------------------------------------------------
  // Accumulator
  // -------------------------------------------------------------------------
  trf_accumulator u_acc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .box_valid     (box_valid8),
    .box_eta_lo    (box_eta_lo8),
    .box_eta_hi    (box_eta_hi8),
    .box_phi_lo    (box_phi_lo8),
    .box_phi_end   (box_phi_end8),
    .box_pass      (pass8),
    .entry_valid   (entry_valid),
    .entry_eta_lo  (entry_eta_lo),
    .entry_eta_hi  (entry_eta_hi),
    .entry_phi_lo  (entry_phi_lo),
    .entry_phi_end (entry_phi_end),
    .overflow      (overflow),
    .fired         (fired)
  );

endmodule
