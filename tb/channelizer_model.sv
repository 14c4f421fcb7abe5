`timescale 1ns/1ps

module channelizer_model (
  input  logic        clk,
  input  logic        rst_n,              // the channelizer's own reset
  input  logic [63:0] cycle,
  output logic        ing_valid,
  output logic        ing_first,
  output logic [7:0]  ing_tag,
  output logic [63:0] ing_data,
  input  logic        ing_credit,
  output logic        snap_sync
);

  // Inputs change and outputs are sampled at the falling edge. A beat driven in cycle n is
  // launched as if by the rising edge n, and a credit seen in cycle m is what a register
  // would capture at edge m + 1, so the latency of a beat is m + 1 - n.

  localparam int LINK_CREDITS = 8;
  localparam int IDLE_LIMIT   = 24;      // cycles without a beat before all credits must be home
  localparam int MAX_LATENCY  = 6;

  // QUEUE OF LINK EVENTS
  localparam logic KIND_BEAT = 1'b0;
  localparam logic KIND_SYNC = 1'b1;

  typedef struct packed {
    logic        kind;
    logic        first;
    logic [7:0]  tag;
    logic [63:0] data;
  } event_t;

  event_t queue[$];

  // STATE
  int     errors = 0;
  int     held = 0;                      // credits usable from the next cycle on
  int     fresh = 0;                     // credits seen this cycle
  longint received = 0;
  longint sent = 0;
  longint tag_sent[256];
  bit     hold = 1'b0;
  int     gap_percent = 0;
  bit     idle_check = 1'b1;
  int     idle_cycles = 0;
  bit     junk_in_reset = 1'b0;
  longint junk_beats = 0;
  longint first_credit_cycle = -1;
  longint last_credit_cycle = -1;
  bit     measure = 1'b0;
  longint launch_cycle[$];
  int     worst_latency = 0;
  longint latency_samples = 0;
  bit     in_reset = 1'b1;
  bit     sync_request = 1'b0;

  initial begin
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_tag = 8'h00;
    ing_data = 64'h0;
    snap_sync = 1'b0;
    for (int t = 0; t < 256; t++)
      tag_sent[t] = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d channelizer: %s", cycle, message);
  endfunction

  // QUEUE ACCESS
  function automatic void push_beat(input logic [7:0] tag, input logic first, input logic [63:0] data);
    event_t item;
    item = '{kind: KIND_BEAT, first: first, tag: tag, data: data};
    queue.push_back(item);
  endfunction

  function automatic void push_sync();
    event_t item;
    item = '{kind: KIND_SYNC, first: 1'b0, tag: 8'h00, data: 64'h0};
    queue.push_back(item);
  endfunction

  function automatic void pulse_sync();
    sync_request = 1'b1;
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  // LATENCY MEASUREMENT
  // Credits are matched to beats in order, which holds only while every credit is a fresh
  // one, so measurement starts with all credits home and stops before any back-pressure.
  function automatic void start_latency();
    if (held != LINK_CREDITS || queue.size() != 0)
      fail($sformatf("latency measurement started with %0d credits home", held));
    launch_cycle.delete();
    measure = 1'b1;
  endfunction

  function automatic void stop_latency();
    measure = 1'b0;
    launch_cycle.delete();
  endfunction

  // LINK
  always @(negedge clk) begin
    bit sent_beat;
    sent_beat = 1'b0;
    snap_sync = sync_request;
    sync_request = 1'b0;

    if (!rst_n) begin
      in_reset = 1'b1;
      held = 0;
      received = 0;
      sent = 0;
      launch_cycle.delete();
      first_credit_cycle = -1;
      last_credit_cycle = -1;
      if (junk_in_reset && ($urandom_range(1) == 1)) begin
        ing_valid = 1'b1;
        junk_beats++;
      end
      else begin
        ing_valid = 1'b0;
      end
      ing_first = 1'($urandom_range(1));
      ing_tag = 8'($urandom);
      ing_data = {$urandom, $urandom};
    end
    else begin
      if (in_reset) begin
        in_reset = 1'b0;
        idle_cycles = -100;
      end

      // credit return
      fresh = 0;
      if (ing_credit) begin
        received++;
        fresh = 1;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
        last_credit_cycle = cycle;
        if (received > sent + LINK_CREDITS)
          fail($sformatf("credit %0d returned for %0d beats: more than %0d credits", received, sent, LINK_CREDITS));
        if (measure) begin
          if (launch_cycle.size() == 0) begin
            fail("credit returned while no beat was outstanding");
          end
          else begin
            longint latency;
            latency = cycle + 1 - launch_cycle.pop_front();
            latency_samples++;
            if (latency > worst_latency)
              worst_latency = int'(latency);
            if (latency > MAX_LATENCY || latency < 2)
              fail($sformatf("credit latency %0d cycles", latency));
          end
        end
      end

      // next event
      if (!hold) begin
        while (queue.size() != 0 && queue[0].kind == KIND_SYNC) begin
          void'(queue.pop_front());
          snap_sync = 1'b1;
        end
        if (queue.size() != 0 && held > 0 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
          event_t item;
          item = queue.pop_front();
          ing_valid = 1'b1;
          ing_first = item.first;
          ing_tag = item.tag;
          ing_data = item.data;
          held--;
          sent++;
          tag_sent[item.tag]++;
          if (measure)
            launch_cycle.push_back(cycle);
          sent_beat = 1'b1;
        end
      end

      if (!sent_beat) begin
        ing_valid = 1'b0;
        ing_first = 1'($urandom_range(1));
        ing_tag = 8'($urandom);
        ing_data = {$urandom, $urandom};
      end

      held += fresh;

      // idle link holds every credit
      if (sent_beat || queue.size() != 0)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_check && idle_cycles == IDLE_LIMIT && held != LINK_CREDITS)
        fail($sformatf("link idle for %0d cycles with %0d of %0d credits home", IDLE_LIMIT, held, LINK_CREDITS));
    end
  end

endmodule
