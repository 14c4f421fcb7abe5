// Credit register with the fresh-credit OR and the counter of owed credits.
module credit_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] lane_credit,   // fresh credits, one lane at most per cycle
  input  logic [7:0] lane_release,  // released withheld credits, any number per cycle
  input  logic       drop_credit,   // fresh credit of a dropped beat
  output logic       ing_credit
);

  localparam int LINK_CREDITS = 8;
  localparam int HOLD_CYCLES  = 64;

  // HOLD AFTER RESET
  // The hold ends three counts early, because offer_q and credit_q follow it, so the first
  // initial credit leaves credit_q exactly 64 cycles after the reset ends.
  logic [5:0] hold_count_q;
  logic       hold_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= '0;
      hold_done_q  <= 1'b0;
    end else begin
      hold_count_q <= hold_count_q + {5'd0, ~hold_done_q};
      hold_done_q  <= hold_done_q | (hold_count_q == 6'(HOLD_CYCLES - 3));
    end
  end

  // RELEASE LINES
  logic [7:0] release_q;
  logic [3:0] release_count_q;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + {3'd0, bits[i]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q       <= '0;
      release_count_q <= '0;
    end else begin
      release_q       <= lane_release;
      release_count_q <= count_ones(release_q);
    end
  end

  // CREDIT REGISTER
  // offer_q promises one owed credit for the next edge. took_q says the promise was used,
  // and owed_q drops one cycle later, so a new offer assumes the pending one is taken.
  logic       fresh;
  logic       credit_q;
  logic       offer_q;
  logic       took_q;
  logic [3:0] owed_q;
  logic [4:0] owed_next;

  assign fresh     = |lane_credit | drop_credit;
  assign owed_next = {1'b0, owed_q} + {1'b0, release_count_q} - {4'd0, took_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      offer_q  <= 1'b0;
      took_q   <= 1'b0;
      owed_q   <= 4'(LINK_CREDITS);
    end else begin
      credit_q <= fresh | offer_q;
      offer_q  <= hold_done_q & (owed_next > {4'd0, offer_q});
      took_q   <= offer_q & ~fresh;
      owed_q   <= owed_next[3:0];
    end
  end

  assign ing_credit = credit_q;

  // ASSERTIONS
  // Two fresh credits in one cycle would merge in the OR and one would be lost.
  logic [8:0] fresh_sources;

  assign fresh_sources = {lane_credit, drop_credit};

  fresh_credit_single: assert property (@(posedge clk) disable iff (!rst_n)
    (fresh_sources & (fresh_sources - 9'd1)) == 9'd0);

  owed_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, owed_q} + {1'b0, release_count_q}) >= {4'd0, took_q});

  held_within_link: assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, owed_q} + {1'b0, count_ones(release_q)} + {1'b0, release_count_q} - {4'd0, took_q})
      <= 5'(LINK_CREDITS));

  no_credit_in_hold: assert property (@(posedge clk) disable iff (!rst_n)
    hold_done_q || (!credit_q && !fresh));

endmodule
