// ===========================================================================
// trf_ring.sv : readout ring head, written bits and SRAM access
// ===========================================================================

module trf_ring (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [11:0]         orbit_length,
  input  logic                crossing_open,
  input  logic [11:0]         write_bcid,
  input  logic                write_coming,
  input  logic [511:0]        bitmap,
  input  logic                read_memory,
  input  logic [8:0]          read_slot,
  output logic [11:0]         read_head_bcid,
  output logic [8:0]          read_head,
  output logic                read_written,
  output logic                write_row_busy,
  output logic                write_row,
  output logic [511:0]        packet,
  output logic [1:0]          sram_ce,
  output logic [1:0]          sram_we,
  output logic [1:0][7:0]     sram_addr,
  output logic [511:0]        sram_wdata,
  input  logic [1:0][511:0]   sram_rdata
);

  localparam int IDLE_CYCLES = 17920;

  // ---------------------------------------------------------------------------
  // Ring head and written bits
  // ---------------------------------------------------------------------------

  logic [8:0]   head;
  logic [11:0]  head_bcid;
  logic [511:0] written;

  // ---------------------------------------------------------------------------
  // Next write
  // ---------------------------------------------------------------------------

  // The union signals the last return beat three cycles ahead of the write;
  // the ring keeps its own copies of the timing and the bcid, so that none
  // of its paths starts in the union.
  logic        write_soon;
  logic        write_next;
  logic [11:0] next_bcid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_soon <= 1'b0;
      write_next <= 1'b0;
    end else begin
      write_soon <= write_coming;
      write_next <= write_soon;
    end
  end

  always_ff @(posedge clk) begin
    next_bcid <= write_bcid;
  end

  // ---------------------------------------------------------------------------
  // Step of the next write
  // ---------------------------------------------------------------------------

  // The step runs every cycle from the oldest crossing in flight. Writes are
  // 35 cycles apart, so its stages have settled long before each write.

  // Stage 1: the difference and both corrections
  logic signed [12:0] difference;
  logic signed [12:0] difference_up;
  logic signed [12:0] difference_down;

  always_ff @(posedge clk) begin
    difference      <= $signed({1'b0, next_bcid}) - $signed({1'b0, head_bcid});
    difference_up   <= $signed({1'b0, next_bcid}) - $signed({1'b0, head_bcid}) + $signed({1'b0, orbit_length});
    difference_down <= $signed({1'b0, next_bcid}) - $signed({1'b0, head_bcid}) - $signed({1'b0, orbit_length});
  end

  // Stage 2: step, target slot and how far the clear reaches
  logic signed [12:0] step;
  logic [8:0]         slot;
  logic               slot_wraps;
  logic               clear_range;
  logic               clear_all;

  always_comb begin
    if (difference < 0) begin
      step = difference_up;
    end else if (difference_down >= 0) begin
      step = difference_down;
    end else begin
      step = difference;
    end
  end

  always_ff @(posedge clk) begin
    {slot_wraps, slot} <= {1'b0, head} + {1'b0, step[8:0]};
    clear_range        <= step > 0 && step < 512;
    clear_all          <= step >= 512;
  end

  // Stage 3: digit decodes of the head and the target slot
  logic [2:0][7:0] head_above;
  logic [2:1][7:0] head_equal;
  logic [2:0][7:0] slot_above;
  logic [2:0][7:0] slot_equal;
  logic            range_wraps;
  logic            range_clear;
  logic            range_all;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      for (int v = 0; v < 8; v++) begin
        head_above[d][v] <= 3'(v) > head[3*d +: 3];
        slot_above[d][v] <= 3'(v) > slot[3*d +: 3];
        slot_equal[d][v] <= 3'(v) == slot[3*d +: 3];
      end
    end
    for (int d = 1; d < 3; d++) begin
      for (int v = 0; v < 8; v++) begin
        head_equal[d][v] <= 3'(v) == head[3*d +: 3];
      end
    end
    range_wraps <= slot_wraps;
    range_clear <= clear_range;
    range_all   <= clear_all;
  end

  // ---------------------------------------------------------------------------
  // Written-bit update
  // ---------------------------------------------------------------------------

  // Slots after the head up to the target slot are cleared and the target
  // slot is set, from thermometers of both over the 512 slots.
  logic [63:0]  head_low_above;
  logic [63:0]  slot_low_above;
  logic [511:0] after_head;
  logic [511:0] after_slot;
  logic [511:0] at_slot;
  logic [511:0] cleared;
  logic         idle_clear;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      head_low_above[i] = head_above[1][i / 8] || (head_equal[1][i / 8] && head_above[0][i % 8]);
      slot_low_above[i] = slot_above[1][i / 8] || (slot_equal[1][i / 8] && slot_above[0][i % 8]);
    end
    for (int i = 0; i < 512; i++) begin
      after_head[i] = head_above[2][i / 64] || (head_equal[2][i / 64] && head_low_above[i % 64]);
      after_slot[i] = slot_above[2][i / 64] || (slot_equal[2][i / 64] && slot_low_above[i % 64]);
      at_slot[i]    = slot_equal[2][i / 64] && slot_equal[1][(i / 8) % 8] && slot_equal[0][i % 8];
      if (range_wraps) begin
        cleared[i] = range_all || (range_clear && (after_head[i] || !after_slot[i]));
      end else begin
        cleared[i] = range_all || (range_clear && after_head[i] && !after_slot[i]);
      end
    end
  end

  logic written_clk;

  trf_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_next || idle_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n || idle_clear) begin
      written <= '0;
    end else begin
      written <= (written & ~cleared) | at_slot;
    end
  end

  logic head_clk;

  trf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (write_next || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head      <= '0;
      head_bcid <= '0;
    end else begin
      head      <= slot;
      head_bcid <= next_bcid;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle time-out
  // ---------------------------------------------------------------------------

  // crossing_open comes one cycle after the opening, so the count starts at 2
  // and the clear lands exactly IDLE_CYCLES after the opening.
  logic [14:0] idle_count;
  logic        idle_running;

  assign idle_clear = idle_running && idle_count == 15'(IDLE_CYCLES - 1);

  logic idle_clk;

  trf_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (crossing_open || idle_running || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (!rst_n) begin
      idle_count   <= '0;
      idle_running <= 1'b0;
    end else if (crossing_open) begin
      idle_count   <= 15'd2;
      idle_running <= 1'b1;
    end else begin
      idle_count   <= idle_count + 15'd1;
      idle_running <= !idle_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring state as a read will see it
  // ---------------------------------------------------------------------------

  // A read in cycle r sees every write before r. The readout computes its age
  // two cycles ahead and its slot one cycle ahead, so they take the head that
  // a write pending in between will leave.
  assign read_head_bcid = (write_soon || write_next) ? next_bcid : head_bcid;
  assign read_head      = write_next ? slot : head;
  assign read_written   = written[read_slot];
  assign write_row_busy = write_next;
  assign write_row      = slot[8];

  // ---------------------------------------------------------------------------
  // SRAM rows, write first
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sram_we[r]   = write_next && slot[8] == 1'(r);
      sram_ce[r]   = sram_we[r] || (read_memory && read_slot[8] == 1'(r));
      sram_addr[r] = sram_we[r] ? slot[7:0] : read_slot[7:0];
    end
  end

  assign sram_wdata = bitmap;

  // ---------------------------------------------------------------------------
  // Packet buffer, captured in the cycle after the read
  // ---------------------------------------------------------------------------

  logic read_done;
  logic read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_memory;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= read_slot[8];
  end

  logic packet_clk;

  trf_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= sram_rdata[read_row];
  end

endmodule
