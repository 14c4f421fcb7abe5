`timescale 1ns/1ps

module lane_x_tb;

  // CLOCK AND RESET
  localparam real CLK_HALF_NS = 0.465;

  localparam int RESET_CYCLES  = 20;   // clk edges that sample rst_n low
  localparam int SETTLE_CYCLES = 8;    // edges from the start of the reset to its first judged cycle
  localparam int RUN_CYCLES    = 100;  // clk cycles after release

  logic clk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  // IDLE INPUTS
  logic        rst_n     = 1'b0;
  logic        vin_valid = 1'b0;
  logic        vin_first = 1'b0;
  logic [63:0] vin_data  = '0;
  logic [15:0] sync_intg = '0;
  logic        cfg_run   = 1'b0;
  logic [4:0]  cfg_shift = '0;
  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        img_req   = 1'b0;
  logic [8:0]  img_addr  = '0;
  logic        img_done  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in   = '0;

  wire        vin_credit;
  wire        vin_release;
  wire        cfg_ack;
  wire        cfg_error;
  wire [31:0] cfg_rdata;
  wire        img_ready;
  wire [15:0] img_intg;
  wire [15:0] img_count;
  wire [7:0]  img_flags;
  wire        img_valid;
  wire [63:0] img_data;
  wire [3:0]  scan_out;

  lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vin_valid   (vin_valid),
    .vin_first   (vin_first),
    .vin_data    (vin_data),
    .sync_intg   (sync_intg),
    .vin_credit  (vin_credit),
    .vin_release (vin_release),
    .cfg_run     (cfg_run),
    .cfg_shift   (cfg_shift),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .img_ready   (img_ready),
    .img_intg    (img_intg),
    .img_count   (img_count),
    .img_flags   (img_flags),
    .img_req     (img_req),
    .img_addr    (img_addr),
    .img_done    (img_done),
    .img_valid   (img_valid),
    .img_data    (img_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // TALLIES
  // START holds the reset cycles before the settle cycle and is not judged. RESET holds the
  // rest of the reset, and RUN starts at the first edge that samples rst_n high. The lane's
  // outputs have no stated value in reset, so a cycle is wrong only when a data output is
  // unknown while its qualifier is high.
  localparam int OUTPUTS = 12;
  localparam int WINDOWS = 3;
  localparam int START   = 0;
  localparam int RESET   = 1;
  localparam int RUN     = 2;

  localparam int OUT_VIN_CREDIT  = 0;
  localparam int OUT_VIN_RELEASE = 1;
  localparam int OUT_CFG_ACK     = 2;
  localparam int OUT_CFG_ERROR   = 3;
  localparam int OUT_CFG_RDATA   = 4;
  localparam int OUT_IMG_READY   = 5;
  localparam int OUT_IMG_INTG    = 6;
  localparam int OUT_IMG_COUNT   = 7;
  localparam int OUT_IMG_FLAGS   = 8;
  localparam int OUT_IMG_VALID   = 9;
  localparam int OUT_IMG_DATA    = 10;
  localparam int OUT_SCAN_OUT    = 11;

  string names [OUTPUTS] = '{"vin_credit", "vin_release", "cfg_ack", "cfg_error", "cfg_rdata",
                             "img_ready", "img_intg", "img_count", "img_flags", "img_valid",
                             "img_data", "scan_out"};
  string window_names [WINDOWS] = '{"start", "reset", "run"};

  int checked       [OUTPUTS][WINDOWS];
  int first_cycle   [OUTPUTS][WINDOWS];
  int last_cycle    [OUTPUTS][WINDOWS];
  int high          [OUTPUTS][WINDOWS];
  int unknown       [OUTPUTS][WINDOWS];
  int first_unknown [OUTPUTS][WINDOWS];
  int last_unknown  [OUTPUTS][WINDOWS];
  int wrong         [OUTPUTS][WINDOWS];
  int first_wrong   [OUTPUTS][WINDOWS];

  initial begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        checked[o][w]       = 0;
        first_cycle[o][w]   = -1;
        last_cycle[o][w]    = -1;
        high[o][w]          = 0;
        unknown[o][w]       = 0;
        first_unknown[o][w] = -1;
        last_unknown[o][w]  = -1;
        wrong[o][w]         = 0;
        first_wrong[o][w]   = -1;
      end
    end
  end

  // A multi-bit output counts as high when any bit is 1.
  task automatic tally(input int index, input int window, input int cycle, input logic is_unknown,
                       input logic is_high, input logic is_wrong);
    if (checked[index][window] == 0) begin
      first_cycle[index][window] = cycle;
    end
    checked[index][window]++;
    last_cycle[index][window] = cycle;
    if (is_high === 1'b1) begin
      high[index][window]++;
    end
    if (is_unknown) begin
      if (unknown[index][window] == 0) begin
        first_unknown[index][window] = cycle;
      end
      unknown[index][window]++;
      last_unknown[index][window] = cycle;
    end
    if (is_wrong) begin
      if (wrong[index][window] == 0) begin
        first_wrong[index][window] = cycle;
      end
      wrong[index][window]++;
    end
  endtask

  // SAMPLING
  // Outputs leave rising-edge flops, so cycle n is sampled at the falling edge after edge n.
  // rst_n rises after the sample of cycle RESET_CYCLES, and the next edge is edge 0 of the
  // release.
  int edges = 0;
  int cycle;
  int window;
  bit done = 1'b0;

  always @(posedge clk) begin
    edges = edges + 1;
  end

  always @(negedge clk) begin
    if (edges > RESET_CYCLES) begin
      window = RUN;
      cycle  = edges - RESET_CYCLES - 1;
    end else begin
      window = edges >= SETTLE_CYCLES ? RESET : START;
      cycle  = edges;
    end

    tally(OUT_VIN_CREDIT, window, cycle, $isunknown(vin_credit), vin_credit, 1'b0);
    tally(OUT_VIN_RELEASE, window, cycle, $isunknown(vin_release), vin_release, 1'b0);
    tally(OUT_CFG_ACK, window, cycle, $isunknown(cfg_ack), cfg_ack, 1'b0);
    tally(OUT_CFG_ERROR, window, cycle, $isunknown(cfg_error), cfg_error, 1'b0);
    tally(OUT_CFG_RDATA, window, cycle, $isunknown(cfg_rdata), |cfg_rdata,
          cfg_ack === 1'b1 && $isunknown(cfg_rdata));
    tally(OUT_IMG_READY, window, cycle, $isunknown(img_ready), img_ready, 1'b0);
    tally(OUT_IMG_INTG, window, cycle, $isunknown(img_intg), |img_intg,
          img_ready === 1'b1 && $isunknown(img_intg));
    tally(OUT_IMG_COUNT, window, cycle, $isunknown(img_count), |img_count,
          img_ready === 1'b1 && $isunknown(img_count));
    tally(OUT_IMG_FLAGS, window, cycle, $isunknown(img_flags), |img_flags,
          img_ready === 1'b1 && $isunknown(img_flags));
    tally(OUT_IMG_VALID, window, cycle, $isunknown(img_valid), img_valid, 1'b0);
    tally(OUT_IMG_DATA, window, cycle, $isunknown(img_data), |img_data,
          img_valid === 1'b1 && $isunknown(img_data));
    tally(OUT_SCAN_OUT, window, cycle, $isunknown(scan_out), |scan_out, 1'b0);

    if (edges == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (window == RUN && cycle >= RUN_CYCLES - 1) begin
      done = 1'b1;
    end
  end

  // REPORT
  initial begin
    wait (done);
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        $display("FOUR_STATE output=%0s window=%0s first=%0d last=%0d checked=%0d high=%0d unknown=%0d first_unknown=%0d last_unknown=%0d wrong=%0d first_wrong=%0d",
                 names[o], window_names[w], first_cycle[o][w], last_cycle[o][w], checked[o][w],
                 high[o][w], unknown[o][w], first_unknown[o][w], last_unknown[o][w], wrong[o][w],
                 first_wrong[o][w]);
      end
    end
    $display("FOUR_STATE end time_ns=%0.3f", $realtime);
    $finish;
  end

endmodule
