// ===========================================================================
// trf_axil.sv : AXI4-Lite slave in the register clock domain
// ===========================================================================

module trf_axil (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        early_rst_n,
  input  logic        rst_n,
  input  logic        core_early_rst_n,
  input  logic        core_output_rst_n,
  input  logic        scan_en,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        request_pulse,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // axil_clk cycles from the handshake to the response's arrival from the
  // register file, over two request and two response stages
  localparam logic [1:0] RESPONSE_WAIT = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    READ_READY,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Transaction sequence
  // ---------------------------------------------------------------------------

  // Readies are raised one cycle after the valids are seen, a write ahead of
  // a read, and never while either reset is about to act. After a core reset
  // both of its first two stages must be high again, so that a waiting
  // request is taken no earlier than cycle m + 4. The request leaves
  // for the core in the first clk cycle after the handshake and its response
  // is taken three axil_clk edges after the handshake.
  logic       phase;
  logic       request_valid;
  logic       start_ok;
  logic       write_take;
  logic       read_take;
  logic [1:0] wait_count;
  logic       response_due;
  logic       core_reset_seen;

  assign start_ok     = early_rst_n && core_early_rst_n && core_output_rst_n;
  assign write_take   = state == WRITE_READY && axil_awvalid && axil_wvalid;
  assign read_take    = state == READ_READY && axil_arvalid;
  assign response_due = state == WAIT && wait_count == RESPONSE_WAIT;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      axil_awready  <= 1'b0;
      axil_wready   <= 1'b0;
      axil_arready  <= 1'b0;
      axil_bvalid   <= 1'b0;
      axil_rvalid   <= 1'b0;
      request_valid <= 1'b0;
      phase         <= 1'b0;
      wait_count    <= '0;
    end else begin
      phase <= !phase;
      case (state)
        IDLE: begin
          if (start_ok && axil_awvalid && axil_wvalid) begin
            axil_awready <= 1'b1;
            axil_wready  <= 1'b1;
            state        <= WRITE_READY;
          end else if (start_ok && axil_arvalid) begin
            axil_arready <= 1'b1;
            state        <= READ_READY;
          end
        end
        WRITE_READY: begin
          axil_awready  <= 1'b0;
          axil_wready   <= 1'b0;
          request_valid <= write_take;
          wait_count    <= '0;
          state         <= write_take ? WAIT : IDLE;
        end
        READ_READY: begin
          axil_arready  <= 1'b0;
          request_valid <= read_take;
          wait_count    <= '0;
          state         <= read_take ? WAIT : IDLE;
        end
        WAIT: begin
          request_valid <= 1'b0;
          wait_count    <= wait_count + 2'd1;
          if (response_due && request_write) begin
            axil_bvalid <= 1'b1;
            state       <= WRITE_RESPONSE;
          end else if (response_due) begin
            axil_rvalid <= 1'b1;
            state       <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            state       <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (axil_rready) begin
            axil_rvalid <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A core reset that acts while the transaction is under way makes its
  // response SLVERR with data 0, whether or not the core performed it. The
  // core reset's port register is sampled at the handshake and at every edge
  // until the response is taken.
  always_ff @(posedge axil_clk) begin
    core_reset_seen <= !core_early_rst_n || (state == WAIT && core_reset_seen);
  end

  // ---------------------------------------------------------------------------
  // Request pulse in the core clock domain
  // ---------------------------------------------------------------------------

  // axil_clk is clk / 2 with aligned rising edges. The phase bit toggles on
  // every axil_clk edge, so it differs from its clk copy only in the first
  // clk cycle of each axil_clk cycle: the request pulse is one clk cycle long.
  logic phase_seen;

  always_ff @(posedge clk) begin
    phase_seen <= phase;
  end

  assign request_pulse = request_valid && phase != phase_seen;

  // ---------------------------------------------------------------------------
  // Request registers, loaded by the handshake
  // ---------------------------------------------------------------------------

  logic request_clk;

  trf_clock_gate u_request_gate (
    .clk         (axil_clk),
    .enable      (write_take || read_take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= write_take;
    if (write_take) begin
      request_address <= axil_awaddr[11:2];
    end else begin
      request_address <= axil_araddr[11:2];
    end
    request_data   <= axil_wdata;
    request_strobe <= axil_wstrb;
  end

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------

  logic response_clk;

  trf_clock_gate u_response_gate (
    .clk         (axil_clk),
    .enable      (response_due || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  logic response_failed;

  assign response_failed = response_error || core_reset_seen || !core_early_rst_n;

  // The response codes are reset so that no control output is unknown
  // before the first response
  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      axil_bresp <= OKAY;
      axil_rresp <= OKAY;
    end else begin
      axil_bresp <= response_failed ? SLVERR : OKAY;
      axil_rresp <= response_failed ? SLVERR : OKAY;
    end
    axil_rdata <= (request_write || response_failed) ? 32'd0 : response_data;
  end

endmodule
