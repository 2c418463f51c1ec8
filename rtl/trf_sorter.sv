// ===========================================================================
// trf_sorter.sv : streaming top-K list of one candidate stream
// ===========================================================================

module trf_sorter #(
  parameter int K = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [24:0]      in_obj0,
  input  logic [24:0]      in_obj1,
  input  logic             clear,
  output logic [K-1:0][24:0] list
);

  // The pair in the insert stage goes into the list in one cycle. Its rank
  // comparisons were made a cycle earlier against the list of that cycle and
  // are carried through the same selection as the entries, so the loop holds
  // only the selection and never a comparator.

  // ---------------------------------------------------------------------------
  // Insert stage registers
  // ---------------------------------------------------------------------------

  logic [24:0]  pair_a;
  logic [24:0]  pair_b;
  logic         pair_a_first;
  logic [K-1:0] ahead_a;
  logic [K-1:0] ahead_b;
  logic         pair_valid;

  // ---------------------------------------------------------------------------
  // Selection of each new entry
  // ---------------------------------------------------------------------------

  logic [K-1:0] keep_a;
  logic [K-1:0] keep_b;
  logic [K-1:0] edge_a;
  logic [K-1:0] edge_b;
  logic [K-1:0] take_same;
  logic [K-1:0] take_up1;
  logic [K-1:0] take_up2;
  logic [K-1:0] take_a;
  logic [K-1:0] take_b;

  // An invalid pair ranks behind every entry: its rank registers are all
  // ones, loaded so when the pair stage empties and at reset, which keeps
  // pair_valid out of the loop.
  assign keep_a = ahead_a;
  assign keep_b = ahead_b;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      edge_a[j] = (j == 0 ? 1'b1 : keep_a[j-1]) && !keep_a[j];
      edge_b[j] = (j == 0 ? 1'b1 : keep_b[j-1]) && !keep_b[j];
    end
  end

  always_comb begin
    for (int j = 0; j < K; j++) begin
      take_same[j] = keep_a[j] && keep_b[j];
      take_up1[j]  = j >= 1 && (keep_a[j-1] ^ keep_b[j-1]);
      take_up2[j]  = j >= 2 && !keep_a[j-2] && !keep_b[j-2];
      take_a[j]    = (pair_a_first && edge_a[j]) || (!pair_a_first && j >= 1 && edge_a[j-1]);
      take_b[j]    = (!pair_a_first && edge_b[j]) || (pair_a_first && j >= 1 && edge_b[j-1]);
    end
  end

  // ---------------------------------------------------------------------------
  // New list
  // ---------------------------------------------------------------------------

  logic [K-1:0][24:0] next_list;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      next_list[j] = ({25{take_same[j]}} & list[j])
                   | ({25{take_a[j]}} & pair_a)
                   | ({25{take_b[j]}} & pair_b);
      if (j >= 1) begin
        next_list[j] = next_list[j] | ({25{take_up1[j]}} & list[j-1]);
      end
      if (j >= 2) begin
        next_list[j] = next_list[j] | ({25{take_up2[j]}} & list[j-2]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rank comparisons of the next pair
  // ---------------------------------------------------------------------------

  logic [K-1:0] list_ge_c;
  logic [K-1:0] list_ge_d;
  logic         a_ge_c;
  logic         b_ge_c;
  logic         a_ge_d;
  logic         b_ge_d;
  logic [K-1:0] next_ahead_c;
  logic [K-1:0] next_ahead_d;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      list_ge_c[j] = list[j][24:15] >= in_obj0[24:15];
      list_ge_d[j] = list[j][24:15] >= in_obj1[24:15];
    end
  end

  assign a_ge_c = pair_a[24:15] >= in_obj0[24:15];
  assign b_ge_c = pair_b[24:15] >= in_obj0[24:15];
  assign a_ge_d = pair_a[24:15] >= in_obj1[24:15];
  assign b_ge_d = pair_b[24:15] >= in_obj1[24:15];

  // Comparisons against the list after this cycle's insert
  always_comb begin
    for (int j = 0; j < K; j++) begin
      next_ahead_c[j] = (take_same[j] && list_ge_c[j])
                      || (take_a[j] && a_ge_c)
                      || (take_b[j] && b_ge_c);
      next_ahead_d[j] = (take_same[j] && list_ge_d[j])
                      || (take_a[j] && a_ge_d)
                      || (take_b[j] && b_ge_d);
      if (j >= 1) begin
        next_ahead_c[j] = next_ahead_c[j] || (take_up1[j] && list_ge_c[j-1]);
        next_ahead_d[j] = next_ahead_d[j] || (take_up1[j] && list_ge_d[j-1]);
      end
      if (j >= 2) begin
        next_ahead_c[j] = next_ahead_c[j] || (take_up2[j] && list_ge_c[j-2]);
        next_ahead_d[j] = next_ahead_d[j] || (take_up2[j] && list_ge_d[j-2]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  logic pair_clk;

  trf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid || pair_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_a       <= in_obj0;
    pair_b       <= in_obj1;
    pair_a_first <= in_obj0[24:15] >= in_obj1[24:15];
    if (!rst_n || !in_valid) begin
      ahead_a <= '1;
      ahead_b <= '1;
    end else begin
      ahead_a <= next_ahead_c;
      ahead_b <= next_ahead_d;
    end
  end

  logic list_clk;

  trf_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (pair_valid || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (!rst_n || clear) begin
      list <= '0;
    end else begin
      list <= next_list;
    end
  end

endmodule
