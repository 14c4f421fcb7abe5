`timescale 1ns/10ps

module scan_shift_bench;

  parameter int          CHAINS      = 4;
  parameter int          CYCLES      = 1024;
  parameter logic [63:0] PCLK_CHAINS = '0;    // chains whose flops run on pclk
  parameter real         PERIOD      = 10.0;  // shift clock period in ns

  logic              clk       = 1'b1;
  logic              pclk      = 1'b1;

  // Both resets stay asserted. A scan flop takes its scan input whatever the reset, and the
  // synchronizer flops, which are on no chain, then hold a known value.
  logic              rst_n     = 1'b0;
  logic              presetn   = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern  [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  string             pattern_file;
  string             observed_file;

  scan_shift_device u_device (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Both clocks start high so that every clock gate latch opens before the first rising edge.
  // The two clocks are unrelated, so pclk is offset from clk by a quarter period.
  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  // SHIFT
  // On each falling edge of its clock a chain's output is sampled before its next input bit is
  // applied, so observed[t] holds the chain after t rising edges.
  task automatic shift(input bit on_pclk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (on_pclk) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (PCLK_CHAINS[chain] == on_pclk) begin
          observed[cycle][chain] = scan_out[chain];
          scan_in[chain] = pattern[cycle][chain];
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan_shift_bench: +pattern= and +observed= are required");
    end
    $readmemb(pattern_file, pattern);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    $writememb(observed_file, observed);
    $display("scan_shift_bench: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
