// Readout FIFO whose output register drives the stream pins.
module readout_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_last,
  input  logic [63:0] push_data,
  output logic [4:0]  level,      // words held, not counting the output register
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [63:0] rd_data
);

  localparam int DEPTH = 16;

  // STORAGE
  // One-hot slot pointers keep the read select to an AND-OR, and each slot has its own
  // clock gate, so a slot's flops are clocked only when it is written.
  logic [64:0]      word_mem [DEPTH];
  logic [DEPTH-1:0] write_slot_q;
  logic [DEPTH-1:0] read_slot_q;
  logic [DEPTH-1:0] slot_write;
  logic [DEPTH-1:0] slot_clk;
  logic [64:0]      head;

  assign slot_write = {DEPTH{push}} & write_slot_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [64:0] word_q;

    always_ff @(posedge slot_clk[i]) begin
      word_q <= {push_last, push_data};
    end

    assign word_mem[i] = word_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({65{read_slot_q[i]}} & word_mem[i]);
    end
  end

  // OUTPUT REGISTER
  // rd_ready goes straight to the load enable: a word must move at the very edge where the
  // packetizer takes it, so this is the one input that is not registered first. It reaches
  // the data register only through the enable of its clock gate, and the count update only
  // selects among values prepared from registers, which keeps that path to a few gates.
  logic        load;
  logic        pop;
  logic [4:0]  count_q;
  logic [4:0]  count_up;
  logic [4:0]  count_down;
  logic [4:0]  count_next;
  logic        filled_q;
  logic        rd_valid_q;
  logic        rd_last_q;
  logic        data_clk;
  logic [63:0] rd_data_q;

  assign load       = ~rd_valid_q | rd_ready;
  assign pop        = load & filled_q;
  assign count_up   = count_q + 5'd1;
  assign count_down = count_q - 5'd1;

  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count_up;
      2'b01:   count_next = count_down;
      default: count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q  <= DEPTH'(1);
      count_q      <= '0;
      filled_q     <= 1'b0;
      rd_valid_q   <= 1'b0;
      rd_last_q    <= 1'b0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      count_q  <= count_next;
      filled_q <= push | (pop ? (count_q > 5'd1) : (count_q != 5'd0));
      if (load) begin
        rd_valid_q <= filled_q;
        rd_last_q  <= filled_q & head[64];
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data_q <= head[63:0];
  end

  assign level = count_q;

  assign rd_valid = rd_valid_q;
  assign rd_last  = rd_last_q;
  assign rd_data  = rd_data_q;

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !push || (count_q < 5'(DEPTH)));

  slots_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(write_slot_q) && $onehot(read_slot_q));

  filled_matches_count: assert property (@(posedge clk) disable iff (!rst_n)
    filled_q == (count_q != 5'd0));

endmodule
