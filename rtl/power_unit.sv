// Pixel power and its read-modify-write into the accumulating image bank.
module power_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   cfg_shift,

  // RESULTS
  input  logic         res_valid,
  input  logic [23:0]  res_i,
  input  logic [23:0]  res_q,
  input  logic [9:0]   res_pixel,
  input  logic         res_bank,
  input  logic         res_write,

  // IMAGE READ
  // pw_rd_en is high in cycle c, from a flop, one cycle after the result's res_valid. The
  // image store must drive the addressed word on pw_rd_data throughout cycle c+1, where it is
  // captured with no logic in front, so it may come straight off the macro through the
  // bank and SRAM select. pw_rd_data is ignored in any other cycle.
  output logic         pw_rd_en,
  output logic         pw_rd_bank,
  output logic         pw_rd_sram,    // pixel bit 0
  output logic [7:0]   pw_rd_word,    // pixel bits 9:2
  input  logic [63:0]  pw_rd_data,

  // IMAGE WRITE
  // Whole-word write from flops in cycle c+3 for the read of cycle c. A read and a write in
  // one cycle never address the same SRAM.
  output logic         pw_wr_en,
  output logic         pw_wr_bank,
  output logic         pw_wr_sram,
  output logic [7:0]   pw_wr_word,
  output logic [63:0]  pw_wr_data,

  // STATUS
  output logic         pw_busy,       // from the cycle after res_valid to its pw_wr_en
  output logic         pw_saturated   // pulse with pw_wr_en
);

  // STAGE 1: SQUARES IN CARRY-SAVE FORM
  // Each square uses twelve radix-4 Booth rows of the value times itself. Rows are kept
  // unsigned by inverting their sign bit, the removed weight is one constant row, and a
  // digit's negation bit sits in the unused low bits of the next row.
  localparam logic [47:0] ROW_CONSTANT = 48'haaaaab000000;

  logic [12:0][47:0] rows_i;
  logic [12:0][47:0] rows_q;

  logic [24:0] digits_i;
  logic [24:0] digits_q;

  assign digits_i = {res_i, 1'b0};
  assign digits_q = {res_q, 1'b0};

  always_comb begin
    for (int d = 0; d < 12; d++) begin
      rows_i[d] = booth_row(res_i, digits_i[2*d +: 3], digits_i[2*d], d);
      rows_q[d] = booth_row(res_q, digits_q[2*d +: 3], digits_q[2*d], d);
    end
    rows_i[12] = ROW_CONSTANT | (48'(res_i[23]) << 22);
    rows_q[12] = ROW_CONSTANT | (48'(res_q[23]) << 22);
  end

  logic             s1_valid;
  logic [1:0][47:0] s1_square_i;
  logic [1:0][47:0] s1_square_q;
  logic [9:0]       s1_pixel;
  logic             s1_bank;
  logic             s1_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_square_i <= compress_rows(rows_i);
    s1_square_q <= compress_rows(rows_q);
    s1_pixel    <= res_pixel;
    s1_bank     <= res_bank;
    s1_write    <= res_write;
  end

  // IMAGE READ
  assign pw_rd_en   = s1_valid;
  assign pw_rd_bank = s1_bank;
  assign pw_rd_sram = s1_pixel[0];
  assign pw_rd_word = s1_pixel[9:2];

  // STAGE 2: SUM OF SQUARES
  logic [1:0][47:0] square_sum;
  logic [47:0]      energy;

  assign square_sum = carry_save_4(s1_square_i[0], s1_square_i[1], s1_square_q[0], s1_square_q[1]);
  assign energy     = square_sum[0] + square_sum[1];

  logic        s2_valid;
  logic [47:0] s2_energy;
  logic [9:0]  s2_pixel;
  logic        s2_bank;
  logic        s2_write;
  logic [4:0]  shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_energy <= energy;
    s2_pixel  <= s1_pixel;
    s2_bank   <= s1_bank;
    s2_write  <= s1_write;
    shift     <= cfg_shift;
  end

  // STAGE 3: SCALE AND SATURATE
  // The image word read for this pixel arrives in the same cycle and is registered as is.
  logic [47:0] scaled;
  logic        forward_next;
  logic        power_overflow;

  assign scaled         = s2_energy >> shift;
  assign power_overflow = |scaled[47:32];

  logic        s3_valid;
  logic [31:0] s3_power;
  logic        s3_power_saturated;
  logic [9:0]  s3_pixel;
  logic        s3_bank;
  logic        s3_write;
  logic [63:0] s3_word;
  logic        s3_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // The word being merged now is written next cycle, and is still in flight when the next
  // read of its SRAM is issued. Its new value then replaces the stale read data.
  assign forward_next = pw_wr_en && pw_wr_bank == s2_bank && pw_wr_sram == s2_pixel[0] && pw_wr_word == s2_pixel[9:2];

  always_ff @(posedge clk) begin
    s3_power           <= power_overflow ? 32'hffff_ffff : scaled[31:0];
    s3_power_saturated <= power_overflow;
    s3_pixel           <= s2_pixel;
    s3_bank            <= s2_bank;
    s3_write           <= s2_write;
    s3_word            <= pw_rd_data;
    s3_forward         <= forward_next;
  end

  // STAGE 4: MERGE INTO THE WORD
  logic [63:0] forward_data;
  logic [63:0] old_word;
  logic [31:0] old_pixel;
  logic [32:0] added;
  logic        add_overflow;
  logic [31:0] new_pixel;
  logic [63:0] new_word;

  assign old_word     = s3_forward ? forward_data : s3_word;
  assign old_pixel    = s3_pixel[1] ? old_word[63:32] : old_word[31:0];
  assign added        = {1'b0, old_pixel} + {1'b0, s3_power};
  assign add_overflow = !s3_write && added[32];
  assign new_pixel    = s3_write ? s3_power : (added[32] ? 32'hffff_ffff : added[31:0]);
  assign new_word     = s3_pixel[1] ? {new_pixel, old_word[31:0]} : {old_word[63:32], new_pixel};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_wr_en     <= 1'b0;
      pw_saturated <= 1'b0;
    end else begin
      pw_wr_en     <= s3_valid;
      pw_saturated <= s3_valid && (s3_power_saturated || add_overflow);
    end
  end

  always_ff @(posedge clk) begin
    pw_wr_bank   <= s3_bank;
    pw_wr_sram   <= s3_pixel[0];
    pw_wr_word   <= s3_pixel[9:2];
    pw_wr_data   <= new_word;
    forward_data <= pw_wr_data;
  end

  assign pw_busy = s1_valid || s2_valid || s3_valid || pw_wr_en;

  // ORDERING ASSUMPTIONS
  // Results of one segment leave the array on consecutive cycles for consecutive pixels, so
  // back-to-back results alternate SRAMs, and a read never meets a write on one SRAM.
  assert property (@(posedge clk) disable iff (!rst_n) !(res_valid && s1_valid && res_pixel[0] == s1_pixel[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(pw_rd_en && pw_wr_en && pw_rd_bank == pw_wr_bank && pw_rd_sram == pw_wr_sram));

  // BOOTH ROW AND CARRY-SAVE TREE
  // The carry input is the previous digit's negation bit, placed two bits below the row.
  function automatic logic [47:0] booth_row(
    input logic [23:0] multiplicand,
    input logic [2:0]  bits,
    input logic        carry_in,
    input int          digit
  );
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] signed_row;
    logic [49:0] placed;
    one        = bits[1] ^ bits[0];
    two        = (bits == 3'b100) || (bits == 3'b011);
    magnitude  = ({25{one}} & {multiplicand[23], multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    signed_row = magnitude ^ {25{bits[2]}};
    placed     = 50'({!signed_row[24], signed_row[23:0], 1'b0, carry_in}) << (2 * digit);
    return placed[49:2];
  endfunction

  function automatic logic [1:0][47:0] carry_save(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic [47:0] c
  );
    logic [1:0][47:0] sum_carry;
    sum_carry[0] = a ^ b ^ c;
    sum_carry[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return sum_carry;
  endfunction

  function automatic logic [1:0][47:0] carry_save_4(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic [47:0] c,
    input logic [47:0] d
  );
    logic [1:0][47:0] first;
    first = carry_save(a, b, c);
    return carry_save(first[0], first[1], d);
  endfunction

  // Thirteen rows reduce to two in five levels: 13, 9, 6, 4, 3, 2.
  function automatic logic [1:0][47:0] compress_rows(input logic [12:0][47:0] rows);
    logic [1:0][47:0] level1 [4];
    logic [1:0][47:0] level2 [3];
    logic [1:0][47:0] level3 [2];
    logic [1:0][47:0] level4;
    for (int g = 0; g < 4; g++) begin
      level1[g] = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level2[0] = carry_save(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = carry_save(level1[1][1], level1[2][0], level1[2][1]);
    level2[2] = carry_save(level1[3][0], level1[3][1], rows[12]);
    level3[0] = carry_save(level2[0][0], level2[0][1], level2[1][0]);
    level3[1] = carry_save(level2[1][1], level2[2][0], level2[2][1]);
    level4    = carry_save(level3[0][0], level3[0][1], level3[1][0]);
    return carry_save(level4[0], level4[1], level3[1][1]);
  endfunction

endmodule
