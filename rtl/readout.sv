// Image readout with round-robin packets, lane reads over the return chain and the output FIFO.
module readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LANE STATUS
  input  logic [7:0]       img_ready,
  input  logic [7:0][15:0] img_intg,
  input  logic [7:0][15:0] img_count,
  input  logic [7:0][7:0]  img_flags,
  input  logic [7:0][7:0]  lane_channel,

  // LANE READS
  output logic [7:0]       img_req,
  output logic [8:0]       img_addr,
  output logic [7:0]       img_done,
  input  logic [7:0]       img_valid,
  input  logic [7:0][63:0] img_data,

  // STREAM PINS
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic             rd_last,
  output logic [63:0]      rd_data
);

  localparam int         FIFO_DEPTH  = 16;
  localparam logic [7:0] HEADER_MARK = 8'hA5;

  // A lane drops img_ready two cycles after img_done reaches its input, and ready_q adds one,
  // so the lane just served waits three cycles after img_done before it can be picked again.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // LOCAL RESET
  // The core reset is registered once more in the east strip, because its flop sits at the
  // west edge and the readout's synchronous resets are spread along the central channel.
  logic local_rst_n_q;

  always_ff @(posedge clk) begin
    local_rst_n_q <= rst_n;
  end

  // LANE STATUS REGISTERS
  logic [7:0]       ready_q;
  logic [7:0][15:0] intg_q;
  logic [7:0][15:0] count_q;
  logic [7:0]       saturated;
  logic [7:0]       saturated_q;         // flag bit 0, the lanes tie the others to 0
  logic [7:0][7:0]  channel_q;

  for (genvar l = 0; l < 8; l++) begin : g_flag
    assign saturated[l] = img_flags[l][0];
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n_q) begin
      ready_q <= '0;
    end else begin
      ready_q <= img_ready;
    end
  end

  always_ff @(posedge clk) begin
    intg_q      <= img_intg;
    count_q     <= img_count;
    saturated_q <= saturated;
    channel_q   <= lane_channel;
  end

  // RETURN CHAIN
  // Stage c sits at lane column c (lanes c and c + 4), and stage 3 feeds the FIFO, so a word
  // of column c passes 4 - c stages. Only one packet is in flight, so the stages merge by OR,
  // and a stage that carries no word holds zeros.
  logic [3:0]       chain_valid_q;
  logic [3:0][63:0] chain_data_q;
  logic [3:0]       column_valid;
  logic [3:0][63:0] column_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_valid[c] = img_valid[c] | img_valid[c + 4];
      column_data[c]  = ({64{img_valid[c]}} & img_data[c])
                      | ({64{img_valid[c + 4]}} & img_data[c + 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n_q) begin
      chain_valid_q <= '0;
    end else begin
      chain_valid_q <= {chain_valid_q[2:0], 1'b0} | column_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_data_q[0] <= column_data[0];
    for (int c = 1; c < 4; c++) begin
      chain_data_q[c] <= chain_data_q[c - 1] | column_data[c];
    end
  end

  // ROUND ROBIN
  // The lane just served is left out while its img_ready settles, and any other lane may be
  // picked at once.
  logic [2:0] last_q;
  logic [1:0] settle_q;
  logic [7:0] lane_select;
  logic [7:0] candidates;
  logic       pick_found;
  logic [2:0] pick_lane;

  assign lane_select = 8'd1 << last_q;
  assign candidates  = ready_q & ~({8{settle_q != 2'd0}} & lane_select);

  always_comb begin
    pick_found = 1'b0;
    pick_lane  = last_q;
    for (int step = 1; step <= 8; step++) begin
      if (!pick_found && candidates[last_q + 3'(step)]) begin
        pick_found = 1'b1;
        pick_lane  = last_q + 3'(step);
      end
    end
  end

  // PACKET STATE
  // img_addr_q rests at 511 between packets, so the first read of a packet wraps to word 0,
  // and the header is pushed with that first read. The words return six or more cycles
  // later, so the header always enters the FIFO first. The address drives all eight lanes,
  // so its two decodes are registered beside the FIFO from the next address. The status
  // registers sit near their lanes, so the picked lane's header is registered in a cycle of
  // its own before the first read.
  typedef enum logic [1:0] {
    READOUT_PICK   = 2'd0,
    READOUT_WORDS  = 2'd1,
    READOUT_DRAIN  = 2'd2,
    READOUT_HEADER = 2'd3
  } readout_state_t;

  readout_state_t state_q;
  readout_state_t state_next;
  logic [4:0]     fifo_level;
  logic [4:0]     in_flight_q;
  logic [8:0]     img_addr_q;
  logic [8:0]     img_addr_next;
  logic           addr_rest_q;
  logic           addr_end_q;
  logic           room_q;
  logic           start;
  logic           issue;
  logic           header_push;
  logic           last_issue;
  logic           drained;

  assign start       = (state_q == READOUT_PICK) & pick_found;
  assign issue       = (state_q == READOUT_WORDS) & room_q;
  assign header_push = issue & addr_rest_q;
  assign last_issue  = issue & addr_end_q;
  assign drained     = (state_q == READOUT_DRAIN) & (in_flight_q == 5'd0);
  assign img_addr_next = img_addr_q + {8'd0, issue};

  always_comb begin
    state_next = state_q;
    if (state_q == READOUT_PICK) begin
      if (start) begin
        state_next = READOUT_HEADER;
      end
    end else if (state_q == READOUT_HEADER) begin
      state_next = READOUT_WORDS;
    end else if (state_q == READOUT_WORDS) begin
      if (last_issue) begin
        state_next = READOUT_DRAIN;
      end
    end else begin
      if (drained) begin
        state_next = READOUT_PICK;
      end
    end
  end

  // FIFO ROOM
  // A read is issued only while the FIFO can take every word in flight, this read and a
  // header. The check is registered, so it counts this cycle's entries and ignores this
  // cycle's pop. It can only err toward waiting a cycle.
  logic [5:0] reserved;

  assign reserved = {1'b0, fifo_level} + {1'b0, in_flight_q} + {5'd0, issue} + {5'd0, header_push};

  always_ff @(posedge clk) begin
    if (!local_rst_n_q) begin
      room_q <= 1'b0;
    end else begin
      room_q <= reserved < 6'(FIFO_DEPTH - 1);
    end
  end

  // LANE REQUESTS
  logic [7:0] img_req_q;
  logic [7:0] img_done_q;
  logic [8:0] returned_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n_q) begin
      state_q     <= READOUT_PICK;
      last_q      <= 3'd7;
      settle_q    <= '0;
      img_req_q   <= '0;
      img_addr_q  <= 9'd511;
      addr_rest_q <= 1'b1;
      addr_end_q  <= 1'b0;
      img_done_q  <= '0;
      in_flight_q <= '0;
      returned_q  <= '0;
    end else begin
      state_q     <= state_next;
      img_req_q   <= {8{issue}} & lane_select;
      img_addr_q  <= img_addr_next;
      addr_rest_q <= img_addr_next == 9'd511;
      addr_end_q  <= img_addr_next == 9'd510;
      img_done_q  <= {8{drained}} & lane_select;
      in_flight_q <= in_flight_q + {4'd0, issue} - {4'd0, chain_valid_q[3]};
      returned_q  <= returned_q + {8'd0, chain_valid_q[3]};
      if (start) begin
        last_q <= pick_lane;
      end
      if (drained) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  // HEADER
  logic [63:0] header_q;

  always_ff @(posedge clk) begin
    if (state_q == READOUT_HEADER) begin
      header_q <= {HEADER_MARK, 7'd0, saturated_q[last_q], count_q[last_q], intg_q[last_q],
                   channel_q[last_q], 5'd0, last_q};
    end
  end

  // FIFO
  logic        push;
  logic        push_last;
  logic [63:0] push_data;

  assign push      = header_push | chain_valid_q[3];
  assign push_last = chain_valid_q[3] & (returned_q == 9'd511);
  assign push_data = ({64{header_push}} & header_q) | chain_data_q[3];

  readout_fifo u_fifo (
    .clk       (clk),
    .rst_n     (local_rst_n_q),
    .scan_en   (scan_en),
    .push      (push),
    .push_last (push_last),
    .push_data (push_data),
    .level     (fifo_level),
    .rd_ready  (rd_ready),
    .rd_valid  (rd_valid),
    .rd_last   (rd_last),
    .rd_data   (rd_data)
  );

  // OUTPUTS
  assign img_req  = img_req_q;
  assign img_addr = img_addr_q;
  assign img_done = img_done_q;

  // ASSERTIONS
  header_apart: assert property (@(posedge clk) disable iff (!local_rst_n_q)
    !(header_push && chain_valid_q[3]));

  fifo_covers_flight: assert property (@(posedge clk) disable iff (!local_rst_n_q)
    ({1'b0, fifo_level} + {1'b0, in_flight_q}) <= 6'(FIFO_DEPTH));

  packet_alone: assert property (@(posedge clk) disable iff (!local_rst_n_q)
    !start || (in_flight_q == 5'd0 && !(|chain_valid_q)));

  chain_single_source: assert property (@(posedge clk) disable iff (!local_rst_n_q)
    (img_valid & (img_valid - 8'd1)) == 8'd0);

  addr_decodes: assert property (@(posedge clk) disable iff (!local_rst_n_q)
    addr_rest_q == (img_addr_q == 9'd511) && addr_end_q == (img_addr_q == 9'd510));

  chain_idle_zero: assert property (@(posedge clk) disable iff (!local_rst_n_q)
    chain_valid_q[3] || (chain_data_q[3] == 64'd0));

endmodule
