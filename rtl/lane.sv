// One imaging lane: voltage buffer, antenna stream, pixel processors and image banks.
module lane #(
  parameter int PROCESSORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // INGEST
  input  logic        vin_valid,
  input  logic        vin_first,
  input  logic [63:0] vin_data,
  input  logic [15:0] sync_intg,
  output logic        vin_credit,
  output logic        vin_release,

  // CONFIGURATION
  input  logic        cfg_run,
  input  logic [4:0]  cfg_shift,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // IMAGE READOUT
  output logic        img_ready,
  output logic [15:0] img_intg,
  output logic [15:0] img_count,
  output logic [7:0]  img_flags,
  input  logic        img_req,
  input  logic [8:0]  img_addr,
  input  logic        img_done,
  output logic        img_valid,
  output logic [63:0] img_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,    // unused, the lane has no reset synchronizer
  input  logic [3:0]  scan_in,      // chains are stitched by the flow
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // PORT REGISTERS
  logic        rst_n_port_q;
  logic        vin_valid_port_q;
  logic        vin_first_port_q;
  logic [63:0] vin_data_port_q;
  logic [15:0] sync_intg_port_q;
  logic        cfg_run_port_q;
  logic [4:0]  cfg_shift_port_q;
  logic        cfg_req_port_q;
  logic        cfg_write_port_q;
  logic [5:0]  cfg_addr_port_q;
  logic [31:0] cfg_wdata_port_q;
  logic        img_req_port_q;
  logic [8:0]  img_addr_port_q;
  logic        img_done_port_q;

  always_ff @(posedge clk) begin
    rst_n_port_q <= rst_n;
  end

  // Requests are cleared by the port's own reset, so a request in the first cycle after reset
  // is kept and meets logic that has just left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vin_valid_port_q <= 1'b0;
      cfg_run_port_q   <= 1'b0;
      cfg_shift_port_q <= '0;
      cfg_req_port_q   <= 1'b0;
      img_req_port_q   <= 1'b0;
      img_done_port_q  <= 1'b0;
    end else begin
      vin_valid_port_q <= vin_valid;
      cfg_run_port_q   <= cfg_run;
      cfg_shift_port_q <= cfg_shift;
      cfg_req_port_q   <= cfg_req;
      img_req_port_q   <= img_req;
      img_done_port_q  <= img_done;
    end
  end

  always_ff @(posedge clk) begin
    vin_first_port_q <= vin_first;
    vin_data_port_q  <= vin_data;
    sync_intg_port_q <= sync_intg;
    cfg_write_port_q <= cfg_write;
    cfg_addr_port_q  <= cfg_addr;
    cfg_wdata_port_q <= cfg_wdata;
    img_addr_port_q  <= img_addr;
  end

  // VOLTAGE BUFFER
  logic        credit_ok;
  logic        words_ok;
  logic        framing_error;
  logic [3:0]  complete_slots;
  logic        head_valid;
  logic [63:0] head_data;
  logic [15:0] head_intg;
  logic        head_pop;

  voltage_buffer #(
    .PROCESSORS (PROCESSORS)
  ) u_buffer (
    .clk            (clk),
    .rst_n          (rst_n_port_q),
    .scan_en        (scan_en),
    .run            (cfg_run_port_q),
    .beat_valid     (vin_valid_port_q),
    .beat_first     (vin_first_port_q),
    .beat_data      (vin_data_port_q),
    .beat_intg      (sync_intg_port_q),
    .credit_ok      (credit_ok),
    .words_ok       (words_ok),
    .framing_error  (framing_error),
    .complete_slots (complete_slots),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_intg      (head_intg),
    .head_pop       (head_pop)
  );

  // CREDITS
  logic [3:0] withheld;

  lane_credit u_credit (
    .clk            (clk),
    .rst_n          (rst_n_port_q),
    .beat_valid     (vin_valid_port_q),
    .credit_ok      (credit_ok),
    .words_ok       (words_ok),
    .fresh_credit   (vin_credit),
    .release_credit (vin_release),
    .withheld       (withheld)
  );

  // STREAM
  logic         open_valid;
  logic [15:0]  open_intg;
  logic         open_bank;
  logic         open_first;
  logic         done_busy;
  logic         done_bank;
  logic         image_start;
  logic         image_bank;
  logic         snapshot_done;
  logic         segment_issued;
  logic         segment_bank;
  logic [2:0]   segment_pixels;
  logic         stall_begin;
  logic         table_gain_enable;
  logic         table_step_enable;
  logic         table_write;
  logic [7:0]   table_addr;
  logic [127:0] table_gain_wdata;
  logic [63:0]  table_step_wdata;
  logic [127:0] table_gain_rdata;
  logic [63:0]  table_step_rdata;
  logic         zw_valid;
  logic [7:0]   zw_antenna;
  logic [31:0]  zw_data;
  logic         st_valid;
  logic [7:0]   st_volt;
  logic [127:0] st_table;
  logic [63:0]  st_step;
  logic [31:0]  st_zreg;
  logic [1:0]   st_zsel;
  logic         st_kw;
  logic [7:0]   st_antenna;
  logic         st_first;
  logic         st_last;
  logic [9:0]   st_seg_base;
  logic         st_bank;
  logic         st_write;

  stream_control #(
    .PROCESSORS (PROCESSORS)
  ) u_stream (
    .clk               (clk),
    .rst_n             (rst_n_port_q),
    .scan_en           (scan_en),
    .run               (cfg_run_port_q),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_intg         (head_intg),
    .head_pop          (head_pop),
    .open_valid        (open_valid),
    .open_intg         (open_intg),
    .open_bank         (open_bank),
    .open_first        (open_first),
    .done_busy         (done_busy),
    .done_bank         (done_bank),
    .image_start       (image_start),
    .image_bank        (image_bank),
    .snapshot_done     (snapshot_done),
    .segment_issued    (segment_issued),
    .segment_bank      (segment_bank),
    .segment_pixels    (segment_pixels),
    .stall_begin       (stall_begin),
    .table_gain_enable (table_gain_enable),
    .table_step_enable (table_step_enable),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_gain_wdata  (table_gain_wdata),
    .table_step_wdata  (table_step_wdata),
    .table_gain_rdata  (table_gain_rdata),
    .table_step_rdata  (table_step_rdata),
    .zw_valid          (zw_valid),
    .zw_antenna        (zw_antenna),
    .zw_data           (zw_data),
    .st_valid          (st_valid),
    .st_volt           (st_volt),
    .st_table          (st_table),
    .st_step           (st_step),
    .st_zreg           (st_zreg),
    .st_zsel           (st_zsel),
    .st_kw             (st_kw),
    .st_antenna        (st_antenna),
    .st_first          (st_first),
    .st_last           (st_last),
    .st_seg_base       (st_seg_base),
    .st_bank           (st_bank),
    .st_write          (st_write)
  );

  // FRONT END
  logic        fe_valid;
  logic [15:0] fe_x_i;
  logic [15:0] fe_x_q;
  logic [9:0]  fe_c_i;
  logic [9:0]  fe_c_q;
  logic [9:0]  fe_w_i;
  logic [9:0]  fe_w_q;
  logic        fe_first;
  logic        fe_last;
  logic [9:0]  fe_seg_base;
  logic        fe_bank;
  logic        fe_write;

  front_end u_front_end (
    .clk         (clk),
    .rst_n       (rst_n_port_q),
    .st_valid    (st_valid),
    .st_volt     (st_volt),
    .st_table    (st_table),
    .st_step     (st_step),
    .st_zreg     (st_zreg),
    .st_zsel     (st_zsel),
    .st_kw       (st_kw),
    .st_antenna  (st_antenna),
    .st_first    (st_first),
    .st_last     (st_last),
    .st_seg_base (st_seg_base),
    .st_bank     (st_bank),
    .st_write    (st_write),
    .zw_valid    (zw_valid),
    .zw_antenna  (zw_antenna),
    .zw_data     (zw_data),
    .fe_valid    (fe_valid),
    .fe_x_i      (fe_x_i),
    .fe_x_q      (fe_x_q),
    .fe_c_i      (fe_c_i),
    .fe_c_q      (fe_c_q),
    .fe_w_i      (fe_w_i),
    .fe_w_q      (fe_w_q),
    .fe_first    (fe_first),
    .fe_last     (fe_last),
    .fe_seg_base (fe_seg_base),
    .fe_bank     (fe_bank),
    .fe_write    (fe_write)
  );

  // PROCESSOR ARRAY
  logic        res_valid;
  logic [23:0] res_i;
  logic [23:0] res_q;
  logic [9:0]  res_pixel;
  logic        res_bank;
  logic        res_write;

  processor_array #(
    .PROCESSORS (PROCESSORS)
  ) u_array (
    .clk         (clk),
    .rst_n       (rst_n_port_q),
    .fe_valid    (fe_valid),
    .fe_x_i      (fe_x_i),
    .fe_x_q      (fe_x_q),
    .fe_c_i      (fe_c_i),
    .fe_c_q      (fe_c_q),
    .fe_w_i      (fe_w_i),
    .fe_w_q      (fe_w_q),
    .fe_first    (fe_first),
    .fe_last     (fe_last),
    .fe_seg_base (fe_seg_base),
    .fe_bank     (fe_bank),
    .fe_write    (fe_write),
    .res_valid   (res_valid),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_pixel   (res_pixel),
    .res_bank    (res_bank),
    .res_write   (res_write)
  );

  // POWER UNIT
  logic        pw_rd_en;
  logic        pw_rd_bank;
  logic        pw_rd_sram;
  logic [7:0]  pw_rd_word;
  logic [63:0] pw_rd_data;
  logic        pw_wr_en;
  logic        pw_wr_bank;
  logic        pw_wr_sram;
  logic [7:0]  pw_wr_word;
  logic [63:0] pw_wr_data;
  logic        pw_saturated;

  // The image store counts writes per bank itself, so the unit's busy flag is left open.
  power_unit u_power (
    .clk          (clk),
    .rst_n        (rst_n_port_q),
    .cfg_shift    (cfg_shift_port_q),
    .res_valid    (res_valid),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_pixel    (res_pixel),
    .res_bank     (res_bank),
    .res_write    (res_write),
    .pw_rd_en     (pw_rd_en),
    .pw_rd_bank   (pw_rd_bank),
    .pw_rd_sram   (pw_rd_sram),
    .pw_rd_word   (pw_rd_word),
    .pw_rd_data   (pw_rd_data),
    .pw_wr_en     (pw_wr_en),
    .pw_wr_bank   (pw_wr_bank),
    .pw_wr_sram   (pw_wr_sram),
    .pw_wr_word   (pw_wr_word),
    .pw_wr_data   (pw_wr_data),
    .pw_busy      (),
    .pw_saturated (pw_saturated)
  );

  // IMAGE BANKS
  image_store u_image_store (
    .clk            (clk),
    .rst_n          (rst_n_port_q),
    .scan_en        (scan_en),
    .run            (cfg_run_port_q),
    .image_start    (image_start),
    .image_bank     (image_bank),
    .image_intg     (head_intg),
    .snapshot_done  (snapshot_done),
    .segment_issued (segment_issued),
    .segment_bank   (segment_bank),
    .segment_pixels (segment_pixels),
    .open_valid     (open_valid),
    .open_intg      (open_intg),
    .open_bank      (open_bank),
    .open_first     (open_first),
    .done_busy      (done_busy),
    .done_bank      (done_bank),
    .pw_rd_en       (pw_rd_en),
    .pw_rd_bank     (pw_rd_bank),
    .pw_rd_sram     (pw_rd_sram),
    .pw_rd_word     (pw_rd_word),
    .pw_rd_data     (pw_rd_data),
    .pw_wr_en       (pw_wr_en),
    .pw_wr_bank     (pw_wr_bank),
    .pw_wr_sram     (pw_wr_sram),
    .pw_wr_word     (pw_wr_word),
    .pw_wr_data     (pw_wr_data),
    .pw_saturated   (pw_saturated),
    .img_req        (img_req_port_q),
    .img_addr       (img_addr_port_q),
    .img_done       (img_done_port_q),
    .img_ready      (img_ready),
    .img_intg       (img_intg),
    .img_count      (img_count),
    .img_flags      (img_flags),
    .img_valid      (img_valid),
    .img_data       (img_data)
  );

  // CONFIGURATION
  lane_config u_config (
    .clk               (clk),
    .rst_n             (rst_n_port_q),
    .run               (cfg_run_port_q),
    .cfg_req           (cfg_req_port_q),
    .cfg_write         (cfg_write_port_q),
    .cfg_addr          (cfg_addr_port_q),
    .cfg_wdata         (cfg_wdata_port_q),
    .cfg_ack           (cfg_ack),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .image_ready       (img_ready),
    .image_open        (open_valid),
    .complete_slots    (complete_slots),
    .withheld          (withheld),
    .framing_error     (framing_error),
    .stall_begin       (stall_begin),
    .snapshot_done     (snapshot_done),
    .table_gain_enable (table_gain_enable),
    .table_step_enable (table_step_enable),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_gain_wdata  (table_gain_wdata),
    .table_step_wdata  (table_step_wdata),
    .table_gain_rdata  (table_gain_rdata),
    .table_step_rdata  (table_step_rdata)
  );

endmodule
