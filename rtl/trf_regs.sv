// ===========================================================================
// trf_regs.sv : register file and window configuration in the core domain
// ===========================================================================

module trf_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  window_rst_n,
  input  logic        count_rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  input  logic        bc_start,
  output logic        commit_send,
  input  logic        commit_done,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        synced,
  input  logic [2:0]  dropped_beats,
  input  logic        crossing_close,
  input  logic        accept_lost,
  input  logic        overflow_seen,
  output logic        orbit_changed,
  output logic [11:0] orbit_length
);

  localparam logic [31:0] ID_VALUE    = 32'h54524601;
  localparam logic [11:0] ORBIT_RESET = 12'd3564;
  localparam logic [11:0] ORBIT_MIN   = 12'd512;
  localparam logic [5:0]  CFG_COMMIT  = 6'd63;

  // Words 5 to 7 of a window are unmapped and read as 0
  localparam logic [7:0][31:0] WORD_MASK = {
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h7FFF_7FFF,
    32'h03FF_FFFF,
    32'h03FF_FFFF,
    32'h03FF_03FF,
    32'h0000_01FF
  };

  // ---------------------------------------------------------------------------
  // Request from the register clock domain
  // ---------------------------------------------------------------------------

  // The request stages deliver a pulse of one clk cycle, and the request is
  // performed in that cycle
  logic perform;

  assign perform = request_valid;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [11:0] address;
  logic        at_id;
  logic        at_status;
  logic        at_commit;
  logic        at_orbit;
  logic        at_lanes;
  logic        at_dropped;
  logic        at_crossings;
  logic        at_lost;
  logic        at_overflows;
  logic        at_window;
  logic [2:0]  window;
  logic [2:0]  word;

  assign address      = {request_address, 2'b00};
  assign at_id        = address == 12'h000;
  assign at_status    = address == 12'h004;
  assign at_commit    = address == 12'h008;
  assign at_orbit     = address == 12'h00C;
  assign at_lanes     = address == 12'h010;
  assign at_dropped   = address == 12'h020;
  assign at_crossings = address == 12'h024;
  assign at_lost      = address == 12'h028;
  assign at_overflows = address == 12'h02C;
  assign window       = address[7:5];
  assign word         = address[4:2];
  assign at_window    = address[11:8] == 4'h1 && word <= 3'd4;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  logic        pending;
  logic        armed;
  logic [31:0] byte_mask;
  logic [11:0] orbit_merged;
  logic [4:0][31:0] window_old;
  logic [31:0] window_merged;
  logic [31:0] window_read;
  logic        write_commit;
  logic        write_orbit;
  logic        write_window;
  logic        write_error;
  logic        read_error;

  assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  assign orbit_merged  = (orbit_length & ~byte_mask[11:0]) | (request_data[11:0] & byte_mask[11:0]);
  assign window_merged = ((window_read & ~byte_mask) | (request_data & byte_mask)) & WORD_MASK[word];

  assign write_commit = perform && request_write && at_commit && !pending;
  assign write_orbit  = perform && request_write && at_orbit && orbit_merged >= ORBIT_MIN;
  assign write_window = perform && request_write && at_window && !pending;
  assign write_error  = !(write_commit || write_orbit || write_window);

  assign read_error = !(at_id || at_status || at_orbit || at_lanes || at_dropped
                        || at_crossings || at_lost || at_overflows || at_window);

  // ---------------------------------------------------------------------------
  // Window readback copy
  // ---------------------------------------------------------------------------

  logic [7:0][7:0][31:0] windows;

  assign window_old = windows[window][4:0];

  for (genvar w = 0; w < 8; w++) begin : g_window
    assign windows[w][7:5] = '0;

    for (genvar k = 0; k < 5; k++) begin : g_word
      logic word_clk;

      trf_clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((write_window && window == 3'(w) && word == 3'(k)) || !window_rst_n[w]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      // Bits outside the word's fields are constant 0. A cleared strobe keeps
      // the bit's own value, so the write does not pass the readback mux.
      for (genvar b = 0; b < 32; b++) begin : g_bit
        if (WORD_MASK[k][b]) begin : g_field
          logic field;

          always_ff @(posedge word_clk) begin
            if (!window_rst_n[w]) begin
              field <= 1'b0;
            end else if (request_strobe[b / 8]) begin
              field <= request_data[b];
            end
          end

          assign windows[w][k][b] = field;
        end else begin : g_zero
          assign windows[w][k][b] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  // The commit leaves with the first broadcast beat after it, so it reaches
  // every tile seven beats ahead of that crossing's swap.
  assign commit_send = armed && bc_start;

  // STATUS is read one cycle after the perform, so it shows pending one
  // cycle late to agree with the writes that the perform refuses.
  logic status_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      status_pending <= 1'b0;
      armed          <= 1'b0;
    end else begin
      status_pending <= pending;
      if (write_commit) begin
        pending <= 1'b1;
      end else if (commit_done) begin
        pending <= 1'b0;
      end
      if (write_commit) begin
        armed <= 1'b1;
      end else if (commit_send) begin
        armed <= 1'b0;
      end
    end
  end

  // Root register of the configuration bus. A window write leaves in the
  // cycle after it is performed, merged with the readback word of that cycle;
  // the request registers hold for the whole register clock cycle.
  logic window_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_written <= 1'b0;
      cfg_we         <= 1'b0;
    end else begin
      window_written <= write_window;
      cfg_we         <= window_written || commit_send;
    end
  end

  logic cfg_clk;

  trf_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (window_written || commit_send),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (commit_send) begin
      cfg_addr  <= CFG_COMMIT;
      cfg_wdata <= '0;
    end else begin
      cfg_addr  <= {window, word};
      cfg_wdata <= window_merged;
    end
  end

  // ---------------------------------------------------------------------------
  // Orbit length
  // ---------------------------------------------------------------------------

  logic orbit_clk;

  trf_clock_gate u_orbit_gate (
    .clk         (clk),
    .enable      (write_orbit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (orbit_clk)
  );

  always_ff @(posedge orbit_clk) begin
    if (!rst_n) begin
      orbit_length <= ORBIT_RESET;
    end else begin
      orbit_length <= orbit_merged;
    end
  end

  // Loads the orbit stages toward the ring and readout
  always_ff @(posedge clk) begin
    orbit_changed <= write_orbit || !rst_n;
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Each counter is two halves of 16 bits. The carry into the high half is
  // known from the low half's top bits and the increment, so both halves
  // count in the same cycle and a read sees a whole value.
  logic [3:0][31:0] counters;
  logic [3:0][2:0]  increments;

  assign increments[0] = dropped_beats;
  assign increments[1] = 3'(crossing_close);
  assign increments[2] = 3'(accept_lost);
  assign increments[3] = 3'(overflow_seen);

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic        count_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic [15:0] high_next;
    logic        carry;

    assign high_next = count_high + 16'd1;
    assign carry     = &count_low[15:3] && {1'b0, count_low[2:0]} + {1'b0, increments[c]} >= 4'd8;

    trf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (increments[c] != 3'd0 || !count_rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!count_rst_n) begin
        count_low  <= '0;
        count_high <= '0;
      end else begin
        count_low  <= count_low + 16'(increments[c]);
        if (carry) begin
          count_high <= high_next;
        end
      end
    end

    assign counters[c] = {count_high, count_low};
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  // The perform registers the error, the source of the read data and the
  // readback word. The slave takes the data one clk cycle later, at its next
  // edge, from the registers that the source names.
  localparam int SOURCES = 9;

  logic [SOURCES-1:0] read_source;
  logic [4:0]         word_select;
  logic [4:0][31:0]   window_words;
  logic               response_clk;

  trf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // The response leaves for the slave in the cycle after the perform. It
  // follows the request pulse, so it needs no reset.
  always_ff @(posedge clk) begin
    response_valid <= perform;
  end

  // A request met by the core reset is answered SLVERR
  always_ff @(posedge response_clk) begin
    response_error <= !rst_n || (request_write ? write_error : read_error);
    if (!rst_n || request_write) begin
      read_source <= '0;
    end else begin
      read_source <= {at_window, at_overflows, at_lost, at_crossings, at_dropped,
                      at_lanes, at_orbit, at_status, at_id};
    end
    for (int k = 0; k < 5; k++) begin
      word_select[k] <= word == 3'(k);
    end
    window_words <= window_old;
  end

  // The perform takes the five words of the addressed window, and the word is
  // chosen in the cycle after, to keep the window decode short.
  always_comb begin
    window_read = '0;
    for (int k = 0; k < 5; k++) begin
      window_read = window_read | ({32{word_select[k]}} & window_words[k]);
    end
  end

  always_comb begin
    response_data = '0;
    if (read_source[0]) begin
      response_data = response_data | ID_VALUE;
    end
    if (read_source[1]) begin
      response_data = response_data | {30'd0, synced, status_pending};
    end
    if (read_source[2]) begin
      response_data = response_data | {20'd0, orbit_length};
    end
    if (read_source[3]) begin
      response_data = response_data | 32'(LANES);
    end
    if (read_source[4]) begin
      response_data = response_data | counters[0];
    end
    if (read_source[5]) begin
      response_data = response_data | counters[1];
    end
    if (read_source[6]) begin
      response_data = response_data | counters[2];
    end
    if (read_source[7]) begin
      response_data = response_data | counters[3];
    end
    if (read_source[8]) begin
      response_data = response_data | window_read;
    end
  end

endmodule
