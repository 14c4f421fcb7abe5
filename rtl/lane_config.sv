// Lane register window with status, counters and table staging.
module lane_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  // REQUEST
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  // RESPONSE
  output logic         cfg_ack,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,

  // STATUS AND EVENTS
  input  logic         image_ready,
  input  logic         image_open,
  input  logic [3:0]   complete_slots,
  input  logic [3:0]   withheld,
  input  logic         framing_error,
  input  logic         stall_begin,
  input  logic         snapshot_done,

  // TABLE ACCESS
  output logic         table_gain_enable,
  output logic         table_step_enable,
  output logic         table_write,
  output logic [7:0]   table_addr,
  output logic [127:0] table_gain_wdata,
  output logic [63:0]  table_step_wdata,
  input  logic [127:0] table_gain_rdata,
  input  logic [63:0]  table_step_rdata
);

  localparam logic [5:0] LANE_STATUS    = 6'h00;
  localparam logic [5:0] FRAMING_ERRORS = 6'h01;
  localparam logic [5:0] STALLS         = 6'h02;
  localparam logic [5:0] SNAPSHOTS      = 6'h03;
  localparam logic [5:0] TABLE_INDEX    = 6'h04;
  localparam logic [5:0] GAIN_SEED_0    = 6'h08;
  localparam logic [5:0] GAIN_SEED_3    = 6'h0B;
  localparam logic [5:0] STEP_0         = 6'h0C;
  localparam logic [5:0] STEP_1         = 6'h0D;
  localparam logic [5:0] TABLE_READ     = 6'h0E;

  // DECODE
  logic status_word;
  logic table_word;
  logic read_only_word;
  logic refused;

  assign status_word    = cfg_addr <= SNAPSHOTS;
  assign table_word     = (cfg_addr == TABLE_INDEX) | ((cfg_addr >= GAIN_SEED_0) & (cfg_addr <= TABLE_READ));
  assign read_only_word = (cfg_addr == TABLE_READ) & ~cfg_write;

  always_comb begin
    if (status_word) begin
      refused = cfg_write;
    end else if (table_word) begin
      refused = run | read_only_word;
    end else begin
      refused = 1'b1;
    end
  end

  // STAGE 2: TABLE AND STAGING ACCESS
  logic        op_valid_q;
  logic        op_error_q;
  logic        op_write_q;
  logic [5:0]  op_word_q;
  logic [31:0] op_wdata_q;
  logic        op_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      op_error_q <= refused;
      op_write_q <= cfg_write;
      op_word_q  <= cfg_addr;
      op_wdata_q <= cfg_wdata;
    end
  end

  assign op_write = op_valid_q & ~op_error_q & op_write_q;

  logic [7:0]  index_q;
  logic [31:0] gain_stage_q [4];
  logic [31:0] step_stage_q [2];
  logic        gain_commit;
  logic        step_commit;
  logic        table_read;
  logic        load_gain_q;
  logic        load_step_q;

  assign gain_commit = op_write & (op_word_q == GAIN_SEED_3);
  assign step_commit = op_write & (op_word_q == STEP_1);
  assign table_read  = op_write & (op_word_q == TABLE_READ);

  assign table_gain_enable = gain_commit | (table_read & ~op_wdata_q[0]);
  assign table_step_enable = step_commit | (table_read & op_wdata_q[0]);
  assign table_write       = gain_commit | step_commit;
  assign table_addr        = index_q;
  assign table_gain_wdata  = {op_wdata_q, gain_stage_q[2], gain_stage_q[1], gain_stage_q[0]};
  assign table_step_wdata  = {op_wdata_q, step_stage_q[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (op_write && op_word_q == TABLE_INDEX) begin
      index_q <= op_wdata_q[7:0];
    end else if (gain_commit || step_commit) begin
      index_q <= index_q + 8'd1;
    end
  end

  // Table reads land in the staging words one cycle after the access, before the ack.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (!rst_n) begin
        gain_stage_q[word] <= '0;
      end else if (load_gain_q) begin
        gain_stage_q[word] <= table_gain_rdata[32 * word +: 32];
      end else if (op_write && op_word_q == GAIN_SEED_0 + 6'(word)) begin
        gain_stage_q[word] <= op_wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 2; word++) begin
      if (!rst_n) begin
        step_stage_q[word] <= '0;
      end else if (load_step_q) begin
        step_stage_q[word] <= table_step_rdata[32 * word +: 32];
      end else if (op_write && op_word_q == STEP_0 + 6'(word)) begin
        step_stage_q[word] <= op_wdata_q;
      end
    end
  end

  // STAGE 3: READ DATA AND RESPONSE
  logic       reply_valid_q;
  logic       reply_error_q;
  logic       reply_write_q;
  logic [5:0] reply_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
      load_gain_q   <= 1'b0;
      load_step_q   <= 1'b0;
    end else begin
      reply_valid_q <= op_valid_q;
      load_gain_q   <= table_read & ~op_wdata_q[0];
      load_step_q   <= table_read & op_wdata_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid_q) begin
      reply_error_q <= op_error_q;
      reply_write_q <= op_write_q;
      reply_word_q  <= op_word_q;
    end
  end

  // COUNTERS
  logic [15:0] framing_errors_q;
  logic [15:0] stalls_q;
  logic [15:0] snapshots_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_errors_q <= '0;
      stalls_q         <= '0;
      snapshots_q      <= '0;
    end else begin
      if (framing_error && framing_errors_q != 16'hFFFF) begin
        framing_errors_q <= framing_errors_q + 16'd1;
      end
      if (stall_begin && stalls_q != 16'hFFFF) begin
        stalls_q <= stalls_q + 16'd1;
      end
      if (snapshot_done) begin
        snapshots_q <= snapshots_q + 16'd1;
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_data;

  always_comb begin
    case (reply_word_q)
      LANE_STATUS:    read_data = {16'd0, 4'd0, withheld, 1'b0, complete_slots, image_open, image_ready, run};
      FRAMING_ERRORS: read_data = {16'd0, framing_errors_q};
      STALLS:         read_data = {16'd0, stalls_q};
      SNAPSHOTS:      read_data = {16'd0, snapshots_q};
      TABLE_INDEX:    read_data = {24'd0, index_q};
      6'h08:          read_data = gain_stage_q[0];
      6'h09:          read_data = gain_stage_q[1];
      6'h0A:          read_data = gain_stage_q[2];
      6'h0B:          read_data = gain_stage_q[3];
      6'h0C:          read_data = step_stage_q[0];
      6'h0D:          read_data = step_stage_q[1];
      default:        read_data = '0;
    endcase
  end

  logic        ack_q;
  logic        error_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= reply_valid_q;
      error_q <= reply_valid_q & reply_error_q;
      rdata_q <= (reply_valid_q & ~reply_error_q & ~reply_write_q) ? read_data : 32'd0;
    end
  end

  assign cfg_ack   = ack_q;
  assign cfg_error = error_q;
  assign cfg_rdata = rdata_q;

endmodule
