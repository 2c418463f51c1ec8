// ===========================================================================
// trf_readout.sv : accept queue, status and readout link
// ===========================================================================

module trf_readout #(
  parameter int ACCEPT_DELAY = 4,
  parameter int DATA_WAIT    = 7
) (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         output_rst_n,
  input  logic         scan_en,
  input  logic         l1a_valid,
  input  logic [11:0]  l1a_bcid,
  input  logic         rdo_ready,
  output logic         rdo_valid,
  output logic [127:0] rdo_data,
  output logic         rdo_last,
  input  logic [11:0]  orbit_length,
  input  logic [11:0]  read_head_bcid,
  input  logic [12:0]  read_head_up,
  input  logic [12:0]  read_head_down,
  input  logic [8:0]   read_head,
  input  logic         read_written,
  input  logic [1:0]   write_row_busy,
  input  logic [511:0] packet,
  output logic         read_memory,
  output logic [8:0]   read_slot,
  output logic         accept_lost
);

  localparam int QUEUE = 16;

  // The head register holds one accept, so the store never fills; it keeps a
  // power-of-two size for plain wrapping pointers.
  localparam int STORE = 16;
  localparam logic [1:0] GOOD      = 2'd0;
  localparam logic [1:0] UNWRITTEN = 2'd1;
  localparam logic [1:0] STALE     = 2'd2;

  // ---------------------------------------------------------------------------
  // Landing registers of the accept stages
  // ---------------------------------------------------------------------------

  // An accept lands here ACCEPT_DELAY cycles after its port register
  logic        accept_valid;
  logic [11:0] accept_bcid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= l1a_valid;
    end
  end

  always_ff @(posedge clk) begin
    accept_bcid <= l1a_bcid;
  end

  // ---------------------------------------------------------------------------
  // Queue occupancy and lost accepts
  // ---------------------------------------------------------------------------

  // An accept counts from its sampling until its last beat is taken. The take
  // is registered first, so an accept in the cycle of a take still finds the
  // finished packet in the queue. Accepts land ACCEPT_DELAY cycles after
  // their sampling, so the take leaves the count as many cycles late and
  // every accept is judged against the queue as it stood at its sampling.
  logic [4:0]              occupancy;
  logic                    packet_done;
  logic [ACCEPT_DELAY-1:0] done_delay;
  logic                    incoming;
  logic [7:0]              lost_since;
  logic                    lost;

  assign lost     = accept_valid && occupancy == 5'(QUEUE);
  assign incoming = accept_valid && !lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy   <= '0;
      done_delay  <= '0;
      lost_since  <= '0;
      accept_lost <= 1'b0;
    end else begin
      accept_lost <= lost;
      done_delay  <= {done_delay[ACCEPT_DELAY-2:0], packet_done};
      occupancy   <= occupancy + 5'(incoming) - 5'(done_delay[ACCEPT_DELAY-1]);
      if (incoming) begin
        lost_since <= '0;
      end else if (lost && lost_since != 8'hFF) begin
        lost_since <= lost_since + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting accepts: a store behind the head register
  // ---------------------------------------------------------------------------

  logic [STORE-1:0][11:0] store_bcid;
  logic [STORE-1:0][7:0]  store_lost;
  logic [3:0]             store_write;
  logic [3:0]             store_read;
  logic [4:0]             store_level;
  logic [4:0]             level_next;
  logic                   store_ready;
  logic                   store_select;
  logic                   head_valid;
  logic [11:0]            head_bcid;
  logic [7:0]             head_lost;
  logic                   head_free;
  logic                   head_load;
  logic                   store_push;
  logic                   store_pop;
  logic                   read_go;

  assign head_free   = !head_valid || read_go;
  assign store_pop   = head_free && store_ready;
  assign head_load   = head_free && (store_ready || incoming);
  assign store_push  = incoming && !(head_free && !store_ready);

  // The level's step is chosen last, after both neighbours are formed
  logic [4:0] level_up;
  logic [4:0] level_down;

  assign level_up   = store_level + 5'd1;
  assign level_down = store_level - 5'd1;

  always_comb begin
    if (store_push && !store_pop) begin
      level_next = level_up;
    end else if (store_pop && !store_push) begin
      level_next = level_down;
    end else begin
      level_next = store_level;
    end
  end

  // Whether the store holds an accept is kept twice beside its level: one
  // copy for the control, one for the choice of the head's 20 data bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write  <= '0;
      store_read   <= '0;
      store_level  <= '0;
      store_ready  <= 1'b0;
      store_select <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      if (store_push) begin
        store_write <= store_write + 4'd1;
      end
      if (store_pop) begin
        store_read <= store_read + 4'd1;
      end
      store_level  <= level_next;
      store_ready  <= level_next != 5'd0;
      store_select <= level_next != 5'd0;
      if (head_free) begin
        head_valid <= store_ready || incoming;
      end
    end
  end

  for (genvar q = 0; q < STORE; q++) begin : g_store
    logic        entry_clk;
    logic [11:0] entry_bcid;
    logic [7:0]  entry_lost;

    trf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push && store_write == 4'(q)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bcid <= accept_bcid;
      entry_lost <= lost_since;
    end

    assign store_bcid[q] = entry_bcid;
    assign store_lost[q] = entry_lost;
  end

  logic head_clk;

  trf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_select) begin
      head_bcid <= store_bcid[store_read];
      head_lost <= store_lost[store_read];
    end else begin
      head_bcid <= accept_bcid;
      head_lost <= lost_since;
    end
  end

  // ---------------------------------------------------------------------------
  // Status pipeline of the head accept
  // ---------------------------------------------------------------------------

  // Stage 1 takes the difference to the ring head for a read two cycles later,
  // stage 2 the age and slot for a read in the next cycle; the ring hands over
  // the head that the read will see. Both restart when the head changes.
  logic signed [12:0] age_difference;
  logic signed [12:0] age_up;
  logic signed [12:0] age_down;
  logic               bcid_outside;
  logic               age_valid;
  logic signed [12:0] age;
  logic               slot_valid;
  logic               slot_stale;
  logic [11:0]        orbit_seen;

  // The ring's corrected heads take the orbit length one cycle late, and so
  // does the range check here
  always_ff @(posedge clk) begin
    orbit_seen <= orbit_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid  <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      age_valid  <= head_valid && !read_go;
      slot_valid <= age_valid && !read_go;
    end
  end

  always_ff @(posedge clk) begin
    age_difference <= $signed({1'b0, read_head_bcid}) - $signed({1'b0, head_bcid});
    age_up         <= $signed(read_head_up) - $signed({1'b0, head_bcid});
    age_down       <= $signed(read_head_down) - $signed({1'b0, head_bcid});
    bcid_outside   <= head_bcid >= orbit_seen;
  end

  always_comb begin
    if (age_difference < 0) begin
      age = age_up;
    end else if (age_down >= 0) begin
      age = age_down;
    end else begin
      age = age_difference;
    end
  end

  always_ff @(posedge clk) begin
    read_slot  <= read_head - age[8:0];
    slot_stale <= age >= 512 || bcid_outside;
  end

  // ---------------------------------------------------------------------------
  // Read cycle
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [1:0] status;

  // A stale accept has no slot, so a write never delays it and the SRAM is
  // not read for it
  assign status      = slot_stale ? STALE : (read_written ? GOOD : UNWRITTEN);
  assign read_go     = slot_valid && !busy && (slot_stale || !write_row_busy[read_slot[8]]);
  assign read_memory = read_go && !slot_stale;

  // ---------------------------------------------------------------------------
  // Output register, loaded by rdo_ready within the cycle
  // ---------------------------------------------------------------------------

  // The bitmap reaches the packet buffer DATA_WAIT + 2 cycles after the read
  // cycle: over two command stages, the SRAM's own registers, the column
  // capture and a shift of one column a cycle.
  logic         taken;
  logic         beat_free;
  logic [2:0]   data_wait;
  logic         packet_ready;
  logic         packet_good;
  logic [2:0]   next_beat;
  logic         beat_load;
  logic         output_load;
  logic [127:0] header;
  logic [127:0] beat_data;
  logic [1:0]   column;

  assign taken     = rdo_valid && rdo_ready;
  assign beat_free = !rdo_valid || taken;
  assign beat_load = busy && beat_free && packet_ready && next_beat != 3'd5 && !(taken && rdo_last);
  assign output_load = read_go || beat_load;

  assign header    = {104'd0, head_lost, 2'd0, status, head_bcid};
  assign column    = 2'(next_beat - 3'd1);
  assign beat_data = packet_good ? packet[128 * column +: 128] : 128'd0;

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      rdo_valid    <= 1'b0;
      rdo_last     <= 1'b0;
      busy         <= 1'b0;
      packet_ready <= 1'b0;
      packet_done  <= 1'b0;
      next_beat    <= '0;
      packet_good  <= 1'b0;
      data_wait    <= '0;
    end else begin
      packet_done <= taken && rdo_last;
      if (taken && rdo_last) begin
        rdo_valid    <= 1'b0;
        rdo_last     <= 1'b0;
        busy         <= 1'b0;
        packet_ready <= 1'b0;
      end else if (read_go) begin
        rdo_valid   <= 1'b1;
        rdo_last    <= 1'b0;
        busy        <= 1'b1;
        next_beat   <= 3'd1;
        packet_good <= status == GOOD;
        data_wait   <= 3'(DATA_WAIT);
      end else begin
        packet_ready <= packet_ready || (busy && data_wait == 3'd0);
        if (data_wait != 3'd0) begin
          data_wait <= data_wait - 3'd1;
        end
        if (beat_load) begin
          rdo_valid <= 1'b1;
          rdo_last  <= next_beat == 3'd4;
          next_beat <= next_beat + 3'd1;
        end else if (taken) begin
          rdo_valid <= 1'b0;
        end
      end
    end
  end

  logic data_clk;

  trf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The header is loaded only when no packet is in progress, so the choice
  // follows busy and read_go stays off the 128 data bits
  always_ff @(posedge data_clk) begin
    rdo_data <= busy ? beat_data : header;
  end

endmodule
