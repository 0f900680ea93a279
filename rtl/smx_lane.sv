// Datapath of one query row, from FP32 score to probabilities, rescale factors and row sum.
module smx_lane
  import smx_arith_pkg::*;
  import smx_lane_pkg::*;
(
  input  logic        clk,
  input  logic        clk_fill,
  input  logic [1:0]  clk_store,
  input  logic        clk_drain,
  input  logic        clk_stat,

  // fill
  input  logic        input_load,
`ifdef SMX_POWER
  input  logic        input_mask,
`endif
  input  logic [31:0] in_score,
  input  logic [15:0] scale,
  input  logic [14:0] cap,
  input  logic [12:0] fill_valid,
  input  logic [3:0]  s12_column,
  input  logic        s12_mask,
  input  logic        fill_half,

  // drain
  input  logic        swap,
  input  logic        swap_first,
  input  logic        s14_valid,
  input  logic [3:0]  s14_column,
  input  logic        s14_half,
`ifdef SMX_POWER
  input  logic        s14_masked,
`endif
  input  logic        s15_valid,
  input  logic        s16_valid,
  input  logic        s17_valid,
  input  logic        s17_masked,
  input  logic        s18_valid,
  input  logic        s14_rescale_valid,
  input  logic        s15_rescale_valid,
  input  logic        s16_rescale_valid,
  input  logic        s17_rescale_valid,
  input  logic        s17_rescale_first,

  // row sum and statistics
  input  logic        sum_accumulate,
  input  logic        sum_restart,
  input  logic        sum_product_load,
  input  logic        sum_carry_load,
  input  logic        sum_close,
  input  logic        sum_normalize,
  input  logic        sum_pack,
  input  logic        stat_load,
  input  logic [1:0]  stat_select,

  output logic [7:0]  s19_prob,
  output logic [15:0] s19_stat
);

  logic [31:0]                       s00_score;
  logic [MAGNITUDE_WIDTH-1:0]        s02_magnitude;
  logic                              s02_sign;
  logic                              s02_saturated;
  logic [QUOTIENT_WIDTH-1:0]         s10_quotient;
  logic                              s10_sign;
  logic [CAPPED_WIDTH-1:0]           s12_capped;
  logic [RESCALE_DISTANCE_WIDTH-1:0] s14_delta;
  logic [DISTANCE_WIDTH-1:0]         s15_distance;
  logic [7:0]                        s18_prob;
  logic [15:0]                       s18_rescale;
  logic [31:0]                       sum_fp32;

  // INPUT REGISTER
`ifdef SMX_POWER
  // A masked column's score is never read, so the register keeps the last
  // unmasked score and the fill stages below see no new score.
  always_ff @(posedge clk) begin
    if (input_load) begin
      if (!input_mask) begin
        s00_score <= in_score;
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (input_load) begin
      s00_score <= in_score;
    end
  end
`endif

  // CAPPED SCORE
  smx_scale_convert u_scale_convert (
    .clk           (clk_fill),
    .s00_valid     (fill_valid[0]),
    .s01_valid     (fill_valid[1]),
    .score         (s00_score),
    .scale         (scale),
    .s02_magnitude (s02_magnitude),
    .s02_sign      (s02_sign),
    .s02_saturated (s02_saturated)
  );

  smx_tanh u_tanh (
    .clk           (clk_fill),
    .s02_valid     (fill_valid[2]),
    .s03_valid     (fill_valid[3]),
    .s04_valid     (fill_valid[4]),
    .s05_valid     (fill_valid[5]),
    .s06_valid     (fill_valid[6]),
    .s07_valid     (fill_valid[7]),
    .s08_valid     (fill_valid[8]),
    .s09_valid     (fill_valid[9]),
    .s02_magnitude (s02_magnitude),
    .s02_sign      (s02_sign),
    .s02_saturated (s02_saturated),
    .s10_quotient  (s10_quotient),
    .s10_sign      (s10_sign)
  );

  smx_cap_round u_cap_round (
    .clk          (clk_fill),
    .s10_valid    (fill_valid[10]),
    .s11_valid    (fill_valid[11]),
    .cap          (cap),
    .s10_quotient (s10_quotient),
    .s10_sign     (s10_sign),
    .s12_capped   (s12_capped)
  );

  // STORE AND MAXIMUM
  smx_block_store u_block_store (
    .clk_fill     (clk_fill),
    .clk_store    (clk_store),
    .clk_drain    (clk_drain),
    .s12_valid    (fill_valid[12]),
    .s12_column   (s12_column),
    .s12_mask     (s12_mask),
    .fill_half    (fill_half),
    .s12_capped   (s12_capped),
    .swap         (swap),
    .swap_first   (swap_first),
    .s14_valid    (s14_valid),
    .s14_column   (s14_column),
    .s14_half     (s14_half),
`ifdef SMX_POWER
    .s14_masked   (s14_masked),
`endif
    .s14_delta    (s14_delta),
    .s15_distance (s15_distance)
  );

  // PROBABILITY
  smx_exp_fp8 u_exp_fp8 (
    .clk          (clk_drain),
    .s15_valid    (s15_valid),
    .s16_valid    (s16_valid),
    .s17_valid    (s17_valid),
    .s17_masked   (s17_masked),
    .s15_distance (s15_distance),
    .s18_prob     (s18_prob)
  );

  // RESCALE FACTOR
  smx_rescale u_rescale (
    .clk         (clk_drain),
    .s14_valid   (s14_rescale_valid),
    .s15_valid   (s15_rescale_valid),
    .s16_valid   (s16_rescale_valid),
    .s17_valid   (s17_rescale_valid),
    .s17_first   (s17_rescale_first),
    .s14_delta   (s14_delta),
    .s18_rescale (s18_rescale)
  );

  // ROW SUM
  smx_row_sum u_row_sum (
    .clk          (clk_stat),
    .accumulate   (sum_accumulate),
    .restart      (sum_restart),
    .product_load (sum_product_load),
    .carry_load   (sum_carry_load),
    .close        (sum_close),
    .normalize    (sum_normalize),
    .pack         (sum_pack),
    .s18_prob     (s18_prob[6:0]),
    .s18_rescale  (s18_rescale[14:0]),
    .sum_fp32     (sum_fp32)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk_drain) begin
    if (s18_valid) begin
      s19_prob <= s18_prob;
    end
  end

  always_ff @(posedge clk_stat) begin
    if (stat_load) begin
      case (stat_select)
        smx_pkg::STAT_SUM_HI: s19_stat <= sum_fp32[31:16];
        smx_pkg::STAT_SUM_LO: s19_stat <= sum_fp32[15:0];
        default:              s19_stat <= s18_rescale;
      endcase
    end
  end

`ifdef SMX_POWER
  // ASSERTIONS
  a_score_held: assert property (@(posedge clk)
    $past(input_load && input_mask) |-> s00_score === $past(s00_score));

  a_score_taken: assert property (@(posedge clk)
    $past(input_load && !input_mask) |-> s00_score === $past(in_score));
`endif

endmodule
