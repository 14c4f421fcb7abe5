// Link ingest with lane steering, dropped-beat count and integration numbering.
module ingest (
  input  logic            clk,
  input  logic            rst_n,

  // LINK AND SYNC PINS
  input  logic            ing_valid,
  input  logic            ing_first,
  input  logic [7:0]      ing_tag,
  input  logic [63:0]     ing_data,
  input  logic            snap_sync,

  // CONFIGURATION
  input  logic [7:0]      lane_run,
  input  logic [7:0][7:0] lane_channel,
  input  logic [7:0]      round_start,

  // BEAT BUS
  output logic [7:0]      beat_valid,
  output logic            beat_first,
  output logic [63:0]     beat_data,
  output logic [15:0]     intg,

  // CREDIT AND STATUS
  output logic            drop_credit,
  output logic [31:0]     dropped_beats,
  output logic            sync_pending
);

  // IN_REG
  logic        ing_valid_q;
  logic        ing_first_q;
  logic [7:0]  ing_tag_q;
  logic [63:0] ing_data_q;
  logic        snap_sync_q;

  // Beats sampled during reset are cleared here, so they earn no credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid_q <= 1'b0;
      ing_first_q <= 1'b0;
      snap_sync_q <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      ing_first_q <= ing_first;
      snap_sync_q <= snap_sync;
    end
  end

  always_ff @(posedge clk) begin
    ing_tag_q  <= ing_tag;
    ing_data_q <= ing_data;
  end

  // LANE SELECT
  // The compare sits in front of steer_reg, because the cycle after it is wire to the far lanes.
  logic [7:0] lane_match;
  logic       beat_drop;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_match[l] = ing_valid_q & lane_run[l] & (lane_channel[l] == ing_tag_q);
    end
  end

  assign beat_drop = ing_valid_q & ~|lane_match;

  // SYNC
  // The integration number lives in steer_reg, so it changes with the beat that applies the
  // sync and goes to the lanes as the beat bus's sync_intg.
  logic        round_start_beat;
  logic        sync_apply;
  logic        sync_pending_q;

  assign round_start_beat = ing_valid_q & ing_first_q & (ing_tag_q == round_start);
  assign sync_apply       = round_start_beat & sync_pending_q;

  // STEER_REG
  logic [7:0]  steer_valid_q;
  logic        steer_first_q;
  logic        steer_drop_q;
  logic [15:0] steer_intg_q;
  logic [63:0] steer_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q  <= '0;
      steer_first_q  <= 1'b0;
      steer_drop_q   <= 1'b0;
      steer_intg_q   <= '0;
      sync_pending_q <= 1'b0;
    end else begin
      steer_valid_q  <= lane_match;
      steer_first_q  <= ing_first_q;
      steer_drop_q   <= beat_drop;
      steer_intg_q   <= steer_intg_q + {15'd0, sync_apply};
      sync_pending_q <= snap_sync_q | (sync_pending_q & ~sync_apply);
    end
  end

  always_ff @(posedge clk) begin
    steer_data_q <= ing_data_q;
  end

  // DROPPED BEATS
  // The credit of a dropped beat passes two registers, to meet the lanes' fresh credits at
  // their depth.
  logic [1:0]  drop_delay_q;
  logic [31:0] dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_delay_q <= '0;
      dropped_q    <= '0;
    end else begin
      drop_delay_q <= {drop_delay_q[0], steer_drop_q};
      dropped_q    <= dropped_q + {31'd0, steer_drop_q & ~&dropped_q};
    end
  end

  // OUTPUTS
  assign beat_valid    = steer_valid_q;
  assign beat_first    = steer_first_q;
  assign beat_data     = steer_data_q;
  assign intg          = steer_intg_q;
  assign drop_credit   = drop_delay_q[1];
  assign dropped_beats = dropped_q;
  assign sync_pending  = sync_pending_q;

  // ASSERTIONS
  lane_select_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    (steer_valid_q & (steer_valid_q - 8'd1)) == 8'd0);

endmodule
