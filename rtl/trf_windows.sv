// ===========================================================================
// trf_windows.sv : shadow and active algorithm windows
// ===========================================================================

module trf_windows #(
  parameter int APPLY_DELAY = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_we,
  input  logic [5:0]       cfg_addr,
  // Bit 31 holds no window field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             start,

  output logic [7:0]       win_enable,
  output logic [7:0][1:0]  win_type_a,
  output logic [7:0][1:0]  win_type_b,
  output logic [7:0][1:0]  win_qual_min_a,
  output logic [7:0][1:0]  win_qual_min_b,
  output logic [7:0][9:0]  win_pt_min_a,
  output logic [7:0][9:0]  win_pt_min_b,
  output logic [7:0][25:0] win_mass2_min,
  output logic [7:0][25:0] win_mass2_max,
  output logic [7:0][14:0] win_dr2_min,
  output logic [7:0][14:0] win_dr2_max
);

  // -------------------------------------------------------------------------
  // Commit
  // -------------------------------------------------------------------------
  // A commit seen by the start of a crossing is carried down a delay line
  // and copies shadow to active when that crossing's first pair is one
  // stage ahead of the window compare. The previous crossing's last pair
  // has passed the compare by then, even at one lane.
  logic                   commit;
  logic                   pending;
  logic [APPLY_DELAY-1:0] armed;
  logic                   apply;

  assign commit = cfg_we && cfg_addr == 6'd63;
  assign apply  = armed[APPLY_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      armed   <= '0;
    end else begin
      pending <= (pending | commit) & ~start;
      armed   <= {armed[APPLY_DELAY-2:0], start & (pending | commit)};
    end
  end

  // -------------------------------------------------------------------------
  // Shadow words
  // -------------------------------------------------------------------------
  logic [7:0][8:0]  shadow_word0;
  logic [7:0][19:0] shadow_word1;
  logic [7:0][25:0] shadow_word2;
  logic [7:0][25:0] shadow_word3;
  logic [7:0][29:0] shadow_word4;

  for (genvar w = 0; w < 8; w++) begin : g_window
    logic [4:0]  write;
    logic [4:0]  clk_word;
    logic [8:0]  word0;
    logic [19:0] word1;
    logic [25:0] word2;
    logic [25:0] word3;
    logic [29:0] word4;

    assign shadow_word0[w] = word0;
    assign shadow_word1[w] = word1;
    assign shadow_word2[w] = word2;
    assign shadow_word3[w] = word3;
    assign shadow_word4[w] = word4;

    for (genvar k = 0; k < 5; k++) begin : g_word
      assign write[k] = cfg_we && cfg_addr == 6'(w * 8 + k);

      trf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_word[k])
      );
    end

    always_ff @(posedge clk_word[0]) begin
      if (!rst_n) begin
        word0 <= '0;
      end else begin
        word0 <= cfg_wdata[8:0];
      end
    end

    always_ff @(posedge clk_word[1]) begin
      if (!rst_n) begin
        word1 <= '0;
      end else begin
        word1 <= {cfg_wdata[25:16], cfg_wdata[9:0]};
      end
    end

    always_ff @(posedge clk_word[2]) begin
      if (!rst_n) begin
        word2 <= '0;
      end else begin
        word2 <= cfg_wdata[25:0];
      end
    end

    always_ff @(posedge clk_word[3]) begin
      if (!rst_n) begin
        word3 <= '0;
      end else begin
        word3 <= cfg_wdata[25:0];
      end
    end

    always_ff @(posedge clk_word[4]) begin
      if (!rst_n) begin
        word4 <= '0;
      end else begin
        word4 <= {cfg_wdata[30:16], cfg_wdata[14:0]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Active copy
  // -------------------------------------------------------------------------
  logic clk_active;

  trf_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    for (int w = 0; w < 8; w++) begin
      if (!rst_n) begin
        win_enable[w]     <= 1'b0;
        win_type_a[w]     <= '0;
        win_type_b[w]     <= '0;
        win_qual_min_a[w] <= '0;
        win_qual_min_b[w] <= '0;
        win_pt_min_a[w]   <= '0;
        win_pt_min_b[w]   <= '0;
        win_mass2_min[w]  <= '0;
        win_mass2_max[w]  <= '0;
        win_dr2_min[w]    <= '0;
        win_dr2_max[w]    <= '0;
      end else begin
        win_enable[w]     <= shadow_word0[w][0];
        win_type_a[w]     <= shadow_word0[w][2:1];
        win_type_b[w]     <= shadow_word0[w][4:3];
        win_qual_min_a[w] <= shadow_word0[w][6:5];
        win_qual_min_b[w] <= shadow_word0[w][8:7];
        win_pt_min_a[w]   <= shadow_word1[w][9:0];
        win_pt_min_b[w]   <= shadow_word1[w][19:10];
        win_mass2_min[w]  <= shadow_word2[w];
        win_mass2_max[w]  <= shadow_word3[w];
        win_dr2_min[w]    <= shadow_word4[w][14:0];
        win_dr2_max[w]    <= shadow_word4[w][29:15];
      end
    end
  end

endmodule
