`timescale 1ns/1ps

module silverfish_tb;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS          = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS      = 16'h0004;
  localparam logic [15:0] DROPPED_ADDRESS     = 16'h0008;
  localparam logic [15:0] INTEGRATION_ADDRESS = 16'h000C;
  localparam logic [31:0] ID_VALUE            = 32'h53464931;

  localparam int LANE_STATUS    = 'h00;
  localparam int FRAMING_ERRORS = 'h01;
  localparam int STALLS         = 'h02;
  localparam int SNAPSHOTS      = 'h03;
  localparam int TABLE_INDEX    = 'h04;
  localparam int GAIN_SEED      = 'h08;
  localparam int STEP           = 'h0C;
  localparam int TABLE_READ     = 'h0E;

  localparam logic [31:0] STATUS_RUNNING  = 32'h0000_0001;
  localparam logic [31:0] STATUS_READY    = 32'h0000_0002;
  localparam logic [31:0] STATUS_OPEN     = 32'h0000_0004;
  localparam logic [31:0] STATUS_SLOTS    = 32'h0000_0078;
  localparam logic [31:0] STATUS_WITHHELD = 32'h0000_FF00;

  localparam int LANES = 8;
  localparam int BEATS = 32;
  localparam int SNAPSHOT_LINES = 64 * BEATS;
  localparam int WORKLOAD_CHANNEL = 16;
  localparam int UNIT_SHIFT = 9;
  localparam int UNIT_ANTENNAS = 16;
  localparam int LOUD = 64;                 // snapshots made by the bench, see load_files
  localparam int LOUDER = 65;
  localparam int BRIGHT = 66;
  localparam int SATURATING = 67;

  // CLOCKS AND RESETS
  real         period_ns = 0.93;          // +period_ns, applied to every phase that is measured
  real         clock_period_ns = 0.93;    // the clk period now applied
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real SLOW_PERIOD_NS = 8.3;   // clk period while tables load
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        channelizer_rst_n = 1'b0;
  logic [63:0] cycle = 64'd0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.93;
    clock_period_ns = period_ns;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts out of phase with clk, since the two are unrelated
  initial begin
    #(1.37);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 64'd1;

  // DUT
  logic        ing_valid;
  logic        ing_first;
  logic [7:0]  ing_tag;
  logic [63:0] ing_data;
  logic        ing_credit;
  logic        rd_valid;
  logic        rd_last;
  logic [63:0] rd_data;
  logic        rd_ready;
  logic        snap_sync;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [34:0] scan_out;
  logic [34:0] scan_in;

  // Scan inputs toggle at random while scan_en stays low, so that every run, on RTL and on the
  // netlists, shows the functional mode ignoring them. The constraints rely on it for the false
  // path on the lanes' scan inputs in func.
  always @(negedge clk)
    scan_in <= {$urandom, $urandom};

  silverfish dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (ing_valid),
    .ing_first  (ing_first),
    .ing_tag    (ing_tag),
    .ing_data   (ing_data),
    .ing_credit (ing_credit),
    .rd_valid   (rd_valid),
    .rd_last    (rd_last),
    .rd_data    (rd_data),
    .rd_ready   (rd_ready),
    .snap_sync  (snap_sync),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH COMPONENTS
  channelizer_model u_channelizer (
    .clk        (clk),
    .rst_n      (channelizer_rst_n),
    .cycle      (cycle),
    .ing_valid  (ing_valid),
    .ing_first  (ing_first),
    .ing_tag    (ing_tag),
    .ing_data   (ing_data),
    .ing_credit (ing_credit),
    .snap_sync  (snap_sync)
  );

  readout_sink u_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .cycle    (cycle),
    .rd_valid (rd_valid),
    .rd_last  (rd_last),
    .rd_data  (rd_data),
    .rd_ready (rd_ready)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .cycle   (cycle),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // BENCH DATA
  logic [63:0]  volt      [SNAPSHOT_LINES + 4 * BEATS];   // snapshots 64 to 67 are made by the bench
  logic [127:0] gain_seed [256];
  logic [63:0]  step      [256];
  logic [7:0]   shift_file [1];
  int           shift = 0;

  // RUN STATE
  string  test_name = "";
  string  cases = "tests/cases";          // +cases, folder of the bench data
  int     processors = 4;                 // +processors, PROCESSORS of the lanes as built
  longint required_snapshot_cycles = 65536;
  int     errors = 0;
  longint first_error_cycle = -1;
  longint watchdog_cycles = 64'd2_000_000;
  longint reset_release_cycle = 0;
  int     snapshot_cycles = -1;
  int     apb_reset_cycles = 16;          // +apb_reset_cycles, presetn length of the first cut
  bit     report_latency = 1'b0;
  bit     finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + u_channelizer.errors + u_sink.errors + u_apb.errors;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // END OF RUN
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (report_latency && u_channelizer.latency_samples > 0) begin
      note($sformatf("%0d credit latencies measured", u_channelizer.latency_samples));
      $display("FIGURE credit_latency_cycles %0d", u_channelizer.worst_latency);
    end
    if (snapshot_cycles > 0)
      $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    note($sformatf("%0d cycles, %0d APB transfers, %0d packets", cycle, u_apb.accesses, u_sink.packets));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  // A run stops 2,000 cycles after its first error, or at the tenth.
  always @(posedge clk) begin
    if (!finished) begin
      if (total_errors() > 0 && first_error_cycle < 0)
        first_error_cycle = cycle;
      if (first_error_cycle >= 0 && (cycle > first_error_cycle + 2000 || total_errors() >= 10))
        finish_run();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // No credit leaves the imager while its core is in reset.
  int core_reset_cycles = 0;
  always @(negedge clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 8 && ing_credit)
        fail("ing_credit during core reset");
    end
    else begin
      core_reset_cycles = 0;
    end
  end

  // ADDRESSES AND FIELDS
  function automatic logic [15:0] lane_address(int lane, int word);
    return 16'(32'h1000 * (lane + 1) + 4 * word);
  endfunction

  function automatic logic [15:0] broadcast_address(int word);
    return 16'(32'h9000 + 4 * word);
  endfunction

  function automatic logic [15:0] lane_ctrl_address(int lane);
    return 16'(32'h40 + 4 * lane);
  endfunction

  function automatic logic [31:0] lane_ctrl(int channel, bit run, int lane_shift);
    return {18'd0, 5'(lane_shift), run, 8'(channel)};
  endfunction

  // SEQUENCES
  // Helpers and runs are methods of a class, which Verilator compiles as functions of their
  // own instead of inlining every call into one process.
  class Bench;

    // WRAPPERS
    task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
      u_apb.write(address, data);
    endtask

    task automatic apb_write_error(input logic [15:0] address, input logic [31:0] data);
      u_apb.write_error(address, data);
    endtask

    task automatic apb_write_expect(input logic [15:0] address, input logic [31:0] data,
                                    input logic [3:0] strobes, input bit expect_error);
      u_apb.write_expect(address, data, strobes, expect_error);
    endtask

    task automatic apb_write_any(input logic [15:0] address, input logic [31:0] data);
      u_apb.write_any(address, data);
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
      u_apb.read(address, data);
    endtask

    task automatic apb_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
      u_apb.read_check(address, expected, mask);
    endtask

    task automatic apb_read_error(input logic [15:0] address);
      u_apb.read_error(address);
    endtask

    task automatic apb_read_any(input logic [15:0] address);
      u_apb.read_any(address);
    endtask

    task automatic apb_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output bit aborted);
      u_apb.access_now(write, address, data, read_data, error, aborted);
    endtask

    function automatic void push_beat(input logic [7:0] tag, input logic first, input logic [63:0] data);
      u_channelizer.push_beat(tag, first, data);
    endfunction

    function automatic int expect_packet(int lane, int intg, int count, int channel, int source, bit whole);
      return u_sink.expect_packet(lane, intg, count, channel, source, whole);
    endfunction

    // WAITS
    task automatic wait_cycles(longint count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_pclk(int count);
      repeat (count) @(negedge pclk);
    endtask

    task automatic wait_drained(longint timeout);
      longint start;
      start = cycle;
      while (u_channelizer.pending() != 0 && cycle < start + timeout)
        @(negedge clk);
      if (u_channelizer.pending() != 0)
        fail($sformatf("%0d link events still queued after %0d cycles (%0d credits held)", u_channelizer.pending(), timeout, u_channelizer.held));
    endtask

    // Waits for an empty queue and then for every credit to come home.
    task automatic wait_credits_home(longint timeout);
      longint start;
      wait_drained(timeout);
      start = cycle;
      while (u_channelizer.held != 8 && cycle < start + 64)
        @(negedge clk);
      if (u_channelizer.held != 8)
        fail($sformatf("link idle with %0d of 8 credits home", u_channelizer.held));
    endtask

    // Waits for an empty queue, lets the link settle and checks the credits held.
    task automatic expect_credits_held(int count);
      wait_drained(20000);
      wait_cycles(64);
      if (u_channelizer.held != count)
        fail($sformatf("%0d credits held after the link settled, expected %0d", u_channelizer.held, count));
    endtask

    task automatic wait_packets(longint timeout);
      longint start;
      start = cycle;
      while (!u_sink.all_received() && cycle < start + timeout)
        wait_cycles(16);
      if (!u_sink.all_received())
        u_sink.report_missing();
    endtask

    // Waits until the sink has taken the words it was allowed, then lets the stream settle.
    task automatic wait_words_taken(longint timeout);
      longint start;
      start = cycle;
      while (u_sink.ready_allowance != 0 && cycle < start + timeout)
        wait_cycles(4);
      wait_cycles(64);
    endtask

    task automatic wait_register(logic [15:0] address, logic [31:0] value, longint timeout);
      longint start;
      logic [31:0] data;
      start = cycle;
      data = 32'h0;
      while (cycle < start + timeout) begin
        apb_read(address, data);
        if (data >= value)
          return;
        wait_cycles(500);
      end
      fail($sformatf("register %04h reads %0d after %0d cycles, expected %0d", address, data, timeout, value));
    endtask

    // RESETS
    // Both resets start asserted. The channelizer is released some cycles after the imager.
    task automatic power_on_reset(int channelizer_delay);
      rst_n = 1'b0;
      presetn = 1'b0;
      channelizer_rst_n = 1'b0;
      wait_pclk(6);
      design_checks_on = 1'b1;
      presetn = 1'b1;
      wait_pclk(1);
      @(negedge clk);
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      wait_cycles(channelizer_delay);
      channelizer_rst_n = 1'b1;
    endtask

    // The first initial credit is launched 64 to 72 edges after the first edge that samples
    // rst_n high, and the 8 come one per cycle. rst_n rises in cycle reset_release_cycle, so
    // that edge ends it, and a credit seen in cycle m was launched by edge m.
    task automatic check_initial_credits(bit alone);
      longint launch_edges;
      while (u_channelizer.received < 8 && cycle < reset_release_cycle + 200)
        @(negedge clk);
      if (u_channelizer.received < 8) begin
        fail($sformatf("%0d of 8 initial credits arrived", u_channelizer.received));
        return;
      end
      launch_edges = u_channelizer.first_credit_cycle - reset_release_cycle - 1;
      if (launch_edges < 64 || launch_edges > 72)
        fail($sformatf("first initial credit launched %0d edges after the first edge with rst_n high, expected 64 to 72", launch_edges));
      if (alone && u_channelizer.last_credit_cycle != u_channelizer.first_credit_cycle + 7)
        fail($sformatf("initial credits spread over %0d cycles", u_channelizer.last_credit_cycle - u_channelizer.first_credit_cycle + 1));
      note($sformatf("first initial credit launched %0d edges after the first edge with rst_n high", launch_edges));
    endtask

    // BEATS
    task automatic push_beats(int tag, int snapshot, int from, int to);
      for (int b = from; b <= to; b++)
        push_beat(8'(tag), b == 0, volt[snapshot * BEATS + b]);
    endtask

    task automatic push_snapshot(int tag, int snapshot);
      push_beats(tag, snapshot, 0, BEATS - 1);
    endtask

    // A sync pulse goes out in the middle of the snapshot, after beat 16.
    task automatic push_snapshot_with_sync(int tag, int snapshot);
      push_beats(tag, snapshot, 0, 16);
      u_channelizer.push_sync();
      push_beats(tag, snapshot, 17, BEATS - 1);
    endtask

    task automatic push_stray_beats(int tag, int snapshot, int count);
      for (int b = 0; b < count; b++)
        push_beat(8'(tag), 1'b0, volt[snapshot * BEATS + 1 + b]);
    endtask

    // CLOCK
    // Table loads and long register sweeps run on a slow clk. An APB write takes about 80 ns
    // whatever the clk period, and simulation costs the same per clk cycle, so a full table at
    // 0.93 ns would take 130,000 cycles. The slow clk stays faster than pclk, and every phase
    // that carries traffic or is measured runs at +period_ns.
    task automatic set_clock(real period);
      @(negedge clk);
      clock_period_ns = period;
      @(negedge clk);
    endtask

    // TABLES
    task automatic load_tables();
      apb_write(broadcast_address(TABLE_INDEX), 32'd0);
      for (int a = 0; a < 256; a++)
        for (int w = 0; w < 4; w++)
          apb_write(broadcast_address(GAIN_SEED + w), gain_seed[a][32 * w +: 32]);
      apb_write(broadcast_address(TABLE_INDEX), 32'd0);
      for (int a = 0; a < 256; a++)
        for (int w = 0; w < 2; w++)
          apb_write(broadcast_address(STEP + w), step[a][32 * w +: 32]);
    endtask

    task automatic check_table_entry(int lane, int antenna);
      apb_write(lane_address(lane, TABLE_INDEX), 32'(antenna));
      apb_write(lane_address(lane, TABLE_READ), 32'd0);
      for (int w = 0; w < 4; w++)
        apb_check(lane_address(lane, GAIN_SEED + w), gain_seed[antenna][32 * w +: 32], 32'hFFFF_FFFF);
      apb_write(lane_address(lane, TABLE_READ), 32'd1);
      for (int w = 0; w < 2; w++)
        apb_check(lane_address(lane, STEP + w), step[antenna][32 * w +: 32], 32'hFFFF_FFFF);
      apb_check(lane_address(lane, TABLE_INDEX), 32'(antenna), 32'h0000_00FF);
    endtask

    // UNIT TABLE
    // Antennas 0 to 15 get gain 0.5 and the others gain 0.75, all with unit seeds and steps,
    // and antenna 1 a step of j from pixel to pixel. Every product is then exact, so a voltage
    // v adds 512v or 768v to each pixel's sum, and the bench computes the image. Only staging
    // words that change are written again, so the table takes about 520 writes, where the
    // model's takes 1,538.
    function automatic logic [127:0] unit_entry(int antenna);
      logic [9:0]  step_i;
      logic [9:0]  step_q;
      logic [11:0] gain;
      step_i = (antenna == 1) ? 10'd0 : 10'd256;
      step_q = (antenna == 1) ? 10'd256 : 10'd0;
      gain = (antenna < UNIT_ANTENNAS) ? 12'd1024 : 12'd1536;
      return {step_q, step_i, step_q, step_i, 16'd0, 16'd16384, 16'd0, 16'd16384, 12'd0, gain};
    endfunction

    task automatic load_unit_tables();
      logic [127:0] entry;
      logic [127:0] staged;
      apb_write(broadcast_address(TABLE_INDEX), 32'd0);
      for (int a = 0; a < 256; a++) begin
        entry = unit_entry(a);
        for (int w = 0; w < 4; w++)
          if (a == 0 || w == 3 || entry[32 * w +: 32] != staged[32 * w +: 32])
            apb_write(broadcast_address(GAIN_SEED + w), entry[32 * w +: 32]);
        staged = entry;
      end
      apb_write(broadcast_address(TABLE_INDEX), 32'd0);
      apb_write(broadcast_address(STEP), 32'h0000_4000);
      for (int a = 0; a < 256; a++)
        apb_write(broadcast_address(STEP + 1), 32'h0000_4000);
      apb_check(lane_address(7, TABLE_INDEX), 32'd0, 32'hFFFF_FFFF);
    endtask

    // Power of pixels n with n mod 4 = phase for one snapshot, before saturation: antenna 1
    // turns by j from one processor to the next, the others stay in phase.
    function automatic longint unit_power(int snapshot, int phase, int lane_shift);
      longint beat;
      longint weight;
      longint part_i;
      longint part_q;
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int a = 0; a < 256; a++) begin
        beat = longint'(volt[snapshot * BEATS + a / 8] >> (8 * (a % 8)));
        weight = (a < UNIT_ANTENNAS) ? 512 : 768;
        part_i = beat & 15;
        part_q = (beat >> 4) & 15;
        if (part_i >= 8)
          part_i = part_i - 16;
        if (part_q >= 8)
          part_q = part_q - 16;
        part_i = part_i * weight;
        part_q = part_q * weight;
        if (a != 1 || phase == 0) begin
          sum_i = sum_i + part_i;
          sum_q = sum_q + part_q;
        end
        else if (phase == 1) begin
          sum_i = sum_i - part_q;
          sum_q = sum_q + part_i;
        end
        else if (phase == 2) begin
          sum_i = sum_i - part_i;
          sum_q = sum_q - part_q;
        end
        else begin
          sum_i = sum_i + part_q;
          sum_q = sum_q - part_i;
        end
      end
      return (sum_i * sum_i + sum_q * sum_q) >>> lane_shift;
    endfunction

    // The packet of an image of one or two snapshots, with saturation as the power unit does it.
    function automatic void expect_unit_packet(int lane, int intg, int channel, int first, int second, int lane_shift);
      localparam longint FULL = 64'hFFFF_FFFF;
      int          packet;
      int          count;
      bit          saturated;
      longint      pixel;
      longint      power;
      longint      first_power[4];
      longint      second_power[4];
      logic [31:0] pixels[2];
      packet = u_sink.computed_packet();
      count = (second < 0) ? 1 : 2;
      saturated = 1'b0;
      for (int phase = 0; phase < 4; phase++) begin
        first_power[phase] = unit_power(first, phase, lane_shift);
        if (second >= 0)
          second_power[phase] = unit_power(second, phase, lane_shift);
      end
      for (int word = 0; word < 512; word++) begin
        for (int half = 0; half < 2; half++) begin
          pixel = first_power[(2 * word + half) % 4];
          if (pixel > FULL) begin
            pixel = FULL;
            saturated = 1'b1;
          end
          if (second >= 0) begin
            power = second_power[(2 * word + half) % 4];
            if (power > FULL) begin
              power = FULL;
              saturated = 1'b1;
            end
            pixel += power;
            if (pixel > FULL) begin
              pixel = FULL;
              saturated = 1'b1;
            end
          end
          pixels[half] = 32'(pixel);
        end
        u_sink.images[packet * 513 + 1 + word] = {pixels[1], pixels[0]};
      end
      u_sink.images[packet * 513] = {8'hA5, 7'd0, saturated, 16'(count), 16'(intg), 8'(channel), 5'd0, 3'(lane)};
      void'(expect_packet(lane, intg, count, channel, packet, 1'b1));
    endfunction

    // FILES
    function automatic bit readable(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0)
        return 1'b0;
      $fclose(fd);
      return 1'b1;
    endfunction

    task automatic load_files();
      string files[5];
      files = '{"volt.hex", "gain_seed.hex", "step.hex", "shift.hex", "workload_images.hex"};
      foreach (files[i]) begin
        files[i] = {cases, "/", files[i]};
        if (!readable(files[i])) begin
          fail($sformatf("cannot read %s", files[i]));
          finish_run();
        end
      end
      $readmemh(files[0], volt);
      $readmemh(files[1], gain_seed);
      $readmemh(files[2], step);
      $readmemh(files[3], shift_file);
      u_sink.load_images(files[4]);
      shift = int'(shift_file[0]);
      for (int p = 0; p < 24; p++)
        if (u_sink.images[p * 513][63:56] != 8'hA5) begin
          fail($sformatf("model packet %0d has no header", p));
          finish_run();
        end

      // Snapshot LOUD has antennas 0 to 10 and LOUDER antennas 0 to 3 at -8 - 8j, the rest 0.
      // At shift 0 under the unit table neither power saturates, but LOUDER added to LOUD
      // saturates the sum of every fourth pixel, so only the sum can set the saturation flag.
      for (int b = 0; b < 4 * BEATS; b++)
        volt[SNAPSHOT_LINES + b] = 64'h0;
      volt[LOUD * BEATS] = 64'h8888_8888_8888_8888;
      volt[LOUD * BEATS + 1] = 64'h0000_0000_0088_8888;
      volt[LOUDER * BEATS] = 64'h0000_0000_8888_8888;

      // Snapshot BRIGHT has antennas 16 to 254 at 7 and antenna 255 at 6, the rest 0. Under
      // the unit table every pixel then sums to 768 x 1679 = 1,289,472 in I and 0 in Q, and
      // its power at shift 9 is three quarters of full scale. Sums of random voltages stay
      // far smaller, so only this snapshot and SATURATING take the power unit to the top of
      // its range.
      for (int b = 2; b < BEATS; b++)
        volt[BRIGHT * BEATS + b] = 64'h0707_0707_0707_0707;
      volt[BRIGHT * BEATS + BEATS - 1] = 64'h0607_0707_0707_0707;

      // Snapshot SATURATING has antennas 0, 1 and 16 to 255 at -8 and antenna 2 at -3, the rest
      // 0. At shift 9 the power of every fourth pixel saturates, and the others come within 1%
      // of full scale.
      volt[SATURATING * BEATS] = 64'h0000_0000_000D_0808;
      for (int b = 2; b < BEATS; b++)
        volt[SATURATING * BEATS + b] = 64'h0808_0808_0808_0808;
    endtask

    // WORKLOAD STEPS
    // Lane l runs channel 16 + l and takes snapshot 7l + j in round j. Syncs in the middle of
    // rounds 0, 2 and 5 start the integrations of rounds 1, 3 and 6.
    task automatic start_workload_lanes();
      power_on_reset(0);
      check_initial_credits(1'b1);

      set_clock(SLOW_PERIOD_NS);
      load_tables();
      check_table_entry(0, 0);
      check_table_entry(7, 255);
      check_table_entry(3, 131);
      set_clock(period_ns);
      apb_write(CONFIG_ADDRESS, 32'(WORKLOAD_CHANNEL));
      for (int l = 0; l < LANES; l++)
        apb_write(lane_ctrl_address(l), lane_ctrl(WORKLOAD_CHANNEL + l, 1'b1, shift));
    endtask

    task automatic push_workload_rounds(int rounds, string start_figure);
      u_channelizer.pulse_sync();
      wait_cycles(8);
      apb_check(INTEGRATION_ADDRESS, 32'h0001_0000, 32'hFFFF_FFFF);
      report_latency = 1'b1;
      u_channelizer.start_latency();
      $display("FIGURE %s %0d", start_figure, longint'($realtime));
      for (int j = 0; j < rounds; j++)
        for (int l = 0; l < LANES; l++)
          if (l == 3 && (j == 0 || j == 2 || j == 5))
            push_snapshot_with_sync(WORKLOAD_CHANNEL + l, 7 * l + j);
          else
            push_snapshot(WORKLOAD_CHANNEL + l, 7 * l + j);
      wait_credits_home(20000);
      u_channelizer.stop_latency();
      note($sformatf("all %0d snapshots delivered, worst credit latency %0d", LANES * rounds, u_channelizer.worst_latency));
    endtask

    task automatic check_workload_counters(int snapshots);
      for (int l = 0; l < LANES; l++) begin
        apb_check(lane_address(l, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN, 32'hFFFF_FFFF);
        apb_check(lane_address(l, FRAMING_ERRORS), 32'd0, 32'h0000_FFFF);
        apb_check(lane_address(l, STALLS), 32'd0, 32'h0000_FFFF);
        apb_check(lane_address(l, SNAPSHOTS), 32'(snapshots), 32'h0000_FFFF);
      end
      apb_check(DROPPED_ADDRESS, 32'd0, 32'hFFFF_FFFF);
      expect_credits_held(8);
    endtask

    // SUSTAINED WORKLOAD
    // All eight lanes busy for seven rounds, so integrations of 1, 2 and 3 snapshots close with
    // the next snapshot already buffered.
    task automatic run_workload();
      int slot[LANES][3];
      longint worst;
      longint first_to_second;
      longint second_to_third;
      watchdog_cycles = 700_000;
      start_workload_lanes();
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < 3; k++)
          slot[l][k] = expect_packet(l, k + 1, k + 1, WORKLOAD_CHANNEL + l, u_sink.source_index(l, k), 1'b1);

      // beats
      push_workload_rounds(7, "workload_start_ns");
      apb_check(INTEGRATION_ADDRESS, 32'h0000_0004, 32'hFFFF_FFFF);

      // Lane 0 holds 7 snapshots and takes 31 beats of an eighth, which stays open and is never
      // streamed. The last 7 writes leave fewer than 8 words free, so their credits stay
      // withheld until snapshot 0 retires.
      u_channelizer.idle_check = 1'b0;
      push_beats(WORKLOAD_CHANNEL, 56, 0, BEATS - 2);
      expect_credits_held(1);
      apb_check(lane_address(0, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd6 << 3) | (32'd7 << 8), 32'hFFFF_FFFF);
      wait_register(lane_address(0, SNAPSHOTS), 32'd1, 2 * required_snapshot_cycles);
      wait_credits_home(1000);
      u_channelizer.idle_check = 1'b1;
      apb_check(lane_address(0, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd5 << 3), STATUS_RUNNING | STATUS_OPEN | STATUS_SLOTS | STATUS_WITHHELD);

      // packets
      wait_packets(7 * required_snapshot_cycles);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));

      // Cycles per snapshot are taken from packet arrivals. A lane's integration A closes as
      // its snapshot 1 starts and C as its snapshot 6 starts, five snapshots later, and every
      // readout round meets the same queue of lanes, so the header of C arrives exactly five
      // snapshot times after the header of A.
      worst = 0;
      for (int l = 0; l < LANES; l++) begin
        first_to_second = u_sink.exp_cycle[slot[l][1]] - u_sink.exp_cycle[slot[l][0]];
        second_to_third = u_sink.exp_cycle[slot[l][2]] - u_sink.exp_cycle[slot[l][1]];
        note($sformatf("lane %0d: packets A to B %0d cycles, B to C %0d cycles", l, first_to_second, second_to_third));
        if ((first_to_second + second_to_third + 4) / 5 > worst)
          worst = (first_to_second + second_to_third + 4) / 5;
        if (first_to_second * 3 != second_to_third * 2)
          note($sformatf("lane %0d: snapshot time differs between integrations", l));
      end
      // Compare for equality, since the streaming time is exact and a run told the wrong
      // PROCESSORS must fail.
      snapshot_cycles = int'(worst);
      if (worst != required_snapshot_cycles)
        fail($sformatf("%0d cycles per snapshot with all lanes busy, expected %0d", worst, required_snapshot_cycles));

      // counters
      check_workload_counters(6);
    endtask

    // POWER WINDOW
    // The first two rounds of the workload, short enough for gate-level power. The sync in
    // round 0 closes integration 1 as each lane starts its second snapshot, so the eight
    // packets of integration 1 leave while every lane streams.
    task automatic run_power();
      watchdog_cycles = 150_000;
      start_workload_lanes();
      for (int l = 0; l < LANES; l++)
        void'(expect_packet(l, 1, 1, WORKLOAD_CHANNEL + l, u_sink.source_index(l, 0), 1'b1));

      // beats
      push_workload_rounds(2, "power_start_ns");
      apb_check(INTEGRATION_ADDRESS, 32'h0000_0002, 32'hFFFF_FFFF);

      // packets
      wait_packets(2 * required_snapshot_cycles);
      $display("FIGURE power_end_ns %0d", longint'($realtime));

      // counters
      check_workload_counters(1);
    endtask

    // CREDITS
    // Latency is measured in the phases without back-pressure. The others cover the hazards of
    // the credit return: a beat on the first credit after reset, two lanes releasing on the
    // same edges while another streams, and a back-pressured lane stopped in mid-traffic.
    task automatic run_credit();
      int     channel[5];
      int     dropped;
      int     count;
      longint sent_before;
      longint sent_after;
      longint total;
      logic [31:0] data;
      channel = '{'h10, 'h35, 'h80, 'hC3, 'h4C};
      watchdog_cycles = 80_000;

      // Twenty beats wait for the link to come up, so the first goes on the first credit and
      // the fresh credits of the first beats meet the initial ones. No lane runs yet.
      for (int b = 0; b < 20; b++)
        push_beat(8'h00, b % 5 == 0, volt[b]);
      power_on_reset(0);
      check_initial_credits(1'b0);
      wait_credits_home(2000);
      dropped = 20;

      apb_write(CONFIG_ADDRESS, 32'h55);
      apb_write(lane_ctrl_address(0), lane_ctrl(channel[0], 1'b1, 0));
      apb_write(lane_ctrl_address(2), lane_ctrl(channel[1], 1'b1, 0));
      apb_write(lane_ctrl_address(5), lane_ctrl(channel[2], 1'b1, 0));
      apb_write(lane_ctrl_address(7), lane_ctrl(channel[3], 1'b1, 0));
      apb_write(lane_ctrl_address(1), lane_ctrl('h99, 1'b0, 0));
      apb_check(DROPPED_ADDRESS, 32'(dropped), 32'hFFFF_FFFF);

      // Full rate, beats of four lanes interleaved, every seventh beat for no running lane. The
      // round start channel is one no lane runs, and its dropped first beats still take a sync.
      u_channelizer.pulse_sync();
      report_latency = 1'b1;
      u_channelizer.start_latency();
      count = 0;
      for (int s = 0; s < 3; s++)
        for (int b = 0; b < BEATS; b++)
          for (int i = 0; i < 4; i++) begin
            push_beat(8'(channel[i]), b == 0, volt[(8 * i + s) * BEATS + b]);
            count++;
            if (count % 7 == 0) begin
              push_beat((count % 14 == 0) ? 8'h55 : 8'h99, 1'b1, volt[count]);
              dropped++;
            end
          end
      wait_credits_home(5000);

      apb_check(INTEGRATION_ADDRESS, 32'h0000_0001, 32'hFFFF_FFFF);

      // random gaps, with a sync that no first beat of the round start channel takes
      u_channelizer.pulse_sync();
      u_channelizer.gap_percent = 40;
      for (int i = 0; i < 4; i++) begin
        push_beats(channel[i], 8 * i + 3, 0, 15);
        push_beat(8'h55, 1'b0, volt[i]);
        push_beats(channel[i], 8 * i + 3, 16, BEATS - 1);
        dropped++;
      end
      wait_credits_home(10000);
      u_channelizer.gap_percent = 0;
      u_channelizer.stop_latency();
      note($sformatf("worst credit latency %0d over %0d beats", u_channelizer.worst_latency, u_channelizer.latency_samples));
      apb_check(DROPPED_ADDRESS, 32'(dropped), 32'hFFFF_FFFF);
      apb_check(INTEGRATION_ADDRESS, 32'h0001_0001, 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++)
        if (l == 0 || l == 2 || l == 5 || l == 7)
          apb_check(lane_address(l, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd3 << 3), 32'h0000_FFFF);
      apb_check(lane_address(7, FRAMING_ERRORS), 32'd0, 32'h0000_FFFF);

      // Lanes 2 and 5 hold 4 snapshots. Three more and 27 beats leave 5 words free and 3
      // credits withheld in each, so 2 credits stay in use.
      u_channelizer.idle_check = 1'b0;
      for (int s = 0; s < 3; s++) begin
        push_snapshot(channel[1], 40 + s);
        push_snapshot(channel[2], 44 + s);
      end
      push_beats(channel[1], 56, 0, 26);
      push_beats(channel[2], 57, 0, 26);
      expect_credits_held(2);
      apb_check(lane_address(2, LANE_STATUS), 32'h0000_0300, STATUS_WITHHELD);
      apb_check(lane_address(5, LANE_STATUS), 32'h0000_0300, STATUS_WITHHELD);

      // First beats to both lanes on consecutive cycles discard their partial snapshots, so
      // both release credits over the same edges while lane 0 streams on the fresh credits.
      u_channelizer.hold = 1'b1;
      push_beats(channel[1], 58, 0, 0);
      push_beats(channel[2], 59, 0, 0);
      for (int s = 0; s < 3; s++)
        push_snapshot(channel[0], 48 + s);
      u_channelizer.hold = 1'b0;
      u_channelizer.idle_check = 1'b1;
      wait_credits_home(5000);
      apb_check(lane_address(2, LANE_STATUS), 32'h0, STATUS_WITHHELD);
      apb_check(lane_address(5, LANE_STATUS), 32'h0, STATUS_WITHHELD);
      apb_check(lane_address(2, FRAMING_ERRORS), 32'd1, 32'h0000_FFFF);
      apb_check(lane_address(5, FRAMING_ERRORS), 32'd1, 32'h0000_FFFF);

      // Lane 2 fills again and withholds 6 credits, then is stopped while lane 7 streams on
      // the other 2. Its credits come back, and its beats are dropped from then on.
      u_channelizer.idle_check = 1'b0;
      push_beats(channel[1], 58, 1, 29);
      expect_credits_held(2);
      apb_check(lane_address(2, LANE_STATUS), 32'h0000_0600, STATUS_WITHHELD);
      for (int s = 0; s < 3; s++)
        push_snapshot(channel[3], 51 + s);
      while (u_channelizer.tag_sent[channel[3]] < 4 * BEATS + 30)
        @(negedge clk);
      apb_write(lane_ctrl_address(2), lane_ctrl(channel[1], 1'b0, 0));
      u_channelizer.idle_check = 1'b1;
      wait_credits_home(5000);
      apb_check(lane_address(2, LANE_STATUS), 32'h0, 32'h0000_FFFF);
      push_beats(channel[1], 60, 0, 9);
      dropped += 10;
      wait_credits_home(1000);
      apb_check(DROPPED_ADDRESS, 32'(dropped), 32'hFFFF_FFFF);
      apb_check(lane_address(7, LANE_STATUS), 32'h0, STATUS_WITHHELD);

      // Lane 3 is stopped while its beats stream. Beats in flight are dropped with their
      // credits, and steering drops the rest.
      apb_write(lane_ctrl_address(3), lane_ctrl(channel[4], 1'b1, 0));
      u_channelizer.start_latency();
      u_channelizer.gap_percent = 20;
      for (int s = 0; s < 3; s++)
        push_snapshot(channel[4], 32 + s);
      while (u_channelizer.tag_sent[channel[4]] < BEATS + 40)
        @(negedge clk);
      sent_before = u_channelizer.tag_sent[channel[4]];
      apb_write(lane_ctrl_address(3), lane_ctrl(channel[4], 1'b0, 0));
      sent_after = u_channelizer.tag_sent[channel[4]];
      wait_credits_home(5000);
      u_channelizer.gap_percent = 0;
      total = u_channelizer.tag_sent[channel[4]];
      apb_read(DROPPED_ADDRESS, data);
      if (longint'(data) < dropped + total - sent_after || longint'(data) > dropped + total - sent_before)
        fail($sformatf("DROPPED_BEATS %0d after the stop, expected %0d to %0d", data, dropped + total - sent_after, dropped + total - sent_before));
      apb_check(lane_address(3, LANE_STATUS), 32'h0, 32'h0000_FFFF);
      apb_check(lane_address(3, FRAMING_ERRORS), 32'd0, 32'h0000_FFFF);

      // restarted, lane 3 takes a whole snapshot as the start of a new one
      apb_write(lane_ctrl_address(3), lane_ctrl(channel[4], 1'b1, 0));
      push_snapshot(channel[4], 35);
      wait_credits_home(2000);
      u_channelizer.stop_latency();
      apb_check(lane_address(3, FRAMING_ERRORS), 32'd0, 32'h0000_FFFF);
      apb_check(lane_address(3, LANE_STATUS), STATUS_RUNNING, STATUS_RUNNING | STATUS_READY | STATUS_WITHHELD);
      note($sformatf("worst credit latency %0d over %0d beats", u_channelizer.worst_latency, u_channelizer.latency_samples));

      // Lane 3 fills while it streams snapshot 35. Six snapshots and 27 beats more leave 5
      // words free, so the last 3 credits stay withheld for as long as fewer than 8 words are
      // free, and the stop releases them.
      u_channelizer.idle_check = 1'b0;
      for (int s = 0; s < 6; s++)
        push_snapshot(channel[4], 36 + s);
      push_beats(channel[4], 42, 0, 26);
      expect_credits_held(5);
      apb_check(lane_address(3, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd6 << 3) | (32'd3 << 8), 32'h0000_FFFF);
      wait_cycles(200);
      if (u_channelizer.held != 5)
        fail($sformatf("%0d credits held with lane 3 at 5 free words, expected 5", u_channelizer.held));
      apb_write(lane_ctrl_address(3), lane_ctrl(channel[4], 1'b0, 0));
      u_channelizer.idle_check = 1'b1;
      wait_credits_home(1000);
      apb_check(lane_address(3, LANE_STATUS), 32'h0, 32'h0000_FFFF);
    endtask

    // FRAMING
    // Lane 5 sees every kind of framing error, lane 4 stray beats between whole snapshots,
    // and lane 6 partial snapshots cut short next to 7 full slots, whose words must be freed.
    task automatic run_framing();
      watchdog_cycles = 60_000;
      power_on_reset(0);
      check_initial_credits(1'b1);
      for (int l = 4; l < 7; l++)
        apb_write(lane_ctrl_address(l), lane_ctrl(WORKLOAD_CHANNEL + l, 1'b1, shift));
      u_channelizer.gap_percent = 15;

      push_stray_beats(21, 60, 3);
      push_beats(21, 61, 0, 9);
      push_snapshot(21, 35);
      push_stray_beats(21, 62, 1);
      push_beats(21, 60, 0, 30);
      push_beats(21, 63, 0, 0);
      push_snapshot(21, 36);

      push_snapshot(20, 28);
      push_stray_beats(20, 61, 2);
      push_snapshot(20, 29);

      for (int s = 0; s < 7; s++)
        push_snapshot(22, 42 + s);
      for (int k = 0; k < 4; k++)
        push_beats(22, 56 + k, 0, 19);
      wait_credits_home(20000);
      u_channelizer.gap_percent = 0;

      apb_check(lane_address(4, FRAMING_ERRORS), 32'd2, 32'hFFFF_FFFF);
      apb_check(lane_address(5, FRAMING_ERRORS), 32'd7, 32'hFFFF_FFFF);
      apb_check(lane_address(6, FRAMING_ERRORS), 32'd3, 32'hFFFF_FFFF);
      apb_check(lane_address(4, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd1 << 3), 32'hFFFF_FFFF);
      apb_check(lane_address(5, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd1 << 3), 32'hFFFF_FFFF);
      apb_check(lane_address(6, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd6 << 3), 32'hFFFF_FFFF);
      apb_check(DROPPED_ADDRESS, 32'd0, 32'hFFFF_FFFF);

      // Lane 6 has 12 words free after the partial snapshot that stays open. Four beats more
      // leave 8 with every credit fresh, and the fifth withholds one.
      u_channelizer.idle_check = 1'b0;
      push_beats(22, 59, 20, 23);
      expect_credits_held(8);
      push_beats(22, 59, 24, 24);
      expect_credits_held(7);
      apb_check(lane_address(6, LANE_STATUS), 32'h0000_0100, STATUS_WITHHELD);
      apb_check(lane_address(6, FRAMING_ERRORS), 32'd3, 32'hFFFF_FFFF);
    endtask

    // REGISTER ACCESS
    task automatic run_apb();
      logic [15:0] undefined[$];
      logic [31:0] pattern[4];
      logic [31:0] other[4];
      logic [31:0] data;
      int          strobes[6];
      strobes = '{'h0, 'h1, 'h3, 'h7, 'h8, 'hE};
      watchdog_cycles = 150_000;
      power_on_reset(0);
      check_initial_credits(1'b1);

      // reset values
      apb_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF);
      apb_check(CONFIG_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      apb_check(DROPPED_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      apb_check(INTEGRATION_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++) begin
        apb_check(lane_ctrl_address(l), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, LANE_STATUS), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, FRAMING_ERRORS), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, STALLS), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, SNAPSHOTS), 32'h0, 32'hFFFF_FFFF);
      end

      // read and write, with unused bits read as 0
      apb_write(CONFIG_ADDRESS, 32'hFFFF_FFFF);
      apb_check(CONFIG_ADDRESS, 32'h0000_00FF, 32'hFFFF_FFFF);
      apb_write(CONFIG_ADDRESS, 32'h1234_565A);
      apb_check(CONFIG_ADDRESS, 32'h0000_005A, 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++)
        apb_write(lane_ctrl_address(l), 32'hFFFF_C000 | lane_ctrl('h40 + l, 1'b0, 31 - l));
      for (int l = 0; l < LANES; l++)
        apb_check(lane_ctrl_address(l), lane_ctrl('h40 + l, 1'b0, 31 - l), 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++)
        apb_write(lane_address(l, TABLE_INDEX), 32'h0000_0100 + 32'(17 * l));
      for (int l = 0; l < LANES; l++)
        apb_check(lane_address(l, TABLE_INDEX), 32'(17 * l), 32'hFFFF_FFFF);
      set_clock(SLOW_PERIOD_NS);
      for (int w = 0; w < 6; w++)
        apb_write(lane_address(2, (w < 4) ? GAIN_SEED + w : STEP + w - 4), 32'hC001_0000 + 32'(w * 'h1111));
      for (int w = 0; w < 6; w++)
        apb_check(lane_address(2, (w < 4) ? GAIN_SEED + w : STEP + w - 4), 32'hC001_0000 + 32'(w * 'h1111), 32'hFFFF_FFFF);
      apb_check(lane_address(2, TABLE_INDEX), 32'd36, 32'hFFFF_FFFF);
      apb_write(lane_address(2, TABLE_INDEX), 32'd34);

      // partial strobes
      foreach (strobes[i]) begin
        apb_write_expect(CONFIG_ADDRESS, 32'h0000_0033, 4'(strobes[i]), 1'b1);
        apb_write_expect(lane_ctrl_address(1), lane_ctrl('h77, 1'b1, 3), 4'(strobes[i]), 1'b1);
        apb_write_expect(lane_address(2, GAIN_SEED), 32'h1234_5678, 4'(strobes[i]), 1'b1);
        apb_write_expect(broadcast_address(TABLE_INDEX), 32'h5, 4'(strobes[i]), 1'b1);
      end
      apb_check(CONFIG_ADDRESS, 32'h0000_005A, 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(1), lane_ctrl('h41, 1'b0, 30), 32'hFFFF_FFFF);
      apb_check(lane_address(2, GAIN_SEED), 32'hC001_0000, 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++)
        apb_check(lane_address(l, TABLE_INDEX), 32'(17 * l), 32'hFFFF_FFFF);

      // undefined addresses
      undefined = '{16'h0010, 16'h0014, 16'h003C, 16'h0060, 16'h0080, 16'h0100, 16'h0800, 16'h0FFC,
                    16'h0002, 16'h0041, 16'h1100, 16'h1FFC, 16'h8100, 16'h8FFC, 16'h9100, 16'h9FFC,
                    16'hA000, 16'hF000, 16'hFFFC};
      foreach (undefined[i]) begin
        apb_read_error(undefined[i]);
        apb_write_error(undefined[i], 32'hFFFF_FFFF);
      end
      for (int l = 0; l < LANES; l += 7) begin
        apb_read_error(lane_address(l, 5));
        apb_read_error(lane_address(l, 7));
        apb_read_error(lane_address(l, 'h0F));
        apb_read_error(lane_address(l, 'h3F));
        apb_write_error(lane_address(l, 6), 32'h1);
        apb_write_error(lane_address(l, 'h10), 32'h1);
        apb_write_error(lane_address(l, 'h3F), 32'h1);
      end
      apb_write_error(broadcast_address(5), 32'h1);
      apb_write_error(broadcast_address('h3F), 32'h1);

      // read-only and write-only registers
      apb_write_error(ID_ADDRESS, 32'h0);
      apb_write_error(DROPPED_ADDRESS, 32'hFFFF_FFFF);
      apb_write_error(INTEGRATION_ADDRESS, 32'hFFFF_FFFF);
      for (int w = LANE_STATUS; w <= SNAPSHOTS; w++) begin
        apb_write_error(lane_address(3, w), 32'hFFFF_FFFF);
        apb_write_error(broadcast_address(w), 32'hFFFF_FFFF);
      end
      apb_read_error(lane_address(3, TABLE_READ));
      apb_read_error(broadcast_address(TABLE_INDEX));
      apb_read_error(broadcast_address(GAIN_SEED));
      apb_read_error(broadcast_address(LANE_STATUS));
      apb_read_error(broadcast_address(TABLE_READ));
      apb_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF);
      apb_check(DROPPED_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      apb_check(INTEGRATION_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      apb_check(lane_address(3, LANE_STATUS), 32'h0, 32'hFFFF_FFFF);
      apb_check(CONFIG_ADDRESS, 32'h0000_005A, 32'hFFFF_FFFF);

      // channels of running lanes
      apb_write(lane_ctrl_address(0), lane_ctrl('h30, 1'b1, 4));
      apb_write_error(lane_ctrl_address(1), lane_ctrl('h30, 1'b1, 4));
      apb_check(lane_ctrl_address(1), lane_ctrl('h41, 1'b0, 30), 32'hFFFF_FFFF);
      apb_write(lane_ctrl_address(1), lane_ctrl('h30, 1'b0, 4));
      apb_write_error(lane_ctrl_address(1), lane_ctrl('h30, 1'b1, 4));
      apb_write(lane_ctrl_address(2), lane_ctrl('h31, 1'b1, 4));
      apb_write_error(lane_ctrl_address(2), lane_ctrl('h30, 1'b1, 4));
      apb_write_error(lane_ctrl_address(0), lane_ctrl('h32, 1'b1, 4));
      apb_check(lane_ctrl_address(0), lane_ctrl('h30, 1'b1, 4), 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(1), lane_ctrl('h30, 1'b0, 4), 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(2), lane_ctrl('h31, 1'b1, 4), 32'hFFFF_FFFF);
      apb_write(lane_ctrl_address(0), lane_ctrl('h30, 1'b1, 9));
      apb_write(lane_ctrl_address(0), lane_ctrl('h30, 1'b1, 9));
      apb_check(lane_ctrl_address(0), lane_ctrl('h30, 1'b1, 9), 32'hFFFF_FFFF);
      apb_check(lane_address(0, LANE_STATUS), STATUS_RUNNING, 32'hFFFF_FFFF);
      apb_write(lane_ctrl_address(0), lane_ctrl('h32, 1'b0, 9));
      apb_write(lane_ctrl_address(1), lane_ctrl('h30, 1'b1, 4));
      apb_write_error(lane_ctrl_address(0), lane_ctrl('h31, 1'b1, 9));
      apb_write(lane_ctrl_address(0), lane_ctrl('h30, 1'b0, 9));
      apb_check(lane_ctrl_address(0), lane_ctrl('h30, 1'b0, 9), 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(1), lane_ctrl('h30, 1'b1, 4), 32'hFFFF_FFFF);
      apb_check(lane_address(1, LANE_STATUS), STATUS_RUNNING, 32'hFFFF_FFFF);
      apb_check(lane_address(0, LANE_STATUS), 32'h0, 32'hFFFF_FFFF);

      // tables of a running lane
      apb_read_error(lane_address(1, TABLE_INDEX));
      apb_write_error(lane_address(1, TABLE_INDEX), 32'h3);
      for (int w = 0; w < 4; w++) begin
        apb_read_error(lane_address(1, GAIN_SEED + w));
        apb_write_error(lane_address(1, GAIN_SEED + w), 32'h3);
      end
      for (int w = 0; w < 2; w++) begin
        apb_read_error(lane_address(1, STEP + w));
        apb_write_error(lane_address(1, STEP + w), 32'h3);
      end
      apb_write_error(lane_address(1, TABLE_READ), 32'h0);
      apb_check(lane_address(1, FRAMING_ERRORS), 32'h0, 32'hFFFF_FFFF);
      apb_check(lane_address(1, STALLS), 32'h0, 32'hFFFF_FFFF);
      apb_check(lane_address(1, SNAPSHOTS), 32'h0, 32'hFFFF_FFFF);

      // broadcast while lanes 1 and 2 run reaches no lane
      apb_write_error(broadcast_address(TABLE_INDEX), 32'd44);
      apb_write_error(broadcast_address(GAIN_SEED), 32'hDEAD_BEEF);
      apb_check(lane_address(3, TABLE_INDEX), 32'd51, 32'hFFFF_FFFF);
      apb_check(lane_address(2 + 3, TABLE_INDEX), 32'd85, 32'hFFFF_FFFF);
      apb_write(lane_ctrl_address(2), lane_ctrl('h31, 1'b0, 4));
      apb_write_error(broadcast_address(TABLE_INDEX), 32'd44);
      apb_write(lane_ctrl_address(1), lane_ctrl('h30, 1'b0, 4));
      apb_check(lane_address(2, TABLE_INDEX), 32'd34, 32'hFFFF_FFFF);
      apb_check(lane_address(2, GAIN_SEED), 32'hC001_0000, 32'hFFFF_FFFF);

      // table writes and read-back, with the index wrapping after 255
      pattern = '{32'h0123_4567, 32'h89AB_CDEF, 32'hFEDC_BA98, 32'h7654_3210};
      other = '{32'hA5A5_0F0F, 32'h5A5A_F0F0, 32'h3C3C_C3C3, 32'h9696_6969};
      apb_write(lane_address(4, TABLE_INDEX), 32'd254);
      for (int w = 0; w < 4; w++)
        apb_write(lane_address(4, GAIN_SEED + w), pattern[w]);
      apb_check(lane_address(4, TABLE_INDEX), 32'd255, 32'hFFFF_FFFF);
      for (int w = 0; w < 4; w++)
        apb_write(lane_address(4, GAIN_SEED + w), other[w]);
      apb_check(lane_address(4, TABLE_INDEX), 32'd0, 32'hFFFF_FFFF);
      apb_write(lane_address(4, TABLE_INDEX), 32'd254);
      apb_write(lane_address(4, STEP), other[2]);
      apb_write(lane_address(4, STEP + 1), other[3]);
      apb_check(lane_address(4, TABLE_INDEX), 32'd255, 32'hFFFF_FFFF);
      apb_write(lane_address(5, TABLE_INDEX), 32'd254);
      for (int w = 0; w < 4; w++)
        apb_write(lane_address(5, GAIN_SEED + w), ~pattern[w]);
      for (int w = 0; w < 3; w++)
        apb_write(lane_address(4, GAIN_SEED + w), 32'h0);
      apb_write(lane_address(4, STEP), 32'h0);
      apb_write(lane_address(4, TABLE_INDEX), 32'd254);
      apb_write(lane_address(4, TABLE_READ), 32'd0);
      apb_check(lane_address(4, TABLE_INDEX), 32'd254, 32'hFFFF_FFFF);
      for (int w = 0; w < 4; w++)
        apb_check(lane_address(4, GAIN_SEED + w), pattern[w], 32'hFFFF_FFFF);
      apb_check(lane_address(4, STEP), 32'h0, 32'hFFFF_FFFF);
      apb_write(lane_address(4, TABLE_READ), 32'd1);
      apb_check(lane_address(4, STEP), other[2], 32'hFFFF_FFFF);
      apb_check(lane_address(4, STEP + 1), other[3], 32'hFFFF_FFFF);
      apb_check(lane_address(4, GAIN_SEED + 3), pattern[3], 32'hFFFF_FFFF);
      apb_write(lane_address(4, TABLE_INDEX), 32'd255);
      apb_write(lane_address(4, TABLE_READ), 32'd0);
      for (int w = 0; w < 4; w++)
        apb_check(lane_address(4, GAIN_SEED + w), other[w], 32'hFFFF_FFFF);
      apb_write(lane_address(5, TABLE_INDEX), 32'd254);
      apb_write(lane_address(5, TABLE_READ), 32'd0);
      for (int w = 0; w < 4; w++)
        apb_check(lane_address(5, GAIN_SEED + w), ~pattern[w], 32'hFFFF_FFFF);

      // broadcast table entry, read back from every lane
      apb_write(broadcast_address(TABLE_INDEX), 32'd100);
      for (int w = 0; w < 4; w++)
        apb_write(broadcast_address(GAIN_SEED + w), gain_seed[100][32 * w +: 32]);
      apb_write(broadcast_address(TABLE_INDEX), 32'd100);
      for (int w = 0; w < 2; w++)
        apb_write(broadcast_address(STEP + w), step[100][32 * w +: 32]);
      for (int l = 0; l < LANES; l++)
        check_table_entry(l, 100);
      apb_write(broadcast_address(TABLE_INDEX), 32'd7);
      for (int l = 0; l < LANES; l++)
        apb_check(lane_address(l, TABLE_INDEX), 32'd7, 32'hFFFF_FFFF);
      apb_check(CONFIG_ADDRESS, 32'h0000_005A, 32'hFFFF_FFFF);
      apb_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF);
    endtask

    // An access that the core cannot serve ends within a few pclk cycles.
    function automatic void check_prompt();
      if (u_apb.last_wait > 4)
        fail($sformatf("access during the core reset waited %0d pclk cycles for pready", u_apb.last_wait));
    endfunction

    // CORE RESET ALONE
    task automatic run_reset_core();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      bit          first_write_taken;
      watchdog_cycles = 100_000;

      // The channelizer comes out of reset 40 cycles after the imager, and still gets all 8.
      power_on_reset(40);
      check_initial_credits(1'b1);

      // traffic into three lanes after a sync, one lane back-pressured
      apb_write(CONFIG_ADDRESS, 32'h31);
      apb_write(lane_ctrl_address(1), lane_ctrl('h31, 1'b1, 3));
      apb_write(lane_ctrl_address(4), lane_ctrl('h34, 1'b1, 3));
      apb_write(lane_ctrl_address(7), lane_ctrl('h37, 1'b1, 3));
      u_channelizer.pulse_sync();
      u_channelizer.idle_check = 1'b0;
      u_channelizer.gap_percent = 10;
      for (int s = 0; s < 7; s++) begin
        push_snapshot('h37, s);
        if (s < 6)
          push_snapshot('h31, 8 + s);
        if (s < 3)
          push_snapshot('h34, 16 + s);
        if (s < 5)
          push_beat(8'h99, 1'b1, volt[s]);
      end
      push_beats('h37, 7, 0, 27);
      push_beats('h34, 19, 0, 9);
      push_snapshot('h31, 14);
      while (u_channelizer.sent < 420)
        @(negedge clk);
      apb_check(INTEGRATION_ADDRESS, 32'h0000_0001, 32'hFFFF_FFFF);

      // Core reset in mid-traffic, with an APB access under way and junk beats driven during it.
      fork
        begin
          apb_read_any(lane_address(4, LANE_STATUS));
        end
        begin
          wait_pclk(2);
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          channelizer_rst_n = 1'b0;
          u_channelizer.flush();
          u_channelizer.junk_in_reset = 1'b1;
        end
      join
      // Accesses during the reset end at once with PSLVERR, and a sync pulse is ignored.
      wait_pclk(4);
      u_channelizer.pulse_sync();
      apb_read_error(ID_ADDRESS);
      check_prompt();
      apb_read_error(CONFIG_ADDRESS);
      check_prompt();
      apb_write_error(CONFIG_ADDRESS, 32'h77);
      check_prompt();
      apb_read_error(lane_ctrl_address(7));
      check_prompt();
      apb_write_error(lane_ctrl_address(2), lane_ctrl('h22, 1'b1, 0));
      check_prompt();
      apb_read_error(lane_address(7, LANE_STATUS));
      check_prompt();
      apb_write_error(lane_address(4, TABLE_INDEX), 32'h9);
      check_prompt();
      apb_write_error(broadcast_address(TABLE_INDEX), 32'h9);
      check_prompt();
      apb_read_error(DROPPED_ADDRESS);
      check_prompt();
      note($sformatf("accesses during the core reset took %0d pclk cycles in the access phase", u_apb.last_wait + 1));

      // Long after the reset is seen, every access is refused with no wait state. Idle gaps of
      // 0 to 3 pclk cycles start the accesses on both even and odd cycles, so a refusal that
      // comes only every other cycle shows up as a wait.
      for (int i = 0; i < 12; i++) begin
        logic [15:0] address;
        logic [31:0] write_data;
        bit          write;
        wait_pclk(i % 4);
        case (i % 3)
          0: begin
            write = 1'b0;
            address = lane_ctrl_address(5);
            write_data = 32'h0;
          end
          1: begin
            write = 1'b1;
            address = CONFIG_ADDRESS;
            write_data = 32'h66;
          end
          default: begin
            write = 1'b1;
            address = lane_ctrl_address(5);
            write_data = lane_ctrl('h25, 1'b1, 1);
          end
        endcase
        apb_now(write, address, write_data, data, error, aborted);
        if (aborted || !error || u_apb.last_wait != 0 || data != 32'h0)
          fail($sformatf("access %0d to %04h (write %0d) during the core reset: pslverr %0d, %0d wait states, prdata %08h",
                         i, address, write, error, u_apb.last_wait, data));
      end
      wait_cycles(100);

      // release at a falling edge of pclk, with a write in the first pclk cycle after it
      @(negedge pclk);
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      u_channelizer.junk_in_reset = 1'b0;
      fork
        begin
          apb_now(1'b1, CONFIG_ADDRESS, 32'h5A, data, error, aborted);
        end
        begin
          wait_cycles(40);
          channelizer_rst_n = 1'b1;
        end
      join
      if (aborted)
        fail("write in the first cycle after the core reset did not complete");
      first_write_taken = !error;
      note($sformatf("write in the first cycle after the core reset: %s", error ? "refused" : "taken"));
      u_channelizer.idle_check = 1'b1;
      u_channelizer.gap_percent = 0;
      check_initial_credits(1'b1);
      note($sformatf("%0d junk beats during the core reset", u_channelizer.junk_beats));

      // every core register back at its reset value
      apb_check(CONFIG_ADDRESS, first_write_taken ? 32'h5A : 32'h0, 32'hFFFF_FFFF);
      apb_check(DROPPED_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      apb_check(INTEGRATION_ADDRESS, 32'h0, 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++) begin
        apb_check(lane_ctrl_address(l), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, LANE_STATUS), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, FRAMING_ERRORS), 32'h0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, SNAPSHOTS), 32'h0, 32'hFFFF_FFFF);
      end

      // Buffers came out empty: lane 7 takes 7 snapshots and 24 beats without withholding, and
      // lane 4 starts a snapshot without a framing error.
      apb_write(lane_ctrl_address(7), lane_ctrl('h37, 1'b1, 3));
      apb_write(lane_ctrl_address(4), lane_ctrl('h34, 1'b1, 3));
      for (int s = 0; s < 7; s++)
        push_snapshot('h37, 24 + s);
      push_beats('h37, 31, 0, 23);
      push_snapshot('h34, 32);
      wait_credits_home(5000);
      apb_check(lane_address(7, LANE_STATUS), STATUS_RUNNING, STATUS_RUNNING | STATUS_READY | STATUS_WITHHELD);
      apb_check(lane_address(4, FRAMING_ERRORS), 32'h0, 32'hFFFF_FFFF);
      apb_check(lane_address(7, FRAMING_ERRORS), 32'h0, 32'hFFFF_FFFF);
      apb_check(DROPPED_ADDRESS, 32'h0, 32'hFFFF_FFFF);
    endtask

    // APB RESET ALONE
    // Each trial resets the bridge in a different cycle of a table commit to lane 6, then reads
    // in the first pclk cycle after the reset. The commit must happen once or not at all.
    task automatic run_reset_apb();
      logic [31:0] data;
      logic [31:0] staged[4];
      bit          error;
      bit          aborted;
      int          index;
      int          commits;
      watchdog_cycles = 100_000;
      power_on_reset(0);
      check_initial_credits(1'b1);

      apb_write(CONFIG_ADDRESS, 32'h42);
      apb_write(lane_ctrl_address(0), lane_ctrl('h10, 1'b1, 5));
      apb_write(lane_ctrl_address(3), lane_ctrl('h13, 1'b1, 5));
      apb_write(lane_ctrl_address(6), lane_ctrl('h16, 1'b0, 2));

      // traffic throughout
      u_channelizer.gap_percent = 30;
      for (int s = 0; s < 6; s++) begin
        push_snapshot('h10, s);
        push_snapshot('h13, 8 + s);
        if (s > 0)
          push_beat(8'h66, 1'b1, volt[s]);
      end
      u_channelizer.push_sync();
      for (int s = 0; s < 2; s++)
        push_beat(8'h66, 1'b0, volt[s]);

      commits = 0;
      for (int trial = 0; trial < 8; trial++) begin
        index = 10 + 2 * trial;
        for (int w = 0; w < 4; w++)
          staged[w] = 32'h6000_0000 + 32'(trial << 8) + 32'(w);
        apb_write(lane_address(6, TABLE_INDEX), 32'(index));
        for (int w = 0; w < 3; w++)
          apb_write(lane_address(6, GAIN_SEED + w), staged[w]);
        fork
          begin
            apb_write_any(lane_address(6, GAIN_SEED + 3), staged[3]);
          end
          begin
            wait_pclk(1 + trial);
            #(PCLK_PERIOD_NS / 4.0);
            presetn = 1'b0;
          end
        join
        wait_pclk(3);
        presetn = 1'b1;
        apb_now(1'b0, lane_address(6, TABLE_INDEX), 32'h0, data, error, aborted);
        if (aborted || error)
          fail($sformatf("trial %0d: read in the first cycle after the APB reset failed", trial));
        if (data == 32'(index + 1)) begin
          commits++;
          apb_write(lane_address(6, GAIN_SEED), 32'h0);
          apb_write(lane_address(6, TABLE_INDEX), 32'(index));
          apb_write(lane_address(6, TABLE_READ), 32'd0);
          for (int w = 0; w < 4; w++)
            apb_check(lane_address(6, GAIN_SEED + w), staged[w], 32'hFFFF_FFFF);
        end
        else if (data == 32'(index)) begin
          for (int w = 0; w < 3; w++)
            apb_check(lane_address(6, GAIN_SEED + w), staged[w], 32'hFFFF_FFFF);
        end
        else begin
          fail($sformatf("trial %0d: TABLE_INDEX %0d after a commit to index %0d", trial, data, index));
        end
      end
      note($sformatf("%0d of 8 commits cut by the APB reset took effect", commits));

      // the core kept its registers and its traffic
      wait_credits_home(20000);
      u_channelizer.gap_percent = 0;
      apb_check(CONFIG_ADDRESS, 32'h42, 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(0), lane_ctrl('h10, 1'b1, 5), 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(3), lane_ctrl('h13, 1'b1, 5), 32'hFFFF_FFFF);
      apb_check(lane_ctrl_address(6), lane_ctrl('h16, 1'b0, 2), 32'hFFFF_FFFF);
      apb_check(DROPPED_ADDRESS, 32'd7, 32'hFFFF_FFFF);
      apb_check(INTEGRATION_ADDRESS, 32'h0001_0000, 32'hFFFF_FFFF);
      for (int l = 0; l < 6; l += 3) begin
        apb_check(lane_address(l, LANE_STATUS), STATUS_RUNNING, STATUS_RUNNING | STATUS_READY | STATUS_WITHHELD);
        apb_check(lane_address(l, FRAMING_ERRORS), 32'h0, 32'hFFFF_FFFF);
      end
    endtask

    // APB RESET CUTTING A WRITE
    // The master clears psel, penable and pwdata as presetn falls and keeps paddr, pwrite and
    // pstrb, while the bridge runs on for three pclk edges until its own reset arrives. Each
    // trial cuts a write to CONFIG or to a staging word of lane 5 just after the edge that
    // samples its setup phase, or one or two edges later in the access phase. presetn then
    // stays low for 16 to 25 pclk cycles, and the target must read its old or its new value.
    // In the first six trials the bridge is idle when the write starts. In the others the
    // write follows the previous one at once, and the bridge, still waiting for the core to
    // drop ack, starts the request late or misses it.
    task automatic run_reset_apb_cut();
      logic [15:0] address[2];
      logic [31:0] known[2];
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          target;
      int          cut;
      int          length;
      int          accesses;
      int          applied[3];
      watchdog_cycles = 60_000;
      if (apb_reset_cycles < 16 || apb_reset_cycles > 25) begin
        fail($sformatf("+apb_reset_cycles=%0d is outside 16 to 25", apb_reset_cycles));
        return;
      end
      power_on_reset(0);
      check_initial_credits(1'b1);
      u_apb.reset_clears_data = 1'b1;

      address[0] = CONFIG_ADDRESS;
      address[1] = lane_address(5, GAIN_SEED + 1);
      known = '{32'h0, 32'h0};
      applied = '{0, 0, 0};
      apb_write(lane_address(5, TABLE_INDEX), 32'd40);

      for (int trial = 0; trial < 12; trial++) begin
        target = trial % 2;
        cut = (trial / 2) % 3;
        length = 16 + (apb_reset_cycles - 16 + 7 * trial) % 10;
        if (target == 0) begin
          old_value = 32'h60 + 32'(trial);
          new_value = 32'h10 + 32'(trial);
        end
        else begin
          old_value = 32'h7100_0000 + 32'(trial);
          new_value = 32'h1E00_0000 + 32'(trial);
        end
        apb_write(address[target], old_value);
        known[target] = old_value;
        if (trial < 6)
          wait_pclk(8);
        accesses = u_apb.accesses;

        // cut
        fork
          begin
            apb_write_any(address[target], new_value);
          end
          begin
            wait (psel === 1'b1 && penable === 1'b0);
            @(posedge pclk);
            repeat (cut)
              @(posedge pclk);
            #(PCLK_PERIOD_NS / 10.0);
            presetn = 1'b0;

            // The bridge outputs are judged from the third edge, once its own reset is in.
            for (int n = 0; n <= length; n++) begin
              @(negedge pclk);
              if (n >= 3 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0))
                fail($sformatf("trial %0d: pready %b, pslverr %b, prdata %08h during the APB reset", trial, pready, pslverr, prdata));
            end
            presetn = 1'b1;
          end
        join
        if (u_apb.accesses != accesses)
          note($sformatf("trial %0d: the write completed before the cut", trial));

        // first cycle after the reset
        apb_now(1'b0, address[target], 32'h0, data, error, aborted);
        if (aborted || error) begin
          fail($sformatf("trial %0d: read of %04h in the first cycle after the APB reset %s", trial, address[target], aborted ? "did not complete" : "gave pslverr"));
        end
        else if (data != old_value && data != new_value) begin
          fail($sformatf("trial %0d: %04h reads %08h after a write of %08h over %08h was cut %0d edges after its setup phase, presetn low %0d cycles",
                         trial, address[target], data, new_value, old_value, cut, length));
        end
        else if (data == new_value) begin
          applied[cut]++;
        end
        if (!aborted && !error)
          known[target] = data;
        if (u_apb.last_wait > 16)
          fail($sformatf("trial %0d: first access after the APB reset waited %0d pclk cycles", trial, u_apb.last_wait));

        // both targets hold
        apb_check(address[target], known[target], 32'hFFFF_FFFF);
        apb_check(address[1 - target], known[1 - target], 32'hFFFF_FFFF);
      end
      note($sformatf("cut writes applied: %0d of 4 at the setup edge, %0d and %0d of 4 one and two edges later", applied[0], applied[1], applied[2]));

      // staging writes commit nothing
      apb_check(lane_address(5, TABLE_INDEX), 32'd40, 32'hFFFF_FFFF);
      apb_check(lane_address(5, LANE_STATUS), 32'h0, 32'hFFFF_FFFF);
    endtask

    // INTEGRATION AND BACK-PRESSURE
    // Round 0 gives lanes 0 and 3 to 7 a snapshot of integration 1, with the sync for round 1
    // in the middle of the round, and so does round 1 for integration 2. Lanes 1 and 2 stay
    // stopped. Lanes 6 and 7 stream a spare snapshot for a while, are stopped and restarted,
    // and take a snapshot of the same integration, which must be written and not added. In
    // round 1 lane 4 loses the marked first snapshot of integration 2 to an early first beat
    // and must still start a new image with its replacement. Lane 5 fills to 15 free words
    // and is offered 31 beats more, so its credits stay withheld until a snapshot retires.
    // The readout is held off until integration 3 starts, so every busy lane stalls once with
    // both banks full, and the images of integration 1 then leave together around the
    // stopped lanes 1 and 2, the first two with the readout FIFO full between them. Lane 5 is
    // then stopped and restarted while its image of integration 2 waits, and the new image
    // must leave that bank alone.
    task automatic run_integration_backpressure();
      int          arrived;
      longint      start;
      logic [31:0] data;
      watchdog_cycles = 250_000;
      power_on_reset(0);
      check_initial_credits(1'b1);
      set_clock(SLOW_PERIOD_NS);
      load_unit_tables();
      set_clock(period_ns);
      apb_write(CONFIG_ADDRESS, 32'(WORKLOAD_CHANNEL));
      for (int l = 0; l < LANES; l++)
        apb_write(lane_ctrl_address(l), lane_ctrl(WORKLOAD_CHANNEL + l, l != 1 && l != 2, (l == 3) ? 0 : UNIT_SHIFT));
      u_sink.ready_mode = u_sink.READY_NEVER;

      // round 0
      u_channelizer.pulse_sync();
      wait_cycles(8);
      push_snapshot(16, BRIGHT);
      push_beats(17, 1, 0, 2);
      push_snapshot_with_sync(19, LOUD);
      push_snapshot(19, LOUDER);
      push_snapshot(20, 7);
      push_snapshot(21, SATURATING);
      push_snapshot(22, 56);
      push_snapshot(23, 58);
      expect_unit_packet(0, 1, 16, BRIGHT, -1, UNIT_SHIFT);
      expect_unit_packet(4, 1, 20, 7, -1, UNIT_SHIFT);
      expect_unit_packet(5, 1, 21, SATURATING, -1, UNIT_SHIFT);
      wait_credits_home(5000);
      apb_check(INTEGRATION_ADDRESS, 32'h0001_0001, 32'hFFFF_FFFF);

      // lanes 6 and 7 abandon their spare snapshots in mid-stream
      wait_cycles(2500);
      for (int l = 6; l < LANES; l++)
        apb_write(lane_ctrl_address(l), lane_ctrl(WORKLOAD_CHANNEL + l, 1'b0, UNIT_SHIFT));
      for (int l = 6; l < LANES; l++)
        apb_check(lane_address(l, LANE_STATUS), 32'h0, 32'h0000_FFFF);
      for (int l = 6; l < LANES; l++)
        apb_write(lane_ctrl_address(l), lane_ctrl(WORKLOAD_CHANNEL + l, 1'b1, UNIT_SHIFT));
      push_snapshot(23, 29);
      push_snapshot(22, 16);
      expect_unit_packet(6, 1, 22, 16, -1, UNIT_SHIFT);
      expect_unit_packet(7, 1, 23, 29, -1, UNIT_SHIFT);

      // Round 1 starts with one beat of lane 0, and lane 6's next snapshot follows at once.
      // Lane 6 then starts to stream with a single read ahead, so its first segment waits for
      // data while the 32 beats are written, and the image must not change.
      push_beats(16, 1, 0, 0);
      push_snapshot(22, 17);
      push_beats(16, 1, 1, BEATS - 1);
      push_snapshot_with_sync(19, 5);
      push_beats(20, 60, 0, 11);
      push_snapshot(20, 9);
      push_snapshot(21, 10);
      push_snapshot(23, 30);
      expect_unit_packet(0, 2, 16, 1, -1, UNIT_SHIFT);
      expect_unit_packet(4, 2, 20, 9, -1, UNIT_SHIFT);
      expect_unit_packet(5, 2, 21, 10, -1, UNIT_SHIFT);
      expect_unit_packet(6, 2, 22, 17, -1, UNIT_SHIFT);
      expect_unit_packet(7, 2, 23, 30, -1, UNIT_SHIFT);

      // round 2
      push_snapshot(16, 2);
      push_snapshot(19, 6);
      push_snapshot(20, 12);
      push_snapshot(22, 18);
      push_snapshot(23, 31);
      wait_credits_home(5000);
      apb_check(INTEGRATION_ADDRESS, 32'h0000_0003, 32'hFFFF_FFFF);

      // lane 5 down to 15 free words, every credit fresh
      for (int s = 0; s < 5; s++)
        push_snapshot(21, 11 + s);
      push_beats(21, 20, 0, 16);
      wait_credits_home(5000);
      apb_check(lane_address(5, LANE_STATUS), 32'h0, STATUS_WITHHELD);

      // Of 31 beats more 15 fit. Writes that leave fewer than 8 words free withhold their
      // credits, so the link runs dry with lane 5 full and the rest waits.
      u_channelizer.idle_check = 1'b0;
      push_beats(21, 20, 17, BEATS - 1);
      push_beats(21, 21, 0, 15);
      wait_cycles(2000);
      if (u_channelizer.tag_sent[21] != 8 * BEATS)
        fail($sformatf("lane 5 took %0d beats into 256 words", u_channelizer.tag_sent[21]));
      if (u_channelizer.held != 0)
        fail($sformatf("%0d credits returned with lane 5 full", u_channelizer.held));
      apb_check(lane_address(5, LANE_STATUS), STATUS_RUNNING | STATUS_OPEN | (32'd7 << 3) | (32'd8 << 8), 32'hFFFF_FFFF);

      // Retiring snapshot 8 frees 32 words and releases the 8 credits.
      wait_register(lane_address(5, SNAPSHOTS), 32'd1, 80000);
      u_channelizer.idle_check = 1'b1;
      wait_credits_home(3000);
      if (u_channelizer.tag_sent[21] != 8 * BEATS + 16)
        fail($sformatf("lane 5 took %0d beats, expected %0d", u_channelizer.tag_sent[21], 8 * BEATS + 16));
      apb_check(lane_address(5, LANE_STATUS), 32'h0, STATUS_WITHHELD);

      // Integration 3 finds both banks of every busy lane full.
      wait_register(lane_address(6, STALLS), 32'd1, 80000);
      wait_register(lane_address(7, STALLS), 32'd1, 80000);
      for (int l = 0; l < LANES; l++)
        apb_check(lane_address(l, STALLS), (l == 1 || l == 2 || l == 3) ? 32'd0 : 32'd1, 32'hFFFF_FFFF);
      for (int l = 0; l < LANES; l++)
        if (l != 1 && l != 2)
          apb_check(lane_address(l, LANE_STATUS), STATUS_RUNNING | STATUS_READY, STATUS_RUNNING | STATUS_READY | STATUS_WITHHELD);
      apb_check(lane_address(3, SNAPSHOTS), 32'd2, 32'hFFFF_FFFF);
      if (u_sink.packets != 0)
        fail("a packet left with rd_ready low");

      // Lane 3 is stopped with its finished image waiting and moved to another channel. The
      // image stays, and its header carries the channel at the start of the packet.
      apb_write(lane_ctrl_address(3), lane_ctrl('h33, 1'b0, 0));
      apb_check(lane_address(3, LANE_STATUS), STATUS_READY, 32'hFFFF_FFFF);
      expect_unit_packet(3, 1, 'h33, LOUD, LOUDER, 0);

      // The sink takes the first packet but for its last 16 words, which then wait in the
      // readout FIFO and its output register, and after a pause one word more. The next packet
      // starts in the room that word leaves and fills the FIFO. Then the readout of
      // integration 1 goes on at full rate.
      u_sink.ready_allowance = 513 - 16;
      u_sink.ready_mode = u_sink.READY_COUNT;
      wait_words_taken(5000);
      u_sink.ready_allowance = 1;
      wait_words_taken(1000);
      u_sink.ready_mode = u_sink.READY_ALWAYS;
      arrived = 0;
      start = cycle;
      while (arrived < 6 && cycle < start + 10000) begin
        wait_cycles(16);
        arrived = 0;
        for (int i = 0; i < u_sink.expected; i++)
          if (u_sink.exp_intg[i] == 1)
            arrived += int'(u_sink.exp_done[i]);
      end

      // Lane 5 stops with its image of integration 2 ready and the image of integration 3
      // open. The stop discards the open image, and the image that the restart opens must
      // take the other bank, because the ready one stays until it is read out.
      u_sink.ready_mode = u_sink.READY_NEVER;
      start = cycle;
      data = 32'h0;
      while ((data & STATUS_READY) == 0 && cycle < start + 5000)
        apb_read(lane_address(5, LANE_STATUS), data);
      apb_write(lane_ctrl_address(5), lane_ctrl(21, 1'b0, UNIT_SHIFT));
      apb_check(lane_address(5, LANE_STATUS), STATUS_READY, 32'hFFFF_FFFF);
      apb_write(lane_ctrl_address(5), lane_ctrl(21, 1'b1, UNIT_SHIFT));
      push_snapshot(21, 19);
      wait_credits_home(2000);
      wait_cycles(2000);
      apb_check(lane_address(5, LANE_STATUS), STATUS_RUNNING | STATUS_READY | STATUS_OPEN, 32'hFFFF_FFFF);

      // the rest with random gaps
      u_sink.ready_mode = u_sink.READY_RANDOM;
      u_sink.ready_percent = 70;
      wait_packets(30000);

      for (int l = 0; l < LANES; l++) begin
        apb_check(lane_address(l, FRAMING_ERRORS), (l == 4) ? 32'd1 : 32'd0, 32'hFFFF_FFFF);
        apb_check(lane_address(l, STALLS), (l == 1 || l == 2 || l == 3) ? 32'd0 : 32'd1, 32'hFFFF_FFFF);
      end
      apb_check(DROPPED_ADDRESS, 32'd3, 32'hFFFF_FFFF);
      expect_credits_held(8);
    endtask

  endclass

  // RUN SELECTION
  Bench bench;

  // The design's assertions are off until the power-on reset has reached every register.
  // The reset synchronizers end in two plain flops, so for the first edges the logic runs on
  // whatever state it powered up in, and a gate-level run that starts every flop at random
  // would check the assertions on that state.
  logic design_checks_on = 1'b0;

  initial
    $assertoff;

  always @(posedge design_checks_on)
    $asserton;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("processors=%d", processors))
      processors = 4;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles))
      apb_reset_cycles = 16;
    required_snapshot_cycles = (1024 + processors - 1) / processors * 256;
    $display("silverfish_tb: test %s, clk period %0.3f ns, cases %s, %0d processors", test_name, period_ns, cases, processors);
    if (processors < 3 || processors > 6) begin
      fail($sformatf("+processors=%0d is outside 3 to 6", processors));
      finish_run();
    end
    bench = new;
    bench.load_files();
    case (test_name)
      "workload":     bench.run_workload();
      "power":        bench.run_power();
      "credit":       bench.run_credit();
      "framing":      bench.run_framing();
      "apb":          bench.run_apb();
      "reset_core":   bench.run_reset_core();
      "reset_apb":    bench.run_reset_apb();
      "reset_apb_cut": bench.run_reset_apb_cut();
      "integration_backpressure": bench.run_integration_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
