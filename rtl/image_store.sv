// Double-buffered image banks with the power unit's port, the readout port and bank states.
module image_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,

  // STREAM EVENTS
  input  logic        image_start,
  input  logic        image_bank,
  input  logic [15:0] image_intg,
  input  logic        snapshot_done,
  input  logic        segment_issued,
  input  logic        segment_bank,
  input  logic [2:0]  segment_pixels,

  // IMAGE RECORDS
  output logic        open_valid,
  output logic [15:0] open_intg,
  output logic        open_bank,
  output logic        open_first,
  output logic        done_busy,
  output logic        done_bank,

  // POWER UNIT PORT
  input  logic        pw_rd_en,
  input  logic        pw_rd_bank,
  input  logic        pw_rd_sram,
  input  logic [7:0]  pw_rd_word,
  output logic [63:0] pw_rd_data,
  input  logic        pw_wr_en,
  input  logic        pw_wr_bank,
  input  logic        pw_wr_sram,
  input  logic [7:0]  pw_wr_word,
  input  logic [63:0] pw_wr_data,
  input  logic        pw_saturated,

  // READOUT
  input  logic        img_req,
  input  logic [8:0]  img_addr,
  input  logic        img_done,
  output logic        img_ready,
  output logic [15:0] img_intg,
  output logic [15:0] img_count,
  output logic [7:0]  img_flags,
  output logic        img_valid,
  output logic [63:0] img_data
);

  // OPEN IMAGE
  logic        open_valid_q;
  logic        open_bank_q;
  logic        open_first_q;
  logic [15:0] open_intg_q;
  logic [15:0] open_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      open_valid_q <= 1'b0;
    end else if (image_start) begin
      open_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_bank_q  <= 1'b0;
      open_first_q <= 1'b0;
      open_intg_q  <= '0;
    end else if (image_start) begin
      open_bank_q  <= image_bank;
      open_first_q <= 1'b1;
      open_intg_q  <= image_intg;
    end else if (snapshot_done) begin
      open_first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      open_count_q <= '0;
    end else if (snapshot_done && open_count_q != 16'hFFFF) begin
      open_count_q <= open_count_q + 16'd1;
    end
  end

  assign open_valid = open_valid_q;
  assign open_bank  = open_bank_q;
  assign open_first = open_first_q;
  assign open_intg  = open_intg_q;

  // WRITES IN FLIGHT
  // Each bank counts pixels issued by the stream and not yet written, so a closed image is
  // handed to readout only after its last power write.
  logic [4:0] pending_q [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_pending
    logic add;
    logic retire;

    assign add    = segment_issued & (segment_bank == bank[0]);
    assign retire = pw_wr_en & (pw_wr_bank == bank[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q[bank] <= '0;
      end else if (add && retire) begin
        pending_q[bank] <= pending_q[bank] + 5'(segment_pixels) - 5'd1;
      end else if (add) begin
        pending_q[bank] <= pending_q[bank] + 5'(segment_pixels);
      end else if (retire) begin
        pending_q[bank] <= pending_q[bank] - 5'd1;
      end
    end
  end

  // SATURATION FLAGS
  logic [1:0] saturated_q;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        saturated_q[bank] <= 1'b0;
      end else if (pw_saturated && pw_wr_bank == bank[0]) begin
        saturated_q[bank] <= 1'b1;
      end else if (image_start && image_bank == bank[0]) begin
        saturated_q[bank] <= 1'b0;
      end
    end
  end

  // FINISHED IMAGE
  logic        closing_q;
  logic        ready_q;
  logic        done_bank_q;
  logic [15:0] done_intg_q;
  logic [15:0] done_count_q;
  logic        done_saturated_q;
  logic        close_image;

  assign close_image = image_start & open_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_q <= 1'b0;
      ready_q   <= 1'b0;
    end else if (close_image) begin
      closing_q <= 1'b1;
    end else if (closing_q && pending_q[done_bank_q] == 5'd0) begin
      closing_q <= 1'b0;
      ready_q   <= 1'b1;
    end else if (img_done) begin
      ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_bank_q  <= 1'b0;
      done_intg_q  <= '0;
      done_count_q <= '0;
    end else if (close_image) begin
      done_bank_q  <= open_bank_q;
      done_intg_q  <= open_intg_q;
      done_count_q <= open_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_saturated_q <= 1'b0;
    end else begin
      done_saturated_q <= saturated_q[done_bank_q];
    end
  end

  assign done_busy = closing_q | ready_q;
  assign done_bank = done_bank_q;
  assign img_ready = ready_q;
  assign img_intg  = done_intg_q;
  assign img_count = done_count_q;
  assign img_flags = {7'd0, done_saturated_q};

  // READOUT PIPELINE
  logic       read2_valid_q;
  logic [7:0] read2_word_q;
  logic       read2_half_q;
  logic       read2_bank_q;
  logic       read3_valid_q;
  logic       read3_half_q;
  logic       read3_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_valid_q <= 1'b0;
      read3_valid_q <= 1'b0;
    end else begin
      read2_valid_q <= img_req;
      read3_valid_q <= read2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read2_word_q <= img_addr[8:1];
    read2_half_q <= img_addr[0];
    read2_bank_q <= done_bank_q;
    read3_half_q <= read2_half_q;
    read3_bank_q <= read2_bank_q;
  end

  // IMAGE SRAMS
  // Bank b holds even pixels in SRAM 2b and odd pixels in SRAM 2b+1. The power unit only
  // touches the open or closing bank and readout only the finished one, so the power unit
  // wins a collision that correct use never causes.
  logic [3:0]  power_read_hit;
  logic [3:0]  power_write_hit;
  logic [3:0]  readout_hit;
  logic [3:0]  ram_enable;
  logic [7:0]  ram_addr [4];
  logic [63:0] ram_rdata [4];

  for (genvar index = 0; index < 4; index++) begin : g_access
    assign power_read_hit[index]  = pw_rd_en & (pw_rd_bank == index[1]) & (pw_rd_sram == index[0]);
    assign power_write_hit[index] = pw_wr_en & (pw_wr_bank == index[1]) & (pw_wr_sram == index[0]);
    assign readout_hit[index]     = read2_valid_q & (read2_bank_q == index[1]) & ~power_read_hit[index] & ~power_write_hit[index];
    assign ram_enable[index]      = power_read_hit[index] | power_write_hit[index] | readout_hit[index];
    assign ram_addr[index]        = power_write_hit[index] ? pw_wr_word : (power_read_hit[index] ? pw_rd_word : read2_word_q);
  end

  sram_256x64 u_image0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable[0]),
    .write   (power_write_hit[0]),
    .addr    (ram_addr[0]),
    .wdata   (pw_wr_data),
    .rdata   (ram_rdata[0])
  );

  sram_256x64 u_image1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable[1]),
    .write   (power_write_hit[1]),
    .addr    (ram_addr[1]),
    .wdata   (pw_wr_data),
    .rdata   (ram_rdata[1])
  );

  sram_256x64 u_image2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable[2]),
    .write   (power_write_hit[2]),
    .addr    (ram_addr[2]),
    .wdata   (pw_wr_data),
    .rdata   (ram_rdata[2])
  );

  sram_256x64 u_image3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable[3]),
    .write   (power_write_hit[3]),
    .addr    (ram_addr[3]),
    .wdata   (pw_wr_data),
    .rdata   (ram_rdata[3])
  );

  // POWER UNIT READ DATA
  logic [1:0] power_select_q;

  always_ff @(posedge clk) begin
    if (pw_rd_en) begin
      power_select_q <= {pw_rd_bank, pw_rd_sram};
    end
  end

  assign pw_rd_data = ram_rdata[power_select_q];

  // READOUT DATA
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic        img_valid_q;
  logic [63:0] img_data_q;

  assign even_word = read3_bank_q ? ram_rdata[2] : ram_rdata[0];
  assign odd_word  = read3_bank_q ? ram_rdata[3] : ram_rdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      img_valid_q <= 1'b0;
    end else begin
      img_valid_q <= read3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read3_valid_q) begin
      img_data_q <= read3_half_q ? {odd_word[63:32], even_word[63:32]} : {odd_word[31:0], even_word[31:0]};
    end
  end

  assign img_valid = img_valid_q;
  assign img_data  = img_data_q;

endmodule
