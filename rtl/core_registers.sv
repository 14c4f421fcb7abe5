// Core side of the register map, with lane window forwarding and the handshake to the bridge.
module core_registers (
  input  logic             clk,
  input  logic             rst_n,

  // HANDSHAKE FROM THE BRIDGE
  input  logic             req,
  input  logic [15:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic             req_write,
  input  logic [3:0]       req_strobe,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             core_up,

  // STATUS
  input  logic [31:0]      dropped_beats,
  input  logic [15:0]      intg,
  input  logic             sync_pending,

  // CONFIGURATION
  output logic [7:0]       round_start,
  output logic [7:0]       lane_run,
  output logic [7:0][7:0]  lane_channel,
  output logic [7:0][4:0]  lane_shift,

  // LANE WINDOW
  output logic [7:0]       cfg_req,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0]       cfg_error,
  input  logic [7:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5346_4931;

  // CORE STATUS
  // The bridge reads this through a synchronizer. It is low for the whole core reset, which
  // lasts longer than one pclk period, so the bridge never misses a reset.
  logic core_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  // REQUEST SYNCHRONIZER
  logic req_sync;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // ACCESS STATE
  // Reset leaves the state in RESPOND with ack low, so a request that was high before the
  // reset is not served until the bridge has dropped it.
  typedef enum logic [2:0] {
    ACCESS_IDLE    = 3'd0,
    ACCESS_DECODE  = 3'd1,
    ACCESS_EXECUTE = 3'd2,
    ACCESS_LANE    = 3'd3,
    ACCESS_RESPOND = 3'd4
  } access_state_t;

  access_state_t state_q;
  access_state_t state_next;
  logic          forward_q;
  logic          lane_answer;

  assign lane_answer = |cfg_ack;

  // Unused state codes fall into the RESPOND branch, which returns to IDLE once req is low.
  always_comb begin
    state_next = state_q;
    if (state_q == ACCESS_IDLE) begin
      if (req_sync) begin
        state_next = ACCESS_DECODE;
      end
    end else if (state_q == ACCESS_DECODE) begin
      state_next = ACCESS_EXECUTE;
    end else if (state_q == ACCESS_EXECUTE) begin
      if (forward_q) begin
        state_next = ACCESS_LANE;
      end else begin
        state_next = ACCESS_RESPOND;
      end
    end else if (state_q == ACCESS_LANE) begin
      if (lane_answer) begin
        state_next = ACCESS_RESPOND;
      end
    end else begin
      if (!req_sync) begin
        state_next = ACCESS_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ACCESS_RESPOND;
    end else begin
      state_q <= state_next;
    end
  end

  // CAPTURE
  // The bridge holds these while req is high, and they stay here until the next request.
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        access_write_q;
  logic [3:0]  access_strobe_q;

  always_ff @(posedge clk) begin
    if (state_q == ACCESS_IDLE && req_sync) begin
      access_addr_q   <= req_addr;
      access_wdata_q  <= req_wdata;
      access_write_q  <= req_write;
      access_strobe_q <= req_strobe;
    end
  end

  // CONFIGURATION REGISTERS
  logic [7:0]      round_start_q;
  logic [7:0]      lane_run_q;
  logic [7:0][7:0] lane_channel_q;
  logic [7:0][4:0] lane_shift_q;

  // ADDRESS DECODE
  logic       local_page;
  logic       window_page;
  logic [3:0] window;
  logic       hit_id;
  logic       hit_config;
  logic       hit_dropped;
  logic       hit_intg;
  logic       hit_lane_ctrl;
  logic       hit_lane;
  logic       hit_broadcast;
  logic [2:0] ctrl_index;
  logic [7:0] ctrl_select;
  logic [7:0] lane_select;

  assign local_page    = (access_addr_q[15:8] == 8'h00) & (access_addr_q[1:0] == 2'b00);
  assign window_page   = (access_addr_q[11:8] == 4'h0) & (access_addr_q[1:0] == 2'b00);
  assign window        = access_addr_q[15:12];
  assign hit_id        = local_page & (access_addr_q[7:2] == 6'h00);
  assign hit_config    = local_page & (access_addr_q[7:2] == 6'h01);
  assign hit_dropped   = local_page & (access_addr_q[7:2] == 6'h02);
  assign hit_intg      = local_page & (access_addr_q[7:2] == 6'h03);
  assign hit_lane_ctrl = local_page & (access_addr_q[7:5] == 3'b010);
  assign hit_lane      = window_page & (window >= 4'd1) & (window <= 4'd8);
  assign hit_broadcast = window_page & (window == 4'd9);
  assign ctrl_index    = access_addr_q[4:2];
  assign ctrl_select   = 8'd1 << ctrl_index;
  assign lane_select   = 8'd1 << (window[2:0] - 3'd1);

  // LANE_CTRL CHECKS
  logic [7:0] new_channel;
  logic       new_run;
  logic [7:0] channel_equal;
  logic       duplicate;
  logic       renamed;

  assign new_channel = access_wdata_q[7:0];
  assign new_run     = access_wdata_q[8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      channel_equal[l] = (lane_channel_q[l] == new_channel);
    end
  end

  assign duplicate = new_run & |(lane_run_q & channel_equal & ~ctrl_select);
  assign renamed   = new_run & |(lane_run_q & ~channel_equal & ctrl_select);

  // REFUSAL AND READ DATA
  logic        known;
  logic        read_only;
  logic        strobe_bad;
  logic        refuse;
  logic [31:0] ctrl_value;
  logic [31:0] read_value;

  assign known      = hit_id | hit_config | hit_dropped | hit_intg
                    | hit_lane_ctrl | hit_lane | hit_broadcast;
  assign read_only  = hit_id | hit_dropped | hit_intg;
  assign strobe_bad = access_write_q & (access_strobe_q != 4'hF);

  assign refuse = ~known
                | strobe_bad
                | (access_write_q & read_only)
                | (access_write_q & hit_lane_ctrl & (duplicate | renamed))
                | (hit_broadcast & (~access_write_q | (|lane_run_q)));

  assign ctrl_value = {18'd0, lane_shift_q[ctrl_index], lane_run_q[ctrl_index],
                       lane_channel_q[ctrl_index]};

  assign read_value = ({32{hit_id}} & ID_VALUE)
                    | ({32{hit_config}} & {24'd0, round_start_q})
                    | ({32{hit_dropped}} & dropped_beats)
                    | ({32{hit_intg}} & {15'd0, sync_pending, intg})
                    | ({32{hit_lane_ctrl}} & ctrl_value);

  // DECODE REGISTER
  logic        refuse_q;
  logic        write_config_q;
  logic        write_ctrl_q;
  logic [7:0]  target_q;
  logic [31:0] read_value_q;

  always_ff @(posedge clk) begin
    if (state_q == ACCESS_DECODE) begin
      refuse_q       <= refuse;
      forward_q      <= (hit_lane | hit_broadcast) & ~refuse;
      write_config_q <= access_write_q & hit_config & ~refuse;
      write_ctrl_q   <= access_write_q & hit_lane_ctrl & ~refuse;
      target_q       <= hit_broadcast ? 8'hFF : lane_select;
      read_value_q   <= {32{~access_write_q & ~refuse}} & read_value;
    end
  end

  // EXECUTE
  logic execute;

  assign execute = (state_q == ACCESS_EXECUTE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_start_q  <= '0;
      lane_run_q     <= '0;
      lane_channel_q <= '0;
      lane_shift_q   <= '0;
    end else begin
      if (execute && write_config_q) begin
        round_start_q <= access_wdata_q[7:0];
      end
      if (execute && write_ctrl_q) begin
        lane_channel_q[ctrl_index] <= access_wdata_q[7:0];
        lane_run_q[ctrl_index]     <= access_wdata_q[8];
        lane_shift_q[ctrl_index]   <= access_wdata_q[13:9];
      end
    end
  end

  // LANE WINDOW ACCESS
  // Only the addressed lanes answer, so the answers are merged without a select.
  logic [7:0]  cfg_req_q;
  logic        lane_error;
  logic [31:0] lane_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_q <= '0;
    end else begin
      cfg_req_q <= {8{execute & forward_q}} & target_q;
    end
  end

  assign lane_error = |(cfg_ack & cfg_error);

  always_comb begin
    lane_rdata = '0;
    for (int l = 0; l < 8; l++) begin
      lane_rdata = lane_rdata | ({32{cfg_ack[l]}} & cfg_rdata[l]);
    end
  end

  // RESPONSE
  // The response is held while ack is high, for the bridge samples it after synchronizing ack.
  logic        finish_local;
  logic        finish_lane;
  logic        ack_q;
  logic        ack_error_q;
  logic [31:0] ack_rdata_q;

  assign finish_local = execute & ~forward_q;
  assign finish_lane  = (state_q == ACCESS_LANE) & lane_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= finish_local | finish_lane | (ack_q & req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_local) begin
      ack_error_q <= refuse_q;
      ack_rdata_q <= read_value_q;
    end else if (finish_lane) begin
      ack_error_q <= lane_error;
      ack_rdata_q <= {32{~lane_error}} & lane_rdata;
    end
  end

  // OUTPUTS
  assign ack          = ack_q;
  assign ack_rdata    = ack_rdata_q;
  assign ack_error    = ack_error_q;
  assign core_up      = core_up_q;
  assign round_start  = round_start_q;
  assign lane_run     = lane_run_q;
  assign lane_channel = lane_channel_q;
  assign lane_shift   = lane_shift_q;
  assign cfg_req      = cfg_req_q;
  assign cfg_write    = access_write_q;
  assign cfg_addr     = access_addr_q[7:2];
  assign cfg_wdata    = access_wdata_q;

  // ASSERTIONS
  // The lanes answer cfg_req six cycles after it leaves here: one bus stage, four cycles in
  // the lane and one return stage.
  lane_answer_timing: assert property (@(posedge clk) disable iff (!rst_n)
    cfg_ack == $past(cfg_req_q, 6));

  response_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(ack_q && $past(ack_q)) || ($stable(ack_rdata_q) && $stable(ack_error_q)));

endmodule
