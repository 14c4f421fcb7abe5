// Line of pixel processors with the result chain that drains them in pixel order.
module processor_array #(
  parameter int PROCESSORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // FROM THE FRONT END
  input  logic         fe_valid,
  input  logic [15:0]  fe_x_i,
  input  logic [15:0]  fe_x_q,
  input  logic [9:0]   fe_c_i,
  input  logic [9:0]   fe_c_q,
  input  logic [9:0]   fe_w_i,
  input  logic [9:0]   fe_w_q,
  input  logic         fe_first,
  input  logic         fe_last,
  input  logic [9:0]   fe_seg_base,
  input  logic         fe_bank,
  input  logic         fe_write,

  // RESULTS
  // Pixel seg_base + j leaves PROCESSORS + j cycles after fe_last, one pixel per cycle.
  output logic         res_valid,
  output logic [23:0]  res_i,
  output logic [23:0]  res_q,
  output logic [9:0]   res_pixel,
  output logic         res_bank,
  output logic         res_write
);

  // NEIGHBOR LINKS
  // Link k feeds processor k, link PROCESSORS is the unused output of the last one.
  logic         link_valid    [PROCESSORS+1];
  logic [15:0]  link_y_i      [PROCESSORS+1];
  logic [15:0]  link_y_q      [PROCESSORS+1];
  logic [9:0]   link_c_i      [PROCESSORS+1];
  logic [9:0]   link_c_q      [PROCESSORS+1];
  logic [9:0]   link_w_i      [PROCESSORS+1];
  logic [9:0]   link_w_q      [PROCESSORS+1];
  logic         link_first    [PROCESSORS+1];
  logic         link_last     [PROCESSORS+1];
  logic [9:0]   link_seg_base [PROCESSORS+1];
  logic         link_bank     [PROCESSORS+1];
  logic         link_write    [PROCESSORS+1];

  logic         chain_valid   [PROCESSORS+1];
  logic [23:0]  chain_i       [PROCESSORS+1];
  logic [23:0]  chain_q       [PROCESSORS+1];
  logic [9:0]   chain_pixel   [PROCESSORS+1];
  logic         chain_bank    [PROCESSORS+1];
  logic         chain_write   [PROCESSORS+1];

  assign link_valid[0]    = fe_valid;
  assign link_y_i[0]      = fe_x_i;
  assign link_y_q[0]      = fe_x_q;
  assign link_c_i[0]      = fe_c_i;
  assign link_c_q[0]      = fe_c_q;
  assign link_w_i[0]      = fe_w_i;
  assign link_w_q[0]      = fe_w_q;
  assign link_first[0]    = fe_first;
  assign link_last[0]     = fe_last;
  assign link_seg_base[0] = fe_seg_base;
  assign link_bank[0]     = fe_bank;
  assign link_write[0]    = fe_write;

  assign chain_valid[0]   = 1'b0;
  assign chain_i[0]       = '0;
  assign chain_q[0]       = '0;
  assign chain_pixel[0]   = '0;
  assign chain_bank[0]    = 1'b0;
  assign chain_write[0]   = 1'b0;

  // PROCESSORS
  for (genvar k = 0; k < PROCESSORS; k++) begin : g_processor
    pixel_processor #(
      .PROCESSORS (PROCESSORS),
      .INDEX      (k)
    ) u_processor (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (link_valid[k]),
      .in_y_i         (link_y_i[k]),
      .in_y_q         (link_y_q[k]),
      .in_c_i         (link_c_i[k]),
      .in_c_q         (link_c_q[k]),
      .in_w_i         (link_w_i[k]),
      .in_w_q         (link_w_q[k]),
      .in_first       (link_first[k]),
      .in_last        (link_last[k]),
      .in_seg_base    (link_seg_base[k]),
      .in_bank        (link_bank[k]),
      .in_write       (link_write[k]),
      .out_valid      (link_valid[k+1]),
      .out_y_i        (link_y_i[k+1]),
      .out_y_q        (link_y_q[k+1]),
      .out_c_i        (link_c_i[k+1]),
      .out_c_q        (link_c_q[k+1]),
      .out_w_i        (link_w_i[k+1]),
      .out_w_q        (link_w_q[k+1]),
      .out_first      (link_first[k+1]),
      .out_last       (link_last[k+1]),
      .out_seg_base   (link_seg_base[k+1]),
      .out_bank       (link_bank[k+1]),
      .out_write      (link_write[k+1]),
      .chain_in_valid (chain_valid[k]),
      .chain_in_i     (chain_i[k]),
      .chain_in_q     (chain_q[k]),
      .chain_in_pixel (chain_pixel[k]),
      .chain_in_bank  (chain_bank[k]),
      .chain_in_write (chain_write[k]),
      .chain_valid    (chain_valid[k+1]),
      .chain_i        (chain_i[k+1]),
      .chain_q        (chain_q[k+1]),
      .chain_pixel    (chain_pixel[k+1]),
      .chain_bank     (chain_bank[k+1]),
      .chain_write    (chain_write[k+1])
    );
  end

  // RESULTS
  assign res_valid = chain_valid[PROCESSORS];
  assign res_i     = chain_i[PROCESSORS];
  assign res_q     = chain_q[PROCESSORS];
  assign res_pixel = chain_pixel[PROCESSORS];
  assign res_bank  = chain_bank[PROCESSORS];
  assign res_write = chain_write[PROCESSORS];

endmodule
