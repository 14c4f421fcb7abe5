// Fresh, withheld and released credits of the lane's ingest beats.
module lane_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic       credit_ok,
  input  logic       words_ok,
  output logic       fresh_credit,
  output logic       release_credit,
  output logic [3:0] withheld
);

  logic       fresh_q;
  logic       release_q;
  logic [3:0] withheld_q;
  logic       withhold;
  logic       release_now;

  assign withhold    = beat_valid & ~credit_ok;
  assign release_now = (withheld_q != 4'd0) & words_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q   <= 1'b0;
      release_q <= 1'b0;
    end else begin
      fresh_q   <= beat_valid & credit_ok;
      release_q <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withheld_q <= '0;
    end else if (withhold && !release_now) begin
      withheld_q <= withheld_q + 4'd1;
    end else if (release_now && !withhold) begin
      withheld_q <= withheld_q - 4'd1;
    end
  end

  assign fresh_credit   = fresh_q;
  assign release_credit = release_q;
  assign withheld       = withheld_q;

endmodule
