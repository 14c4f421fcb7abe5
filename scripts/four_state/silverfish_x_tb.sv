`timescale 1ns/1ps

module silverfish_x_tb;

  // CLOCKS AND RESETS
  localparam real CLK_HALF_NS  = 0.465;
  localparam real PCLK_HALF_NS = 5.0;

  localparam int CORE_RESET_CYCLES = 250;  // clk edges that sample rst_n low
  localparam int APB_RESET_CYCLES  = 20;   // pclk edges that sample presetn low
  localparam int SETTLE_CYCLES     = 8;    // edges from the start of a reset to its first judged cycle
  localparam int CORE_RUN_CYCLES   = 200;  // at least this many clk cycles after release
  localparam int APB_RUN_CYCLES    = 40;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // IDLE INPUTS
  // rd_ready is held low, so that an output register without reset cannot be cleared by a
  // load and stays visible.
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        ing_valid = 1'b0;
  logic        ing_first = 1'b0;
  logic [7:0]  ing_tag   = '0;
  logic [63:0] ing_data  = '0;
  logic        rd_ready  = 1'b0;
  logic        snap_sync = 1'b0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [15:0] paddr     = '0;
  logic [31:0] pwdata    = '0;
  logic [3:0]  pstrb     = '0;
  logic [2:0]  pprot     = '0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [34:0] scan_in   = '0;

  wire        ing_credit;
  wire        rd_valid;
  wire        rd_last;
  wire [63:0] rd_data;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [34:0] scan_out;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // TALLIES
  // START holds the reset cycles before the settle cycle and is not judged. RESET holds the
  // rest of the reset, and RUN starts at the first edge that samples the reset high. A cycle
  // is wrong when the output is known but breaks the value that the interface gives it there,
  // or when a data output is unknown while its qualifier is high. Each output's rule is at
  // its tally call below.
  localparam int OUTPUTS = 8;
  localparam int WINDOWS = 3;
  localparam int START   = 0;
  localparam int RESET   = 1;
  localparam int RUN     = 2;

  localparam int OUT_ING_CREDIT = 0;
  localparam int OUT_RD_VALID   = 1;
  localparam int OUT_RD_LAST    = 2;
  localparam int OUT_RD_DATA    = 3;
  localparam int OUT_PREADY     = 4;
  localparam int OUT_PSLVERR    = 5;
  localparam int OUT_PRDATA     = 6;
  localparam int OUT_SCAN_OUT   = 7;

  string names [OUTPUTS] = '{"ing_credit", "rd_valid", "rd_last", "rd_data",
                             "pready", "pslverr", "prdata", "scan_out"};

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

  // CORE DOMAIN
  // Outputs leave rising-edge flops, so cycle n is sampled at the falling edge after edge n.
  // rst_n rises after the sample of cycle CORE_RESET_CYCLES, and the next edge is edge 0 of
  // the release.
  int core_edges = 0;
  int core_cycle;
  int core_window;
  bit core_done = 1'b0;

  always @(posedge clk) begin
    core_edges = core_edges + 1;
  end

  always @(negedge clk) begin
    if (core_edges > CORE_RESET_CYCLES) begin
      core_window = RUN;
      core_cycle  = core_edges - CORE_RESET_CYCLES - 1;
    end else begin
      core_window = core_edges >= SETTLE_CYCLES ? RESET : START;
      core_cycle  = core_edges;
    end

    tally(OUT_ING_CREDIT, core_window, core_cycle, $isunknown(ing_credit), ing_credit,
          core_window == RESET && ing_credit === 1'b1);
    tally(OUT_RD_VALID, core_window, core_cycle, $isunknown(rd_valid), rd_valid,
          core_window == RESET && rd_valid === 1'b1);
    tally(OUT_RD_LAST, core_window, core_cycle, $isunknown(rd_last), rd_last, 1'b0);
    tally(OUT_RD_DATA, core_window, core_cycle, $isunknown(rd_data), |rd_data,
          rd_valid === 1'b1 && $isunknown(rd_data));
    tally(OUT_SCAN_OUT, core_window, core_cycle, $isunknown(scan_out), |scan_out, 1'b0);

    if (core_edges == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (core_window == RUN && core_cycle >= CORE_RUN_CYCLES - 1) begin
      core_done = 1'b1;
    end
  end

  // APB DOMAIN
  // presetn is released well before rst_n, so the bridge leaves reset while the core is
  // still in it and passes through its refusal state.
  int apb_edges = 0;
  int apb_cycle;
  int apb_window;
  bit apb_done = 1'b0;

  always @(posedge pclk) begin
    apb_edges = apb_edges + 1;
  end

  always @(negedge pclk) begin
    if (apb_edges > APB_RESET_CYCLES) begin
      apb_window = RUN;
      apb_cycle  = apb_edges - APB_RESET_CYCLES - 1;
    end else begin
      apb_window = apb_edges >= SETTLE_CYCLES ? RESET : START;
      apb_cycle  = apb_edges;
    end

    tally(OUT_PREADY, apb_window, apb_cycle, $isunknown(pready), pready,
          apb_window == RESET && pready === 1'b1);
    tally(OUT_PSLVERR, apb_window, apb_cycle, $isunknown(pslverr), pslverr,
          apb_window == RESET && pslverr === 1'b1);
    tally(OUT_PRDATA, apb_window, apb_cycle, $isunknown(prdata), |prdata,
          (apb_window == RESET || pready !== 1'b1) && !$isunknown(prdata) && prdata != 32'd0);

    if (apb_edges == APB_RESET_CYCLES) begin
      presetn <= 1'b1;
    end
    if (apb_window == RUN && apb_cycle >= APB_RUN_CYCLES - 1) begin
      apb_done = 1'b1;
    end
  end

  // REPORT
  initial begin
    wait (core_done && apb_done);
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
