// Palmas-SMX top: register file, sequencer, stream staging, stall and sixteen tiles.
module palmas_smx
  import smx_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // SCORE STREAM
  input  logic                   score_valid,
  input  logic [SCORE_W-1:0]     score_data,
  output logic                   score_ready,

  // PROBABILITY STREAM
  output logic                   prob_valid,
  output logic [PROB_W-1:0]      prob_data,
  output logic                   prob_first,
  output logic                   prob_last,
  input  logic                   prob_ready,

  // STATISTICS STREAM
  output logic                   stat_valid,
  output logic [STAT_W-1:0]      stat_data,
  output logic [1:0]             stat_kind,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [7:0]             apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Frame bits are taken from the north tile at the east end of the spine.
  localparam int FRAME_TILE = 7;

  // CORE RESET
  logic rst_n_sync;
  logic core_reset;
  logic tile_reset;

  smx_sync u_rst_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  smx_reset_stretch u_reset_stretch (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .core_reset (core_reset),
    .tile_reset (tile_reset)
  );

  // REGISTER FILE
  logic                 config_request;
  logic                 config_ack;
  logic                 config_fresh;
  logic                 update_pending;
  logic [KEY_LEN_W-1:0] shadow_last_column;
  logic [15:0]          shadow_scale;
  logic [15:0]          shadow_cap;
  logic                 shadow_enable;
  logic                 status_request;
  logic                 status_ack;
  logic                 apb_active;
  logic                 status_configured;
  logic                 status_busy;
  logic [31:0]          status_pass_count;

  smx_apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .config_request    (config_request),
    .config_ack        (config_ack),
    .config_fresh      (config_fresh),
    .update_pending    (update_pending),
    .shadow_last_column (shadow_last_column),
    .shadow_scale      (shadow_scale),
    .shadow_cap        (shadow_cap),
    .shadow_enable     (shadow_enable),
    .status_request    (status_request),
    .status_configured (status_configured),
    .status_busy       (status_busy),
    .status_pass_count (status_pass_count),
    .status_ack        (status_ack),
    .apb_active        (apb_active)
  );

  // CONFIGURATION CROSSING
  logic                 apply;
  logic                 next_valid;
  logic [KEY_LEN_W-1:0] next_last_column;
  logic [15:0]          next_scale;
  logic [15:0]          next_cap;
  logic                 next_enable;

  smx_config_sync u_config_sync (
    .clk            (clk),
    .reset          (core_reset),
    .update_pending (update_pending),
    .config_ack     (config_ack),
    .config_fresh   (config_fresh),
    .shadow_last_column (shadow_last_column),
    .shadow_scale   (shadow_scale),
    .shadow_cap     (shadow_cap),
    .shadow_enable  (shadow_enable),
    .config_request (config_request),
    .apply          (apply),
    .next_valid     (next_valid),
    .next_last_column (next_last_column),
    .next_scale     (next_scale),
    .next_cap       (next_cap),
    .next_enable    (next_enable)
  );

  // SEQUENCER
  logic        take;
  logic        west_stalled;
  logic        west_empty;
  logic        accept_next;
  logic [6:0]  control;
  logic        pass_start;
  logic        configured;
  logic [15:0] cfg_scale;
  logic [15:0] cfg_cap;

  smx_sequencer u_sequencer (
    .clk          (clk),
    .reset        (core_reset),
    .take         (take),
    .stalled      (west_stalled),
    .west_empty   (west_empty),
    .next_valid   (next_valid),
    .next_last_column (next_last_column),
    .next_scale   (next_scale),
    .next_cap     (next_cap),
    .next_enable  (next_enable),
    .apply        (apply),
    .accept_next  (accept_next),
    .control      (control),
    .pass_start   (pass_start),
    .configured   (configured),
    .cfg_scale    (cfg_scale),
    .cfg_cap      (cfg_cap)
  );

  // WEST STAGE
  logic               stall;
  logic               capture_valid;
  logic [6:0]         capture_control;
  logic [SCORE_W-1:0] capture_data;

  smx_west_stage u_west (
    .clk             (clk),
    .reset           (core_reset),
    .stall           (stall),
    .accept_next     (accept_next),
    .control         (control),
    .score_valid     (score_valid),
    .score_data      (score_data),
    .score_ready     (score_ready),
    .take            (take),
    .stalled         (west_stalled),
    .empty           (west_empty),
    .capture_valid   (capture_valid),
    .capture_control (capture_control),
    .capture_data    (capture_data)
  );

  // TILES
  logic [TILES-1:0]       tile_prob_valid;
  logic [TILES-1:0]       tile_prob_first;
  logic [TILES-1:0]       tile_prob_last;
  logic [PROB_W-1:0]      tile_prob;
  logic [TILES-1:0]       tile_stat_valid;
  logic [TILES-1:0][1:0]  tile_stat_kind;
  logic [STAT_W-1:0]      tile_stat;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    smx_tile u_tile (
      .clk            (clk),
      .rst_in         (tile_reset),
      .stall_in       (stall),
      .in_valid       (capture_valid),
      .in_column      (capture_control[3:0]),
      .in_mask        (capture_control[4]),
      .in_first_block (capture_control[5]),
      .in_last_block  (capture_control[6]),
      .in_score       (capture_data[32*LANES*t +: 32*LANES]),
      .cfg_scale      (cfg_scale),
      .cfg_cap        (cfg_cap),
      .out_prob_valid (tile_prob_valid[t]),
      .out_prob_first (tile_prob_first[t]),
      .out_prob_last  (tile_prob_last[t]),
      .out_prob       (tile_prob[8*LANES*t +: 8*LANES]),
      .out_stat_valid (tile_stat_valid[t]),
      .out_stat_kind  (tile_stat_kind[t]),
      .out_stat       (tile_stat[16*LANES*t +: 16*LANES]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out       (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // EAST STAGE
  logic prob_taken;
  logic pass_done;

  smx_east_stage u_east (
    .clk             (clk),
    .reset           (core_reset),
    .tile_prob_valid (tile_prob_valid[FRAME_TILE]),
    .tile_prob_first (tile_prob_first[FRAME_TILE]),
    .tile_prob_last  (tile_prob_last[FRAME_TILE]),
    .tile_prob       (tile_prob),
    .tile_stat_valid (tile_stat_valid[FRAME_TILE]),
    .tile_stat_kind  (tile_stat_kind[FRAME_TILE]),
    .tile_stat       (tile_stat),
    .prob_valid      (prob_valid),
    .prob_data       (prob_data),
    .prob_first      (prob_first),
    .prob_last       (prob_last),
    .prob_ready      (prob_ready),
    .stat_valid      (stat_valid),
    .stat_data       (stat_data),
    .stat_kind       (stat_kind),
    .stall           (stall),
    .prob_taken      (prob_taken),
    .pass_done       (pass_done)
  );

  // STATUS CROSSING
  smx_status_sync u_status_sync (
    .clk               (clk),
    .reset             (core_reset),
    .apb_active        (apb_active),
    .configured        (configured),
    .beat_in           (take),
    .pass_start        (pass_start),
    .beat_out          (prob_taken),
    .pass_done         (pass_done),
    .status_ack        (status_ack),
    .status_request    (status_request),
    .status_configured (status_configured),
    .status_busy       (status_busy),
    .status_pass_count (status_pass_count)
  );

  // SCAN
  // The pclk chain is stitched through the top's own flops by the layout
  // flow, so in RTL its output is tied low and its input is left open.
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // The other tiles' frame bits equal those of FRAME_TILE and stay open.
  logic unused_frame;
  assign unused_frame = ^{tile_prob_valid, tile_prob_first, tile_prob_last,
                          tile_stat_valid, tile_stat_kind, scan_in[SCAN_CHAINS-1]};

endmodule
