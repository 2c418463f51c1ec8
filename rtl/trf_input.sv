// ===========================================================================
// trf_input.sv : candidate port registers and the crossing window
// ===========================================================================

module trf_input (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       cand_valid,
  input  logic [3:0]       cand_last,
  input  logic [3:0][11:0] cand_bcid,
  input  logic [3:0][24:0] cand_obj0,
  input  logic [3:0][24:0] cand_obj1,
  output logic [3:0]       sort_valid,
  output logic [3:0][24:0] sort_obj0,
  output logic [3:0][24:0] sort_obj1,
  output logic             sort_close,
  output logic [11:0]      crossing_bcid,
  output logic             crossing_open,
  output logic [2:0]       dropped_beats,
  output logic             synced
);

  localparam int OPEN_LAST = 15;
  localparam int HOLD_LAST = 34;
  localparam int SYNC_IDLE = 16;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [3:0]       in_valid;
  logic [3:0]       in_last;
  logic [3:0][11:0] in_bcid;
  logic [3:0][24:0] in_obj0;
  logic [3:0][24:0] in_obj1;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= cand_last;
    in_bcid <= cand_bcid;
    in_obj0 <= cand_obj0;
    in_obj1 <= cand_obj1;
  end

  // ---------------------------------------------------------------------------
  // Synchronization after reset
  // ---------------------------------------------------------------------------

  logic       any_beat;
  logic [4:0] idle_count;

  assign any_beat = |in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      synced     <= 1'b0;
    end else if (!synced) begin
      if (any_beat) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 5'd1;
      end
      synced <= !any_beat && idle_count == 5'(SYNC_IDLE - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing window
  // ---------------------------------------------------------------------------

  // phase 0 is idle, 1 to 15 open, 16 to 34 held off
  logic [5:0]  phase;
  logic        open_now;
  logic        in_window;
  logic [11:0] first_bcid;
  logic [3:0]  done;
  logic [3:0]  accept;
  logic [3:0]  dropped;

  assign open_now  = synced && phase == 6'd0 && any_beat;
  assign in_window = phase != 6'd0 && phase <= 6'(OPEN_LAST);

  // At an opening every stream is compared with every other, in parallel with
  // the choice of the first stream, to keep the choice out of the compare.
  logic [3:0]      first;
  logic [3:0][3:0] same_bcid;
  logic [3:0]      open_match;
  logic [3:0]      window_match;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first[s] = in_valid[s];
      for (int t = 0; t < s; t++) begin
        first[s] = first[s] && !in_valid[t];
      end
    end
  end

  always_comb begin
    first_bcid = '0;
    for (int s = 0; s < 4; s++) begin
      first_bcid = first_bcid | ({12{first[s]}} & in_bcid[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        same_bcid[s][t] = in_bcid[s] == in_bcid[t];
      end
      open_match[s]   = |(first & same_bcid[s]);
      window_match[s] = in_bcid[s] == crossing_bcid;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      accept[s]  = in_valid[s] && ((open_now && open_match[s]) || (in_window && !done[s] && window_match[s]));
      dropped[s] = in_valid[s] && synced && !accept[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (open_now) begin
      phase <= 6'd1;
    end else if (phase == 6'(HOLD_LAST)) begin
      phase <= '0;
    end else if (phase != 6'd0) begin
      phase <= phase + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else if (open_now) begin
      done <= accept & in_last;
    end else if (in_window) begin
      done <= done | (accept & in_last);
    end
  end

  // Crossing bcid, held until the next opening
  logic bcid_clk;

  trf_clock_gate u_bcid_gate (
    .clk         (clk),
    .enable      (open_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bcid_clk)
  );

  always_ff @(posedge bcid_clk) begin
    if (!rst_n) begin
      crossing_bcid <= '0;
    end else begin
      crossing_bcid <= first_bcid;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted candidates to the sorters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid    <= '0;
      sort_close    <= 1'b0;
      crossing_open <= 1'b0;
      dropped_beats <= '0;
    end else begin
      sort_valid    <= accept;
      sort_close    <= phase == 6'(OPEN_LAST);
      crossing_open <= open_now;
      dropped_beats <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic stream_clk;

    trf_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (accept[s]),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      sort_obj0[s] <= in_obj0[s];
      sort_obj1[s] <= in_obj1[s];
    end
  end

endmodule
