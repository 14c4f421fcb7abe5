// Snapshot slots of the lane's voltage SRAMs with framing and the stream's read-ahead queue.
module voltage_buffer #(
  parameter int PROCESSORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,

  // BEATS
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  input  logic [15:0] beat_intg,

  // CREDIT AND STATUS
  output logic        credit_ok,        // the beat at the port earns a fresh credit
  output logic        words_ok,         // at least 8 words free
  output logic        framing_error,
  output logic [3:0]  complete_slots,

  // STREAM QUEUE
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [15:0] head_intg,
  input  logic        head_pop
);

  // Six words hold at least 41 antennas when a burst begins, enough for 32 cycles of ingest
  // writes and the two-cycle refill.
  localparam int QUEUE_DEPTH = 6;
  localparam logic [9:0] LAST_SEGMENT_BASE = 10'(1024 - PROCESSORS);

  // SLOT STATE
  logic [2:0]  write_slot_q;
  logic [2:0]  read_slot_q;
  logic [3:0]  complete_q;
  logic        open_q;
  logic [4:0]  open_beats_q;
  logic [15:0] slot_intg_q [8];
  logic [8:0]  used_words;

  logic        head_started;

  // The slot under the stream counts as used but not as waiting.
  assign used_words     = {complete_q, open_beats_q};
  assign complete_slots = complete_q - 4'(head_started);

  // A credit is fresh only if 8 words stay free after the write. A first beat always leaves
  // at least 31 free, because it opens a slot or restarts the open one.
  assign credit_ok = beat_first | ~run | ~open_q | (used_words <= 9'd247);
  assign words_ok  = used_words <= 9'd248;

  // FRAMING
  logic slot_available;
  logic accept_first;
  logic accept_next;
  logic write_beat;
  logic last_beat;
  logic retire_slot;

  assign slot_available = open_q | ~complete_q[3];
  assign accept_first   = beat_valid & run & beat_first & slot_available;
  assign accept_next    = beat_valid & run & ~beat_first & open_q;
  assign write_beat     = accept_first | accept_next;
  assign last_beat      = accept_next & (open_beats_q == 5'd31);
  assign framing_error  = (beat_valid & run & ~write_beat) | (accept_first & open_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      write_slot_q <= '0;
      open_q       <= 1'b0;
      open_beats_q <= '0;
    end else if (accept_first) begin
      open_q       <= 1'b1;
      open_beats_q <= 5'd1;
    end else if (last_beat) begin
      write_slot_q <= write_slot_q + 3'd1;
      open_q       <= 1'b0;
      open_beats_q <= '0;
    end else if (accept_next) begin
      open_beats_q <= open_beats_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      slot_intg_q[write_slot_q] <= beat_intg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      complete_q <= '0;
    end else if (last_beat && !retire_slot) begin
      complete_q <= complete_q + 4'd1;
    end else if (retire_slot && !last_beat) begin
      complete_q <= complete_q - 4'd1;
    end
  end

  // READ ISSUE
  // Every slot is read once per segment, eight antennas per access, and ingest writes win
  // the shared port. The slot is retired at its last read because the queue holds the rest.
  logic [4:0]  read_word_q;
  logic [9:0]  read_segment_q;
  logic [2:0]  queue_used_q;          // entries filled or in flight
  logic        read_issue;
  logic        read_pending_q;

  assign head_started = (read_word_q != 5'd0) | (read_segment_q != 10'd0);
  assign read_issue  = run & ~write_beat & (complete_q != 4'd0) & (queue_used_q != 3'(QUEUE_DEPTH));
  assign retire_slot = read_issue & (read_word_q == 5'd31) & (read_segment_q >= LAST_SEGMENT_BASE);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_slot_q    <= '0;
      read_word_q    <= '0;
      read_segment_q <= '0;
    end else if (read_issue) begin
      read_word_q <= read_word_q + 5'd1;
      if (read_word_q == 5'd31) begin
        if (retire_slot) begin
          read_segment_q <= '0;
          read_slot_q    <= read_slot_q + 3'd1;
        end else begin
          read_segment_q <= read_segment_q + 10'(PROCESSORS);
        end
      end
    end
  end

  // Only one snapshot start can sit in the queue, so one register carries its number.
  always_ff @(posedge clk) begin
    if (read_issue && read_word_q == 5'd0 && read_segment_q == 10'd0) begin
      head_intg <= slot_intg_q[read_slot_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
    end
  end

  // VOLTAGE SRAMS
  logic        ram_enable;
  logic [7:0]  ram_addr;
  logic [31:0] low_rdata;
  logic [31:0] high_rdata;

  assign ram_enable = write_beat | read_issue;
  assign ram_addr   = write_beat ? {write_slot_q, accept_first ? 5'd0 : open_beats_q} : {read_slot_q, read_word_q};

  sram_256x32 u_volt_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (write_beat),
    .addr    (ram_addr),
    .wdata   (beat_data[31:0]),
    .rdata   (low_rdata)
  );

  sram_256x32 u_volt_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (write_beat),
    .addr    (ram_addr),
    .wdata   (beat_data[63:32]),
    .rdata   (high_rdata)
  );

  // READ-AHEAD QUEUE
  logic [63:0] entry_q [QUEUE_DEPTH];
  logic [2:0]  fill_pointer_q;
  logic [2:0]  head_pointer_q;
  logic [2:0]  filled_q;

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      entry_q[fill_pointer_q] <= {high_rdata, low_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fill_pointer_q <= '0;
    end else if (read_pending_q) begin
      fill_pointer_q <= (fill_pointer_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : fill_pointer_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      head_pointer_q <= '0;
    end else if (head_pop) begin
      head_pointer_q <= (head_pointer_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : head_pointer_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      filled_q <= '0;
    end else if (read_pending_q && !head_pop) begin
      filled_q <= filled_q + 3'd1;
    end else if (head_pop && !read_pending_q) begin
      filled_q <= filled_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      queue_used_q <= '0;
    end else if (read_issue && !head_pop) begin
      queue_used_q <= queue_used_q + 3'd1;
    end else if (head_pop && !read_issue) begin
      queue_used_q <= queue_used_q - 3'd1;
    end
  end

  assign head_valid = filled_q != 3'd0;
  assign head_data  = entry_q[head_pointer_q];

endmodule
