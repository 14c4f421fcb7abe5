// Silverfish-DFI imager top: ingest, credit return, APB registers, readout and eight lanes.
module silverfish (
  input  logic        clk,
  input  logic        rst_n,

  // INGEST LINK
  input  logic        ing_valid,
  input  logic        ing_first,
  input  logic [7:0]  ing_tag,
  input  logic [63:0] ing_data,
  output logic        ing_credit,

  // READOUT STREAM
  output logic        rd_valid,
  output logic        rd_last,
  output logic [63:0] rd_data,
  input  logic        rd_ready,

  // SYNC
  input  logic        snap_sync,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,   // unused, the bridge starts an access on psel alone
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,     // unused, any protection is accepted
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [34:0] scan_in,
  output logic [34:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // CONFIGURATION
  logic [7:0]      round_start;
  logic [7:0]      lane_run;
  logic [7:0][7:0] lane_channel;
  logic [7:0][4:0] lane_shift;

  // INGEST
  logic [7:0]  beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [15:0] intg;
  logic        drop_credit;
  logic [31:0] dropped_beats;
  logic        sync_pending;

  ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_tag       (ing_tag),
    .ing_data      (ing_data),
    .snap_sync     (snap_sync),
    .lane_run      (lane_run),
    .lane_channel  (lane_channel),
    .round_start   (round_start),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .intg          (intg),
    .drop_credit   (drop_credit),
    .dropped_beats (dropped_beats),
    .sync_pending  (sync_pending)
  );

  // CREDIT RETURN
  logic [7:0] lane_credit;
  logic [7:0] lane_release;

  credit_return u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_credit  (lane_credit),
    .lane_release (lane_release),
    .drop_credit  (drop_credit),
    .ing_credit   (ing_credit)
  );

  // APB BRIDGE
  logic        req;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic [3:0]  req_strobe;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_up;

  apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .psel       (psel),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .req_strobe (req_strobe),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .core_up    (core_up)
  );

  // CORE REGISTERS
  logic [7:0]       cfg_req;
  logic             cfg_write;
  logic [5:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_ack;
  logic [7:0]       cfg_error;
  logic [7:0][31:0] cfg_rdata;

  core_registers u_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req           (req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .req_strobe    (req_strobe),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_up       (core_up),
    .dropped_beats (dropped_beats),
    .intg          (intg),
    .sync_pending  (sync_pending),
    .round_start   (round_start),
    .lane_run      (lane_run),
    .lane_channel  (lane_channel),
    .lane_shift    (lane_shift),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata)
  );

  // CONFIGURATION BUS
  logic             lane_rst_n;
  logic [7:0]       lane_cfg_req;
  logic             lane_cfg_write;
  logic [5:0]       lane_cfg_addr;
  logic [31:0]      lane_cfg_wdata;
  logic [7:0]       lane_cfg_run;
  logic [7:0][4:0]  lane_cfg_shift;
  logic [7:0]       lane_cfg_ack;
  logic [7:0]       lane_cfg_error;
  logic [7:0][31:0] lane_cfg_rdata;

  config_bus u_config_bus (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .lane_run       (lane_run),
    .lane_shift     (lane_shift),
    .cfg_ack        (cfg_ack),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .lane_rst_n     (lane_rst_n),
    .lane_cfg_req   (lane_cfg_req),
    .lane_cfg_write (lane_cfg_write),
    .lane_cfg_addr  (lane_cfg_addr),
    .lane_cfg_wdata (lane_cfg_wdata),
    .lane_cfg_run   (lane_cfg_run),
    .lane_cfg_shift (lane_cfg_shift),
    .lane_cfg_ack   (lane_cfg_ack),
    .lane_cfg_error (lane_cfg_error),
    .lane_cfg_rdata (lane_cfg_rdata)
  );

  // READOUT
  logic [7:0]       img_ready;
  logic [7:0][15:0] img_intg;
  logic [7:0][15:0] img_count;
  logic [7:0][7:0]  img_flags;
  logic [7:0]       img_req;
  logic [8:0]       img_addr;
  logic [7:0]       img_done;
  logic [7:0]       img_valid;
  logic [7:0][63:0] img_data;

  readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .img_ready    (img_ready),
    .img_intg     (img_intg),
    .img_count    (img_count),
    .img_flags    (img_flags),
    .lane_channel (lane_channel),
    .img_req      (img_req),
    .img_addr     (img_addr),
    .img_done     (img_done),
    .img_valid    (img_valid),
    .img_data     (img_data),
    .rd_ready     (rd_ready),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data)
  );

  // LANES
  // Lane l is in column l mod 4, lanes 0 to 3 in the south row and 4 to 7 in the north row.
  lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[0]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[0]),
    .vin_release (lane_release[0]),
    .cfg_run     (lane_cfg_run[0]),
    .cfg_shift   (lane_cfg_shift[0]),
    .cfg_req     (lane_cfg_req[0]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[0]),
    .cfg_error   (lane_cfg_error[0]),
    .cfg_rdata   (lane_cfg_rdata[0]),
    .img_ready   (img_ready[0]),
    .img_intg    (img_intg[0]),
    .img_count   (img_count[0]),
    .img_flags   (img_flags[0]),
    .img_req     (img_req[0]),
    .img_addr    (img_addr),
    .img_done    (img_done[0]),
    .img_valid   (img_valid[0]),
    .img_data    (img_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[1]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[1]),
    .vin_release (lane_release[1]),
    .cfg_run     (lane_cfg_run[1]),
    .cfg_shift   (lane_cfg_shift[1]),
    .cfg_req     (lane_cfg_req[1]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[1]),
    .cfg_error   (lane_cfg_error[1]),
    .cfg_rdata   (lane_cfg_rdata[1]),
    .img_ready   (img_ready[1]),
    .img_intg    (img_intg[1]),
    .img_count   (img_count[1]),
    .img_flags   (img_flags[1]),
    .img_req     (img_req[1]),
    .img_addr    (img_addr),
    .img_done    (img_done[1]),
    .img_valid   (img_valid[1]),
    .img_data    (img_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[2]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[2]),
    .vin_release (lane_release[2]),
    .cfg_run     (lane_cfg_run[2]),
    .cfg_shift   (lane_cfg_shift[2]),
    .cfg_req     (lane_cfg_req[2]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[2]),
    .cfg_error   (lane_cfg_error[2]),
    .cfg_rdata   (lane_cfg_rdata[2]),
    .img_ready   (img_ready[2]),
    .img_intg    (img_intg[2]),
    .img_count   (img_count[2]),
    .img_flags   (img_flags[2]),
    .img_req     (img_req[2]),
    .img_addr    (img_addr),
    .img_done    (img_done[2]),
    .img_valid   (img_valid[2]),
    .img_data    (img_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[3]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[3]),
    .vin_release (lane_release[3]),
    .cfg_run     (lane_cfg_run[3]),
    .cfg_shift   (lane_cfg_shift[3]),
    .cfg_req     (lane_cfg_req[3]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[3]),
    .cfg_error   (lane_cfg_error[3]),
    .cfg_rdata   (lane_cfg_rdata[3]),
    .img_ready   (img_ready[3]),
    .img_intg    (img_intg[3]),
    .img_count   (img_count[3]),
    .img_flags   (img_flags[3]),
    .img_req     (img_req[3]),
    .img_addr    (img_addr),
    .img_done    (img_done[3]),
    .img_valid   (img_valid[3]),
    .img_data    (img_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  lane u_lane4 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[4]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[4]),
    .vin_release (lane_release[4]),
    .cfg_run     (lane_cfg_run[4]),
    .cfg_shift   (lane_cfg_shift[4]),
    .cfg_req     (lane_cfg_req[4]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[4]),
    .cfg_error   (lane_cfg_error[4]),
    .cfg_rdata   (lane_cfg_rdata[4]),
    .img_ready   (img_ready[4]),
    .img_intg    (img_intg[4]),
    .img_count   (img_count[4]),
    .img_flags   (img_flags[4]),
    .img_req     (img_req[4]),
    .img_addr    (img_addr),
    .img_done    (img_done[4]),
    .img_valid   (img_valid[4]),
    .img_data    (img_data[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  lane u_lane5 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[5]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[5]),
    .vin_release (lane_release[5]),
    .cfg_run     (lane_cfg_run[5]),
    .cfg_shift   (lane_cfg_shift[5]),
    .cfg_req     (lane_cfg_req[5]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[5]),
    .cfg_error   (lane_cfg_error[5]),
    .cfg_rdata   (lane_cfg_rdata[5]),
    .img_ready   (img_ready[5]),
    .img_intg    (img_intg[5]),
    .img_count   (img_count[5]),
    .img_flags   (img_flags[5]),
    .img_req     (img_req[5]),
    .img_addr    (img_addr),
    .img_done    (img_done[5]),
    .img_valid   (img_valid[5]),
    .img_data    (img_data[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  lane u_lane6 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[6]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[6]),
    .vin_release (lane_release[6]),
    .cfg_run     (lane_cfg_run[6]),
    .cfg_shift   (lane_cfg_shift[6]),
    .cfg_req     (lane_cfg_req[6]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[6]),
    .cfg_error   (lane_cfg_error[6]),
    .cfg_rdata   (lane_cfg_rdata[6]),
    .img_ready   (img_ready[6]),
    .img_intg    (img_intg[6]),
    .img_count   (img_count[6]),
    .img_flags   (img_flags[6]),
    .img_req     (img_req[6]),
    .img_addr    (img_addr),
    .img_done    (img_done[6]),
    .img_valid   (img_valid[6]),
    .img_data    (img_data[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  lane u_lane7 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .vin_valid   (beat_valid[7]),
    .vin_first   (beat_first),
    .vin_data    (beat_data),
    .sync_intg   (intg),
    .vin_credit  (lane_credit[7]),
    .vin_release (lane_release[7]),
    .cfg_run     (lane_cfg_run[7]),
    .cfg_shift   (lane_cfg_shift[7]),
    .cfg_req     (lane_cfg_req[7]),
    .cfg_write   (lane_cfg_write),
    .cfg_addr    (lane_cfg_addr),
    .cfg_wdata   (lane_cfg_wdata),
    .cfg_ack     (lane_cfg_ack[7]),
    .cfg_error   (lane_cfg_error[7]),
    .cfg_rdata   (lane_cfg_rdata[7]),
    .img_ready   (img_ready[7]),
    .img_intg    (img_intg[7]),
    .img_count   (img_count[7]),
    .img_flags   (img_flags[7]),
    .img_req     (img_req[7]),
    .img_addr    (img_addr),
    .img_done    (img_done[7]),
    .img_valid   (img_valid[7]),
    .img_data    (img_data[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // TOP SCAN CHAINS
  // The flow stitches the two clk chains and the pclk chain of the top.
  assign scan_out[34:32] = 3'b000;

endmodule
