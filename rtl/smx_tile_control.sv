// Control pipeline, store sequencing, statistics order and root clock gates of a tile.
module smx_tile_control
  import smx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in,
  input  logic        stall_in,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_column,
  input  logic        in_mask,
  input  logic        in_first_block,
  input  logic        in_last_block,

  // section clocks
  output logic        clk_fill,
  output logic [1:0]  clk_store,
  output logic        clk_drain,
  output logic        clk_stat,

  // fill
  output logic        input_load,
  output logic [12:0] fill_valid,
  output logic [3:0]  s12_column,
  output logic        s12_mask,
  output logic        fill_half,

  // drain
  output logic        swap,
  output logic        swap_first,
  output logic        s14_valid,
  output logic [3:0]  s14_column,
  output logic        s14_half,
`ifdef SMX_POWER
  output logic        s14_masked,
`endif
  output logic        s15_valid,
  output logic        s16_valid,
  output logic        s17_valid,
  output logic        s17_masked,
  output logic        s18_valid,
  output logic        s14_rescale_valid,
  output logic        s15_rescale_valid,
  output logic        s16_rescale_valid,
  output logic        s17_rescale_valid,
  output logic        s17_rescale_first,

  // row sum and statistics
  output logic        sum_accumulate,
  output logic        sum_restart,
  output logic        sum_product_load,
  output logic        sum_carry_load,
  output logic        sum_close,
  output logic        sum_normalize,
  output logic        sum_pack,
  output logic        stat_load,
  output logic [1:0]  stat_select,

  // tile outputs
  output logic        out_prob_valid,
  output logic        out_prob_first,
  output logic        out_prob_last,
  output logic        out_stat_valid,
  output logic [1:0]  out_stat_kind
);

  typedef struct packed {
    logic [3:0] column;
    logic       mask;
    logic       first_block;
    logic       last_block;
  } fill_beat_t;

  typedef struct packed {
    logic [3:0] column;
    logic       masked;
    logic       pass_first;
    logic       pass_last;
  } drain_beat_t;

  logic        stall_q;
  logic        rst_q;
  logic        gate_fill_enable;
  logic [1:0]  gate_store_enable;
  logic        gate_drain_enable;
  logic        gate_stat_enable;

  logic        s00_valid;
  logic        s01_valid;
  logic        s02_valid;
  logic        s03_valid;
  logic        s04_valid;
  logic        s05_valid;
  logic        s06_valid;
  logic        s07_valid;
  logic        s08_valid;
  logic        s09_valid;
  logic        s10_valid;
  logic        s11_valid;
  logic        s12_valid;
  logic        s13_valid;
  fill_beat_t  s00_beat;
  fill_beat_t  s01_beat;
  fill_beat_t  s02_beat;
  fill_beat_t  s03_beat;
  fill_beat_t  s04_beat;
  fill_beat_t  s05_beat;
  fill_beat_t  s06_beat;
  fill_beat_t  s07_beat;
  fill_beat_t  s08_beat;
  fill_beat_t  s09_beat;
  fill_beat_t  s10_beat;
  fill_beat_t  s11_beat;
  fill_beat_t  s12_beat;
  logic [3:0]  s13_column;
  logic        s13_first_block;
  logic        s13_last_block;
  logic        s13_half;
  logic [15:0] store_mask_half0;
  logic [15:0] store_mask_half1;

  logic        s14_first_block;
  logic        s14_last_block;
  logic        read_mask;
  drain_beat_t s15_beat;
  drain_beat_t s16_beat;
  drain_beat_t s17_beat;
  logic [3:0]  s18_column;
  logic        s18_pass_first;
  logic        s18_pass_last;
  logic        s19_prob_valid;
  logic        s19_prob_first;
  logic        s19_prob_last;
  logic        s19_prob_offer;
  logic        s14_rescale_first;
  logic        s14_rescale_last;
  logic        s15_rescale_first;
  logic        s15_rescale_last;
  logic        s16_rescale_first;
  logic        s16_rescale_last;
  logic        s17_rescale_last;
  logic        s18_rescale_valid;
  logic        s18_rescale_first;
  logic        s18_rescale_last;

  logic        sum_carry_q;
  logic        sum_close_q;
  logic        sum_final_q;
  logic        sum_normalize_q;
  logic        sum_pack_q;
  logic        sum_high_q;
  logic        sum_low_q;
  logic [1:0]  stat_owed;
  logic        stat_hold;
  logic        stat_hold_last;
  logic        rescale_wait;
  logic        rescale_release;
  logic        rescale_direct;
  logic        rescale_issue_last;
  logic        s19_stat_valid;
  logic [1:0]  s19_stat_kind;
  logic        s19_stat_offer;

  logic        prob_next;
  logic        stat_next;
  logic        fill_active;
  logic        store_write_next;
  logic        fill_half_next;
  logic        drain_active;
  logic        stat_active;

  // STALL AND RESET
  always_ff @(posedge clk) begin
    stall_q <= stall_in;
    rst_q <= rst_in;
  end

  // TILE INPUT REGISTER
  assign input_load = in_valid && !stall_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s00_valid <= 1'b0;
    end else if (!stall_q) begin
      s00_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      s00_beat <= '{column: in_column, mask: in_mask, first_block: in_first_block, last_block: in_last_block};
    end
  end

  // FILL PIPELINE
  always_ff @(posedge clk_fill) begin
    if (rst_q) begin
      s01_valid <= 1'b0;
      s02_valid <= 1'b0;
      s03_valid <= 1'b0;
      s04_valid <= 1'b0;
      s05_valid <= 1'b0;
      s06_valid <= 1'b0;
      s07_valid <= 1'b0;
      s08_valid <= 1'b0;
      s09_valid <= 1'b0;
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
    end else begin
      s01_valid <= s00_valid;
      s02_valid <= s01_valid;
      s03_valid <= s02_valid;
      s04_valid <= s03_valid;
      s05_valid <= s04_valid;
      s06_valid <= s05_valid;
      s07_valid <= s06_valid;
      s08_valid <= s07_valid;
      s09_valid <= s08_valid;
      s10_valid <= s09_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
    end
  end

  always_ff @(posedge clk_fill) begin
    if (s00_valid) begin
      s01_beat <= s00_beat;
    end
    if (s01_valid) begin
      s02_beat <= s01_beat;
    end
    if (s02_valid) begin
      s03_beat <= s02_beat;
    end
    if (s03_valid) begin
      s04_beat <= s03_beat;
    end
    if (s04_valid) begin
      s05_beat <= s04_beat;
    end
    if (s05_valid) begin
      s06_beat <= s05_beat;
    end
    if (s06_valid) begin
      s07_beat <= s06_beat;
    end
    if (s07_valid) begin
      s08_beat <= s07_beat;
    end
    if (s08_valid) begin
      s09_beat <= s08_beat;
    end
    if (s09_valid) begin
      s10_beat <= s09_beat;
    end
    if (s10_valid) begin
      s11_beat <= s10_beat;
    end
    if (s11_valid) begin
      s12_beat <= s11_beat;
    end
    if (s12_valid) begin
      s13_column <= s12_beat.column;
      s13_first_block <= s12_beat.first_block;
      s13_last_block <= s12_beat.last_block;
      s13_half <= fill_half;
    end
  end

  assign fill_valid = {s12_valid, s11_valid, s10_valid, s09_valid, s08_valid, s07_valid, s06_valid,
                       s05_valid, s04_valid, s03_valid, s02_valid, s01_valid, s00_valid};
  assign s12_column = s12_beat.column;
  assign s12_mask = s12_beat.mask;

  // STORE HALVES
  always_ff @(posedge clk_fill) begin
    if (rst_q) begin
      fill_half <= 1'b0;
    end else if (s12_valid && s12_beat.column == 4'd15) begin
      fill_half <= !fill_half;
    end
  end

  always_ff @(posedge clk_store[0]) begin
    if (s12_valid && !fill_half) begin
      store_mask_half0[s12_beat.column] <= s12_beat.mask;
    end
  end

  always_ff @(posedge clk_store[1]) begin
    if (s12_valid && fill_half) begin
      store_mask_half1[s12_beat.column] <= s12_beat.mask;
    end
  end

  // SWAP AND DRAIN COUNTER
  assign swap = s13_valid && s13_column == 4'd15;
  assign swap_first = s13_first_block;

  always_ff @(posedge clk_drain) begin
    if (rst_q) begin
      s14_valid <= 1'b0;
      s14_column <= 4'd0;
    end else if (swap) begin
      s14_valid <= 1'b1;
      s14_column <= 4'd0;
    end else if (s14_valid) begin
      s14_valid <= s14_column != 4'd15;
      s14_column <= s14_column + 4'd1;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (swap) begin
      s14_half <= s13_half;
      s14_first_block <= s13_first_block;
      s14_last_block <= s13_last_block;
    end
  end

  // DRAIN PIPELINE
  assign read_mask = s14_half ? store_mask_half1[s14_column] : store_mask_half0[s14_column];
`ifdef SMX_POWER
  assign s14_masked = read_mask;
`endif

  always_ff @(posedge clk_drain) begin
    if (rst_q) begin
      s15_valid <= 1'b0;
      s16_valid <= 1'b0;
      s17_valid <= 1'b0;
      s18_valid <= 1'b0;
      s19_prob_valid <= 1'b0;
      s19_prob_first <= 1'b0;
      s19_prob_last <= 1'b0;
    end else begin
      s15_valid <= s14_valid;
      s16_valid <= s15_valid;
      s17_valid <= s16_valid;
      s18_valid <= s17_valid;
      s19_prob_valid <= s18_valid;
      if (s18_valid) begin
        s19_prob_first <= s18_pass_first;
        s19_prob_last <= s18_pass_last;
      end
    end
  end

  always_ff @(posedge clk_drain) begin
    if (s14_valid) begin
      s15_beat <= '{column: s14_column, masked: read_mask, pass_first: s14_first_block && s14_column == 4'd0, pass_last: s14_last_block && s14_column == 4'd15};
    end
    if (s15_valid) begin
      s16_beat <= s15_beat;
    end
    if (s16_valid) begin
      s17_beat <= s16_beat;
    end
    if (s17_valid) begin
      s18_column <= s17_beat.column;
      s18_pass_first <= s17_beat.pass_first;
      s18_pass_last <= s17_beat.pass_last;
    end
  end

  assign s17_masked = s17_beat.masked;

  // RESCALE PIPELINE
  always_ff @(posedge clk_drain) begin
    if (rst_q) begin
      s14_rescale_valid <= 1'b0;
      s15_rescale_valid <= 1'b0;
      s16_rescale_valid <= 1'b0;
      s17_rescale_valid <= 1'b0;
      s18_rescale_valid <= 1'b0;
    end else begin
      s14_rescale_valid <= swap;
      s15_rescale_valid <= s14_rescale_valid;
      s16_rescale_valid <= s15_rescale_valid;
      s17_rescale_valid <= s16_rescale_valid;
      s18_rescale_valid <= s17_rescale_valid;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (swap) begin
      s14_rescale_first <= s13_first_block;
      s14_rescale_last <= s13_last_block;
    end
    if (s14_rescale_valid) begin
      s15_rescale_first <= s14_rescale_first;
      s15_rescale_last <= s14_rescale_last;
    end
    if (s15_rescale_valid) begin
      s16_rescale_first <= s15_rescale_first;
      s16_rescale_last <= s15_rescale_last;
    end
    if (s16_rescale_valid) begin
      s17_rescale_first <= s16_rescale_first;
      s17_rescale_last <= s16_rescale_last;
    end
    if (s17_rescale_valid) begin
      s18_rescale_first <= s17_rescale_first;
      s18_rescale_last <= s17_rescale_last;
    end
  end

  // ROW SUM SEQUENCE
  // Block b closes in the cycle after its column 15 leaves exp. The product
  // l(b-1) * r(b) is taken with column 1, once l(b-1) has closed.
  always_ff @(posedge clk_stat) begin
    if (rst_q) begin
      sum_carry_q <= 1'b0;
      sum_close_q <= 1'b0;
      sum_final_q <= 1'b0;
      sum_normalize_q <= 1'b0;
      sum_pack_q <= 1'b0;
      sum_high_q <= 1'b0;
      sum_low_q <= 1'b0;
    end else begin
      sum_carry_q <= s18_valid && s18_column == 4'd1;
      sum_close_q <= s18_valid && s18_column == 4'd15;
      sum_final_q <= s18_valid && s18_pass_last;
      sum_normalize_q <= sum_final_q;
      sum_pack_q <= sum_normalize_q;
      sum_high_q <= sum_pack_q;
      sum_low_q <= sum_high_q;
    end
  end

  assign sum_accumulate = s18_valid;
  assign sum_restart = s18_column == 4'd0;
  assign sum_product_load = s18_valid && s18_column == 4'd1;
  assign sum_carry_load = sum_carry_q;
  assign sum_close = sum_close_q;
  assign sum_normalize = sum_normalize_q;
  assign sum_pack = sum_pack_q;

  // STATISTICS ORDER
  // The first rescale word of a pass waits while a sum of the previous pass
  // is owed, and leaves from the last rescale stage once both halves have left.
  assign rescale_wait = s18_rescale_valid && s18_rescale_first && stat_owed != 2'd0;
  assign rescale_release = stat_hold && stat_owed == 2'd0 && !sum_high_q && !sum_low_q;
  assign rescale_direct = s18_rescale_valid && !rescale_wait;
  assign rescale_issue_last = (rescale_direct && s18_rescale_last) || (rescale_release && stat_hold_last);
  assign stat_load = sum_high_q || sum_low_q || rescale_release || rescale_direct;
  assign stat_select = sum_high_q ? STAT_SUM_HI : (sum_low_q ? STAT_SUM_LO : STAT_RESCALE);

  always_ff @(posedge clk_stat) begin
    if (rst_q) begin
      stat_owed <= 2'd0;
      stat_hold <= 1'b0;
      stat_hold_last <= 1'b0;
    end else begin
      stat_owed <= stat_owed + {1'b0, rescale_issue_last} - {1'b0, sum_low_q};
      if (rescale_wait) begin
        stat_hold <= 1'b1;
        stat_hold_last <= s18_rescale_last;
      end else if (rescale_release) begin
        stat_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_stat) begin
    if (rst_q) begin
      s19_stat_valid <= 1'b0;
      s19_stat_kind <= STAT_RESCALE;
    end else begin
      s19_stat_valid <= stat_load;
      if (stat_load) begin
        s19_stat_kind <= stat_select;
      end
    end
  end

  // OUTPUT VALIDS
  // A beat held in a stopped output register is offered only in cycles
  // without stall, so the east stage takes it exactly once.
  assign prob_next = rst_q ? 1'b0 : (stall_q ? s19_prob_valid : s18_valid);
  assign stat_next = rst_q ? 1'b0 : (stall_q ? s19_stat_valid : stat_load);

  always_ff @(posedge clk) begin
    s19_prob_offer <= !stall_in && prob_next;
    s19_stat_offer <= !stall_in && stat_next;
  end

  assign out_prob_valid = s19_prob_offer;
  assign out_prob_first = s19_prob_first;
  assign out_prob_last = s19_prob_last;
  assign out_stat_valid = s19_stat_offer;
  assign out_stat_kind = s19_stat_kind;

  // ROOT CLOCK GATES
  // Each enable is the registered look-ahead of its section's valids, so the
  // gate's enable pin is driven straight from a flop.
  assign fill_active = in_valid || s00_valid || s01_valid || s02_valid || s03_valid || s04_valid || s05_valid
                       || s06_valid || s07_valid || s08_valid || s09_valid || s10_valid || s11_valid
                       || s12_valid || s13_valid;
  assign store_write_next = stall_q ? s12_valid : s11_valid;
  assign fill_half_next = fill_half ^ (!stall_q && s12_valid && s12_beat.column == 4'd15);
  assign drain_active = (s12_valid && s12_beat.column == 4'd15) || swap || s14_valid || s15_valid || s16_valid
                        || s17_valid || s18_valid || s19_prob_valid || s14_rescale_valid || s15_rescale_valid
                        || s16_rescale_valid || s17_rescale_valid || s18_rescale_valid;
  assign stat_active = s17_valid || s18_valid || s17_rescale_valid || s18_rescale_valid || sum_carry_q
                       || sum_close_q || sum_final_q || sum_normalize_q || sum_pack_q || sum_high_q || sum_low_q
                       || stat_hold || s19_stat_valid;

  always_ff @(posedge clk) begin
    gate_fill_enable <= rst_in || (!stall_in && fill_active);
    gate_store_enable[0] <= rst_in || (!stall_in && store_write_next && !fill_half_next);
    gate_store_enable[1] <= rst_in || (!stall_in && store_write_next && fill_half_next);
    gate_drain_enable <= rst_in || (!stall_in && drain_active);
    gate_stat_enable <= rst_in || (!stall_in && stat_active);
  end

  smx_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (gate_fill_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_fill)
  );

  smx_clock_gate u_gate_store0 (
    .clk       (clk),
    .enable    (gate_store_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_store[0])
  );

  smx_clock_gate u_gate_store1 (
    .clk       (clk),
    .enable    (gate_store_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_store[1])
  );

  smx_clock_gate u_gate_drain (
    .clk       (clk),
    .enable    (gate_drain_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_drain)
  );

  smx_clock_gate u_gate_stat (
    .clk       (clk),
    .enable    (gate_stat_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_stat)
  );

  // ASSERTIONS
  // Registers power up in any state and the reset reaches the tile a few
  // cycles later, so the checks start once the reset has been held for four
  // cycles.
  logic       tile_busy;
  logic [2:0] reset_cycles;
  logic       reset_seen;

  initial begin
    reset_cycles = 3'd0;
    reset_seen   = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  assign tile_busy = fill_active || drain_active || stat_active || stat_owed != 2'd0;

  a_stat_one_source: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    $onehot0({sum_high_q, sum_low_q, rescale_release, rescale_direct}));

  a_hold_free: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    rescale_wait |-> !stat_hold);

  a_hold_kept: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    stat_hold && !rescale_release |-> !s17_rescale_valid);

  a_rescale_after_sum: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    rescale_direct && !s18_rescale_first |-> stat_owed == 2'd0 && !stat_hold);

  a_sum_after_rescale: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    sum_high_q |-> stat_owed == 2'd1);

  a_rescale_with_column0: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    s18_valid && s18_column == 4'd0 |-> s18_rescale_valid);

  a_held_before_column15: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    s18_valid && s18_column == 4'd15 |-> !stat_hold);

  a_drain_done_at_swap: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    swap |-> !s14_valid || s14_column == 4'd15);

  // The reset term reads the sampled value, which keeps the check off at the
  // edge that ends the reset, where the gates are still open.
  a_gates_shut_when_idle: assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
    !rst_q && !$past(tile_busy) && !tile_busy |-> !gate_fill_enable && gate_store_enable == 2'b00 && !gate_drain_enable && !gate_stat_enable);

endmodule
