`timescale 1ns/1ps

module readout_sink (
  input  logic        clk,
  input  logic        rst_n,             // the imager's core reset port
  input  logic [63:0] cycle,
  input  logic        rd_valid,
  input  logic        rd_last,
  input  logic [63:0] rd_data,
  output logic        rd_ready
);

  localparam int WORDS = 512;
  localparam int PACKET_LINES = WORDS + 1;
  localparam int MODEL_PACKETS = 8 * 3;
  localparam int IMAGE_LINES = (MODEL_PACKETS + 16) * PACKET_LINES;   // model packets, then packets the bench computes
  localparam int MAX_EXPECTED = 64;
  localparam int SHOWN_MISMATCHES = 3;

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;
  localparam int READY_COUNT  = 3;   // high until ready_allowance words have moved

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_allowance = 0;

  // MODEL IMAGES
  logic [63:0] images [IMAGE_LINES];
  int          computed = 0;

  // EXPECTED PACKETS
  int          expected = 0;
  int          exp_lane    [MAX_EXPECTED];
  int          exp_intg    [MAX_EXPECTED];
  int          exp_count   [MAX_EXPECTED];
  int          exp_channel [MAX_EXPECTED];
  int          exp_source  [MAX_EXPECTED];   // model packet index, or -1 for no pixel check
  bit          exp_whole   [MAX_EXPECTED];   // compare the whole header with the model's
  bit          exp_done    [MAX_EXPECTED];
  longint      exp_cycle   [MAX_EXPECTED];

  // PACKET STATE
  int          errors = 0;
  int          packets = 0;
  bit          in_packet = 1'b0;
  int          word = 0;
  int          current = -1;
  int          mismatches = 0;
  int          reset_cycles = 0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  bit          previous_last = 1'b0;
  logic [63:0] previous_data = 64'h0;

  initial begin
    rd_ready = 1'b0;
    for (int i = 0; i < MAX_EXPECTED; i++) begin
      exp_lane[i] = 0;
      exp_intg[i] = 0;
      exp_count[i] = 0;
      exp_channel[i] = 0;
      exp_source[i] = -1;
      exp_whole[i] = 1'b0;
      exp_done[i] = 1'b0;
      exp_cycle[i] = -1;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d readout: %s", cycle, message);
  endfunction

  function automatic void load_images(string path);
    $readmemh(path, images);
  endfunction

  function automatic int source_index(int lane, int integration);
    return lane * 3 + integration;
  endfunction

  // Returns the slot of the new expectation, so a test can read its arrival cycle later.
  function automatic int expect_packet(int lane, int intg, int count, int channel, int source, bit whole);
    int slot;
    slot = expected;
    if (slot >= MAX_EXPECTED) begin
      fail("too many expected packets");
      return 0;
    end
    exp_lane[slot] = lane;
    exp_intg[slot] = intg;
    exp_count[slot] = count;
    exp_channel[slot] = channel;
    exp_source[slot] = source;
    exp_whole[slot] = whole;
    exp_done[slot] = 1'b0;
    exp_cycle[slot] = -1;
    expected++;
    return slot;
  endfunction

  // Returns the packet index of a free slot for a packet that the bench computes.
  function automatic int computed_packet();
    computed++;
    return MODEL_PACKETS + computed - 1;
  endfunction

  function automatic bit all_received();
    for (int i = 0; i < expected; i++)
      if (!exp_done[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_missing();
    for (int i = 0; i < expected; i++)
      if (!exp_done[i])
        fail($sformatf("packet of lane %0d integration %0d never came", exp_lane[i], exp_intg[i]));
  endfunction

  // HEADER
  function automatic void take_header(logic [63:0] header, logic last);
    int lane;
    int intg;
    current = -1;
    mismatches = 0;
    lane = int'(header[2:0]);
    intg = int'(header[31:16]);
    if (header[63:56] != 8'hA5 || header[7:3] != 5'd0)
      fail($sformatf("malformed header %016h", header));
    if (last)
      fail("rd_last on a header");
    for (int i = 0; i < expected; i++) begin
      if (current < 0 && !exp_done[i] && exp_lane[i] == lane && exp_intg[i] == intg)
        current = i;
    end
    if (current < 0) begin
      fail($sformatf("unexpected packet %016h (lane %0d integration %0d)", header, lane, intg));
      return;
    end
    exp_cycle[current] = cycle;
    if (int'(header[15:8]) != exp_channel[current])
      fail($sformatf("lane %0d integration %0d: channel %0d, expected %0d", lane, intg, header[15:8], exp_channel[current]));
    if (int'(header[47:32]) != exp_count[current])
      fail($sformatf("lane %0d integration %0d: %0d snapshots, expected %0d", lane, intg, header[47:32], exp_count[current]));
    if (exp_source[current] >= 0) begin
      logic [63:0] model;
      model = images[exp_source[current] * PACKET_LINES];
      if (header[55:48] != model[55:48])
        fail($sformatf("lane %0d integration %0d: flags %02h, expected %02h", lane, intg, header[55:48], model[55:48]));
      if (exp_whole[current] && header != model)
        fail($sformatf("header %016h, expected %016h", header, model));
    end
  endfunction

  // DATA
  function automatic void take_word(logic [63:0] data, logic last);
    if (last != (word == WORDS - 1))
      fail($sformatf("rd_last %0d on data word %0d", last, word));
    if (current >= 0 && exp_source[current] >= 0) begin
      logic [63:0] model;
      model = images[exp_source[current] * PACKET_LINES + 1 + word];
      if (data != model) begin
        if (mismatches < SHOWN_MISMATCHES)
          $display("  lane %0d integration %0d word %0d: %016h, expected %016h", exp_lane[current], exp_intg[current], word, data, model);
        mismatches++;
      end
    end
  endfunction

  function automatic void close_packet();
    if (current >= 0) begin
      exp_done[current] = 1'b1;
      if (mismatches != 0)
        fail($sformatf("lane %0d integration %0d: %0d of %0d words differ from the model", exp_lane[current], exp_intg[current], mismatches, WORDS));
    end
    packets++;
    in_packet = 1'b0;
    current = -1;
  endfunction

  // STREAM
  // The ready driven at a falling edge is the one the imager samples at the next rising edge,
  // so it is chosen first and the transfer judged with it.
  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: rd_ready = ($urandom_range(99) < ready_percent);
      READY_NEVER: rd_ready = 1'b0;
      READY_COUNT: rd_ready = (ready_allowance > 0);
      default: rd_ready = 1'b1;
    endcase

    if (!rst_n) begin
      in_packet = 1'b0;
      current = -1;
      reset_cycles++;
      if (reset_cycles > 8 && rd_valid)
        fail("rd_valid high during core reset");
      previous_valid = 1'b0;
    end
    else begin
      reset_cycles = 0;

      // held word
      if (previous_valid && !previous_ready) begin
        if (!rd_valid)
          fail("rd_valid dropped before the word was taken");
        else if (rd_data != previous_data || rd_last != previous_last)
          fail("rd_data or rd_last changed while waiting for rd_ready");
      end

      if (rd_valid && rd_ready) begin
        if (ready_mode == READY_COUNT)
          ready_allowance--;
        if (!in_packet) begin
          take_header(rd_data, rd_last);
          in_packet = 1'b1;
          word = 0;
        end
        else begin
          take_word(rd_data, rd_last);
          if (rd_last || word == WORDS - 1)
            close_packet();
          else
            word++;
        end
      end

      previous_valid = rd_valid;
      previous_ready = rd_ready;
      previous_data = rd_data;
      previous_last = rd_last;
    end
  end

endmodule
