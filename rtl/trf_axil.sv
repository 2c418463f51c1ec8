// ===========================================================================
// trf_axil.sv : AXI4-Lite slave in the register clock domain
// ===========================================================================

module trf_axil (
  input  logic        axil_clk,
  input  logic        early_rst_n,
  input  logic        rst_n,
  input  logic        core_early_rst_n,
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
  output logic        phase,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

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
  // a read, and never while either reset is about to act. The core performs
  // the request in the first clk cycle of the next axil_clk cycle and its
  // response is taken at the edge after.
  logic start_ok;
  logic write_take;
  logic read_take;

  assign start_ok   = early_rst_n && core_early_rst_n;
  assign write_take = state == WRITE_READY && axil_awvalid && axil_wvalid;
  assign read_take  = state == READ_READY && axil_arvalid;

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
          state         <= write_take ? WAIT : IDLE;
        end
        READ_READY: begin
          axil_arready  <= 1'b0;
          request_valid <= read_take;
          state         <= read_take ? WAIT : IDLE;
        end
        WAIT: begin
          request_valid <= 1'b0;
          if (request_write) begin
            axil_bvalid <= 1'b1;
            state       <= WRITE_RESPONSE;
          end else begin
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
    .enable      (state == WAIT),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    axil_bresp <= response_error ? SLVERR : OKAY;
    axil_rresp <= response_error ? SLVERR : OKAY;
    axil_rdata <= request_write ? 32'd0 : response_data;
  end

endmodule
