// APB4 slave on pclk that passes each access to the core by a four-phase handshake.
module apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,

  // APB PINS
  input  logic        psel,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE TO THE CORE
  output logic        req,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  output logic [3:0]  req_strobe,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_up
);

  // PIN REGISTERS
  // The words stop loading at the edge that starts an access, so the request holds the samples
  // taken with the psel_q that started it. A master reset by presetn may change its pins
  // before this bridge leaves its own reset, and the core must not see that.
  logic        psel_q;
  logic        pwrite_q;
  logic [15:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;
  logic        words_load;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= psel;
    end
  end

  always_ff @(posedge pclk) begin
    if (words_load) begin
      pwrite_q <= pwrite;
      paddr_q  <= paddr;
      pwdata_q <= pwdata;
      pstrb_q  <= pstrb;
    end
  end

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_up_sync;

  sync_cell u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_cell u_core_up_sync (
    .clk (pclk),
    .d   (core_up),
    .q   (core_up_sync)
  );

  // ACCESS STATE
  // WAIT ignores psel_q for at least one cycle, because the pin registers still show the
  // access that has just completed. DOWN holds pready and pslverr high, so that every access
  // made while the core is in reset is refused in its first access cycle.
  typedef enum logic [1:0] {
    BRIDGE_IDLE = 2'd0,
    BRIDGE_BUSY = 2'd1,
    BRIDGE_WAIT = 2'd2,
    BRIDGE_DOWN = 2'd3
  } bridge_state_t;

  bridge_state_t state_q;
  bridge_state_t state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      BRIDGE_IDLE: begin
        if (!core_up_sync) begin
          state_next = BRIDGE_DOWN;
        end else if (psel_q) begin
          state_next = BRIDGE_BUSY;
        end
      end
      BRIDGE_BUSY: begin
        if (ack_sync) begin
          state_next = BRIDGE_WAIT;
        end else if (!core_up_sync) begin
          state_next = BRIDGE_DOWN;
        end
      end
      BRIDGE_WAIT: begin
        if (!ack_sync) begin
          state_next = BRIDGE_IDLE;
        end
      end
      BRIDGE_DOWN: begin
        if (core_up_sync) begin
          state_next = BRIDGE_WAIT;
        end
      end
    endcase
  end

  // RESPONSE
  logic        answer;
  logic        refuse;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign words_load = (state_next != BRIDGE_BUSY);
  assign answer     = (state_q == BRIDGE_BUSY) & ack_sync;
  assign refuse     = (state_next == BRIDGE_DOWN);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q   <= BRIDGE_WAIT;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      state_q   <= state_next;
      req_q     <= (state_next == BRIDGE_BUSY);
      pready_q  <= answer | refuse;
      pslverr_q <= (answer & ack_error) | refuse;
      prdata_q  <= {32{answer}} & ack_rdata;
    end
  end

  // OUTPUTS
  assign prdata     = prdata_q;
  assign pready     = pready_q;
  assign pslverr    = pslverr_q;
  assign req        = req_q;
  assign req_addr   = paddr_q;
  assign req_wdata  = pwdata_q;
  assign req_write  = pwrite_q;
  assign req_strobe = pstrb_q;

  // ASSERTIONS
  request_held: assert property (@(posedge pclk) disable iff (!rst_n)
    !req_q || $stable({pwrite_q, paddr_q, pwdata_q, pstrb_q}));

endmodule
