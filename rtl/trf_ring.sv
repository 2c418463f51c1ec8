// ===========================================================================
// trf_ring.sv : readout ring head, written bits and SRAM access
// ===========================================================================

module trf_ring #(
  parameter int OPEN_DELAY = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [11:0]         orbit_length,
  input  logic                crossing_open,
  input  logic [11:0]         write_bcid,
  input  logic                write_soon,
  input  logic                read_memory,
  input  logic [8:0]          read_slot,
  output logic [11:0]         read_head_bcid,
  output logic [12:0]         read_head_up,
  output logic [12:0]         read_head_down,
  output logic [8:0]          read_head,
  output logic                read_written,
  output logic [1:0]          write_row_busy,
  output logic [511:0]        packet,
  output logic [1:0]          sram_ce,
  output logic [1:0]          sram_we,
  output logic [1:0][7:0]     sram_addr,
  input  logic                arrival_valid,
  input  logic [127:0]        arrival_data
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

  // The fire stages bring the last return beat one cycle ahead of the write,
  // and the bcid of the oldest crossing in flight every cycle. The ring keeps
  // its own copy of the bcid, so that none of its paths starts in a stage.
  logic        write_next;
  logic [11:0] next_bcid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next <= 1'b0;
    end else begin
      write_next <= write_soon;
    end
  end

  // Both corrections by the orbit length are added here, so that each
  // difference of the step has two terms.
  logic signed [12:0] next_up;
  logic signed [12:0] next_down;

  always_ff @(posedge clk) begin
    next_bcid <= write_bcid;
    next_up   <= $signed({1'b0, write_bcid}) + $signed({1'b0, orbit_length});
    next_down <= $signed({1'b0, write_bcid}) - $signed({1'b0, orbit_length});
  end

  // ---------------------------------------------------------------------------
  // Step of the next write
  // ---------------------------------------------------------------------------

  // The step runs every cycle from the oldest crossing in flight. Writes are
  // 35 cycles apart, so its stages have settled long before each write.

  // Stage 1: the difference and both corrections, each of two terms
  logic signed [12:0] difference;
  logic signed [12:0] difference_up;
  logic signed [12:0] difference_down;

  always_ff @(posedge clk) begin
    difference      <= $signed({1'b0, next_bcid}) - $signed({1'b0, head_bcid});
    difference_up   <= next_up - $signed({1'b0, head_bcid});
    difference_down <= next_down - $signed({1'b0, head_bcid});
  end

  // Stage 2: target slot and how far the clear reaches, for all three
  // differences at once, then the one that is the step
  logic [2:0]       pick;
  logic [2:0][12:0] candidates;
  logic [9:0]       slot_sum;
  logic             candidate_range;
  logic             candidate_all;
  logic [8:0]       slot;
  logic             slot_wraps;
  logic             clear_range;
  logic             clear_all;

  assign candidates = {difference_down, difference_up, difference};
  assign pick[1]    = difference < 0;
  assign pick[2]    = !pick[1] && difference_down >= 0;
  assign pick[0]    = !pick[1] && !pick[2];

  always_comb begin
    slot_sum        = '0;
    candidate_range = 1'b0;
    candidate_all   = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (pick[c]) begin
        slot_sum        = slot_sum | ({1'b0, head} + {1'b0, candidates[c][8:0]});
        candidate_range = candidate_range | ($signed(candidates[c]) > 0 && $signed(candidates[c]) < 512);
        candidate_all   = candidate_all | ($signed(candidates[c]) >= 512);
      end
    end
  end

  // The decodes of stage 3 take their own copy of the slot
  logic [8:0] decode_slot;

  always_ff @(posedge clk) begin
    {slot_wraps, slot} <= slot_sum;
    decode_slot        <= slot_sum[8:0];
    clear_range        <= candidate_range;
    clear_all          <= candidate_all;
  end

  // Stage 3: thermometers of the head and the target slot over the low six
  // bits, and decodes of the top three. The decodes and the range flags are
  // registered once for every block of 16 slots, so that none drives more
  // than 32 of the 512 slot updates.
  localparam int BLOCKS = 32;

  logic [63:0]       head_low_above;
  logic [63:0]       slot_low_above;
  logic [63:0]       slot_low_equal;
  logic [BLOCKS-1:0] head_top_above;
  logic [BLOCKS-1:0] head_top_equal;
  logic [BLOCKS-1:0] slot_top_above;
  logic [BLOCKS-1:0] slot_top_equal;
  logic [BLOCKS-1:0] range_wraps;
  logic [BLOCKS-1:0] range_clear;
  logic [BLOCKS-1:0] range_all;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      head_low_above[i] <= 6'(i) > head[5:0];
      slot_low_above[i] <= 6'(i) > decode_slot[5:0];
      slot_low_equal[i] <= 6'(i) == decode_slot[5:0];
    end
    for (int b = 0; b < BLOCKS; b++) begin
      head_top_above[b] <= 3'(b / 4) > head[8:6];
      head_top_equal[b] <= 3'(b / 4) == head[8:6];
      slot_top_above[b] <= 3'(b / 4) > decode_slot[8:6];
      slot_top_equal[b] <= 3'(b / 4) == decode_slot[8:6];
      range_wraps[b]    <= slot_wraps;
      range_clear[b]    <= clear_range;
      range_all[b]      <= clear_all;
    end
  end

  // ---------------------------------------------------------------------------
  // Written-bit update
  // ---------------------------------------------------------------------------

  // Slots after the head up to the target slot are cleared and the target
  // slot is set, from thermometers of both over the 512 slots.
  logic [511:0] after_head;
  logic [511:0] after_slot;
  logic [511:0] at_slot;
  logic [511:0] cleared;
  logic         idle_clear;

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      after_head[i] = head_top_above[i / 16] || (head_top_equal[i / 16] && head_low_above[i % 64]);
      after_slot[i] = slot_top_above[i / 16] || (slot_top_equal[i / 16] && slot_low_above[i % 64]);
      at_slot[i]    = slot_top_equal[i / 16] && slot_low_equal[i % 64];
      if (range_wraps[i / 16]) begin
        cleared[i] = range_all[i / 16] || (range_clear[i / 16] && (after_head[i] || !after_slot[i]));
      end else begin
        cleared[i] = range_all[i / 16] || (range_clear[i / 16] && after_head[i] && !after_slot[i]);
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

  // crossing_open comes OPEN_DELAY cycles after the opening, so the count
  // starts one above that and the clear lands exactly IDLE_CYCLES after the
  // opening.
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
      idle_count   <= 15'(OPEN_DELAY + 1);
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
  // The head's bcid is also kept plus and minus the orbit length, so that
  // the readout's age takes two terms. The corrected copies follow the head
  // at a write and the orbit length one cycle late.
  logic signed [12:0] head_up;
  logic signed [12:0] head_down;

  always_ff @(posedge clk) begin
    if (write_next) begin
      head_up   <= next_up;
      head_down <= next_down;
    end else begin
      head_up   <= $signed({1'b0, head_bcid}) + $signed({1'b0, orbit_length});
      head_down <= $signed({1'b0, head_bcid}) - $signed({1'b0, orbit_length});
    end
  end

  assign read_head_bcid = (write_soon || write_next) ? next_bcid : head_bcid;
  assign read_head_up   = (write_soon || write_next) ? next_up : head_up;
  assign read_head_down = (write_soon || write_next) ? next_down : head_down;
  assign read_head      = write_next ? slot : head;
  assign read_written   = written[read_slot];

  // The row of the write, registered with the write itself from the slot,
  // which holds still around a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row_busy <= '0;
    end else begin
      write_row_busy[0] <= write_soon && !slot[8];
      write_row_busy[1] <= write_soon && slot[8];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM rows, write first
  // ---------------------------------------------------------------------------

  // The commands pass the same stages to every SRAM, writes and reads alike,
  // so the macros see them in the ring's order.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sram_we[r]   = write_row_busy[r];
      sram_ce[r]   = sram_we[r] || (read_memory && read_slot[8] == 1'(r));
      sram_addr[r] = sram_we[r] ? slot[7:0] : read_slot[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Packet buffer
  // ---------------------------------------------------------------------------

  // The read stages deliver the columns one a cycle, column 3 first, so
  // column 0 is shifted in last and lands in the lowest word.
  logic packet_clk;

  trf_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (arrival_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= {packet[383:0], arrival_data};
  end

endmodule
