// Tile of L lanes and their shared control pipeline.
module smx_tile
  import smx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_in,
  input  logic                        stall_in,
  input  logic                        in_valid,
  input  logic [3:0]                  in_column,
  input  logic                        in_mask,
  input  logic                        in_first_block,
  input  logic                        in_last_block,
  input  logic [32*LANES-1:0]         in_score,
  input  logic [15:0]                 cfg_scale,
  input  logic [15:0]                 cfg_cap,
  output logic                        out_prob_valid,
  output logic                        out_prob_first,
  output logic                        out_prob_last,
  output logic [8*LANES-1:0]          out_prob,
  output logic                        out_stat_valid,
  output logic [1:0]                  out_stat_kind,
  output logic [16*LANES-1:0]         out_stat,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic        clk_fill;
  logic [1:0]  clk_store;
  logic        clk_drain;
  logic        clk_stat;
  logic        input_load;
  logic [12:0] fill_valid;
  logic [3:0]  s12_column;
  logic        s12_mask;
  logic        fill_half;
  logic        swap;
  logic        swap_first;
  logic        s14_valid;
  logic [3:0]  s14_column;
  logic        s14_half;
`ifdef SMX_POWER
  logic        s14_masked;
`endif
  logic        s15_valid;
  logic        s16_valid;
  logic        s17_valid;
  logic        s17_masked;
  logic        s18_valid;
  logic        s14_rescale_valid;
  logic        s15_rescale_valid;
  logic        s16_rescale_valid;
  logic        s17_rescale_valid;
  logic        s17_rescale_first;
  logic        sum_accumulate;
  logic        sum_restart;
  logic        sum_product_load;
  logic        sum_carry_load;
  logic        sum_close;
  logic        sum_normalize;
  logic        sum_pack;
  logic        stat_load;
  logic [1:0]  stat_select;
  logic [15:0] config_scale;
  logic [14:0] config_cap;

  // CONFIGURATION
  // SCALE and CAP are steady while beats are in the lanes, so they are taken
  // with each beat that enters. The sign of CAP is not used.
  always_ff @(posedge clk) begin
    if (input_load) begin
      config_scale <= cfg_scale;
      config_cap <= cfg_cap[14:0];
    end
  end

  // CONTROL
  smx_tile_control u_control (
    .clk               (clk),
    .rst_in            (rst_in),
    .stall_in          (stall_in),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_column         (in_column),
    .in_mask           (in_mask),
    .in_first_block    (in_first_block),
    .in_last_block     (in_last_block),
    .clk_fill          (clk_fill),
    .clk_store         (clk_store),
    .clk_drain         (clk_drain),
    .clk_stat          (clk_stat),
    .input_load        (input_load),
    .fill_valid        (fill_valid),
    .s12_column        (s12_column),
    .s12_mask          (s12_mask),
    .fill_half         (fill_half),
    .swap              (swap),
    .swap_first        (swap_first),
    .s14_valid         (s14_valid),
    .s14_column        (s14_column),
    .s14_half          (s14_half),
`ifdef SMX_POWER
    .s14_masked        (s14_masked),
`endif
    .s15_valid         (s15_valid),
    .s16_valid         (s16_valid),
    .s17_valid         (s17_valid),
    .s17_masked        (s17_masked),
    .s18_valid         (s18_valid),
    .s14_rescale_valid (s14_rescale_valid),
    .s15_rescale_valid (s15_rescale_valid),
    .s16_rescale_valid (s16_rescale_valid),
    .s17_rescale_valid (s17_rescale_valid),
    .s17_rescale_first (s17_rescale_first),
    .sum_accumulate    (sum_accumulate),
    .sum_restart       (sum_restart),
    .sum_product_load  (sum_product_load),
    .sum_carry_load    (sum_carry_load),
    .sum_close         (sum_close),
    .sum_normalize     (sum_normalize),
    .sum_pack          (sum_pack),
    .stat_load         (stat_load),
    .stat_select       (stat_select),
    .out_prob_valid    (out_prob_valid),
    .out_prob_first    (out_prob_first),
    .out_prob_last     (out_prob_last),
    .out_stat_valid    (out_stat_valid),
    .out_stat_kind     (out_stat_kind)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    smx_lane u_lane (
      .clk               (clk),
      .clk_fill          (clk_fill),
      .clk_store         (clk_store),
      .clk_drain         (clk_drain),
      .clk_stat          (clk_stat),
      .input_load        (input_load),
`ifdef SMX_POWER
      .input_mask        (in_mask),
`endif
      .in_score          (in_score[32*lane +: 32]),
      .scale             (config_scale),
      .cap               (config_cap),
      .fill_valid        (fill_valid),
      .s12_column        (s12_column),
      .s12_mask          (s12_mask),
      .fill_half         (fill_half),
      .swap              (swap),
      .swap_first        (swap_first),
      .s14_valid         (s14_valid),
      .s14_column        (s14_column),
      .s14_half          (s14_half),
`ifdef SMX_POWER
      .s14_masked        (s14_masked),
`endif
      .s15_valid         (s15_valid),
      .s16_valid         (s16_valid),
      .s17_valid         (s17_valid),
      .s17_masked        (s17_masked),
      .s18_valid         (s18_valid),
      .s14_rescale_valid (s14_rescale_valid),
      .s15_rescale_valid (s15_rescale_valid),
      .s16_rescale_valid (s16_rescale_valid),
      .s17_rescale_valid (s17_rescale_valid),
      .s17_rescale_first (s17_rescale_first),
      .sum_accumulate    (sum_accumulate),
      .sum_restart       (sum_restart),
      .sum_product_load  (sum_product_load),
      .sum_carry_load    (sum_carry_load),
      .sum_close         (sum_close),
      .sum_normalize     (sum_normalize),
      .sum_pack          (sum_pack),
      .stat_load         (stat_load),
      .stat_select       (stat_select),
      .s19_prob          (out_prob[8*lane +: 8]),
      .s19_stat          (out_stat[16*lane +: 16])
    );
  end

  // SCAN
  // Chains are stitched in the layout flow, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
