// Lane configuration bus and lane reset, one stage out to every lane and one stage back.
module config_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CORE SIDE
  input  logic [7:0]       cfg_req,
  input  logic             cfg_write,
  input  logic [5:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  input  logic [7:0]       lane_run,
  input  logic [7:0][4:0]  lane_shift,
  output logic [7:0]       cfg_ack,
  output logic [7:0]       cfg_error,
  output logic [7:0][31:0] cfg_rdata,

  // LANE SIDE
  output logic             lane_rst_n,
  output logic [7:0]       lane_cfg_req,
  output logic             lane_cfg_write,
  output logic [5:0]       lane_cfg_addr,
  output logic [31:0]      lane_cfg_wdata,
  output logic [7:0]       lane_cfg_run,
  output logic [7:0][4:0]  lane_cfg_shift,
  input  logic [7:0]       lane_cfg_ack,
  input  logic [7:0]       lane_cfg_error,
  input  logic [7:0][31:0] lane_cfg_rdata
);

  // LANE RESET
  logic lane_reset_q;

  always_ff @(posedge clk) begin
    lane_reset_q <= rst_n;
  end

  // OUTWARD STAGE
  // cfg_run takes the same stage as cfg_req, and with it a lane sees a new run bit in the
  // same cycle as the first beat that steering sent with that bit.
  logic [7:0]      bus_req_q;
  logic            bus_write_q;
  logic [5:0]      bus_addr_q;
  logic [31:0]     bus_wdata_q;
  logic [7:0]      bus_run_q;
  logic [7:0][4:0] bus_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_req_q   <= '0;
      bus_run_q   <= '0;
      bus_shift_q <= '0;
    end else begin
      bus_req_q   <= cfg_req;
      bus_run_q   <= lane_run;
      bus_shift_q <= lane_shift;
    end
  end

  always_ff @(posedge clk) begin
    bus_write_q <= cfg_write;
    bus_addr_q  <= cfg_addr;
    bus_wdata_q <= cfg_wdata;
  end

  // RETURN STAGE
  // A lane's answer is only read with its ack, so its data registers are clocked only then.
  logic [7:0]       return_ack_q;
  logic [7:0]       return_error;
  logic [7:0][31:0] return_rdata;
  logic [7:0]       return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ack_q <= '0;
    end else begin
      return_ack_q <= lane_cfg_ack;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_return
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_cfg_ack[l]),
      .test_enable (scan_en),
      .gated_clk   (return_clk[l])
    );

    logic        error_q;
    logic [31:0] rdata_q;

    always_ff @(posedge return_clk[l]) begin
      error_q <= lane_cfg_error[l];
      rdata_q <= lane_cfg_rdata[l];
    end

    assign return_error[l] = error_q;
    assign return_rdata[l] = rdata_q;
  end

  // OUTPUTS
  assign lane_rst_n     = lane_reset_q;
  assign lane_cfg_req   = bus_req_q;
  assign lane_cfg_write = bus_write_q;
  assign lane_cfg_addr  = bus_addr_q;
  assign lane_cfg_wdata = bus_wdata_q;
  assign lane_cfg_run   = bus_run_q;
  assign lane_cfg_shift = bus_shift_q;
  assign cfg_ack        = return_ack_q;
  assign cfg_error      = return_error;
  assign cfg_rdata      = return_rdata;

endmodule
