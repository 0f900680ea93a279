// Tile bench: passes of scores in, probability and statistics streams checked against the reference model.
module tb_tile;
  import smx_pkg::*;

  localparam int MAX_BEATS = 20000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DESIGN
  logic                        rst_in = 1'b1;
  logic                        stall_in = 1'b0;
  logic                        in_valid = 1'b0;
  logic [3:0]                  in_column = '0;
  logic                        in_mask = 1'b0;
  logic                        in_first_block = 1'b0;
  logic                        in_last_block = 1'b0;
  logic [32*LANES-1:0]         in_score = '0;
  logic [15:0]                 cfg_scale = '0;
  logic [15:0]                 cfg_cap = '0;
  logic                        out_prob_valid;
  logic                        out_prob_first;
  logic                        out_prob_last;
  logic [8*LANES-1:0]          out_prob;
  logic                        out_stat_valid;
  logic [1:0]                  out_stat_kind;
  logic [16*LANES-1:0]         out_stat;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  smx_tile u_tile (
    .clk            (clk),
    .rst_in         (rst_in),
    .stall_in       (stall_in),
    .in_valid       (in_valid),
    .in_column      (in_column),
    .in_mask        (in_mask),
    .in_first_block (in_first_block),
    .in_last_block  (in_last_block),
    .in_score       (in_score),
    .cfg_scale      (cfg_scale),
    .cfg_cap        (cfg_cap),
    .out_prob_valid (out_prob_valid),
    .out_prob_first (out_prob_first),
    .out_prob_last  (out_prob_last),
    .out_prob       (out_prob),
    .out_stat_valid (out_stat_valid),
    .out_stat_kind  (out_stat_kind),
    .out_stat       (out_stat),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // STREAM AND EXPECTED OUTPUTS
  logic                   beat_drain [MAX_BEATS];
  logic [3:0]             beat_column [MAX_BEATS];
  logic                   beat_mask [MAX_BEATS];
  logic                   beat_first [MAX_BEATS];
  logic                   beat_last [MAX_BEATS];
  logic [15:0]            beat_scale [MAX_BEATS];
  logic [15:0]            beat_cap [MAX_BEATS];
  logic [32*LANES-1:0]    beat_score [MAX_BEATS];
  int                     beat_count = 0;
  logic [2+8*LANES-1:0]   prob_expected [MAX_BEATS];
  int                     prob_count = 0;
  logic [2+16*LANES-1:0]  stat_expected [MAX_BEATS];
  int                     stat_count = 0;

  // Lines hold at most nine hexadecimal fields, as LANES is 1 or 2.
  function automatic int count_fields(input string line);
    int count = 0;
    logic in_field = 1'b0;
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] inside {" ", "\t", "\n", "\r"}) begin
        in_field = 1'b0;
      end else if (!in_field) begin
        in_field = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic read_files(input string prefix);
    int handle;
    string line;
    int fields;
    logic [31:0] word [9];
    handle = $fopen({prefix, "_stream.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s_stream.txt", prefix);
    while ($fgets(line, handle)) begin
      fields = count_fields(line);
      if (fields != 7 + LANES) continue;
      void'($sscanf(line, "%h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5], word[6],
                    word[7], word[8]));
      beat_drain[beat_count] = word[0][0];
      beat_column[beat_count] = word[1][3:0];
      beat_mask[beat_count] = word[2][0];
      beat_first[beat_count] = word[3][0];
      beat_last[beat_count] = word[4][0];
      beat_scale[beat_count] = word[5][15:0];
      beat_cap[beat_count] = word[6][15:0];
      for (int lane = 0; lane < LANES; lane++) beat_score[beat_count][32*lane +: 32] = word[7 + lane];
      beat_count++;
    end
    $fclose(handle);
    handle = $fopen({prefix, "_prob.txt"}, "r");
    while ($fgets(line, handle)) begin
      fields = count_fields(line);
      if (fields != 2 + LANES) continue;
      void'($sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]));
      prob_expected[prob_count][8*LANES + 1] = word[0][0];
      prob_expected[prob_count][8*LANES] = word[1][0];
      for (int lane = 0; lane < LANES; lane++) prob_expected[prob_count][8*lane +: 8] = word[2 + lane][7:0];
      prob_count++;
    end
    $fclose(handle);
    handle = $fopen({prefix, "_stat.txt"}, "r");
    while ($fgets(line, handle)) begin
      fields = count_fields(line);
      if (fields != 1 + LANES) continue;
      void'($sscanf(line, "%h %h %h", word[0], word[1], word[2]));
      stat_expected[stat_count][16*LANES +: 2] = word[0][1:0];
      for (int lane = 0; lane < LANES; lane++) stat_expected[stat_count][16*lane +: 16] = word[1 + lane][15:0];
      stat_count++;
    end
    $fclose(handle);
  endtask

  // CHECKS
  int checks = 0;
  int failures = 0;
  int prob_seen = 0;
  int stat_seen = 0;
  int rescale_seen = 0;
  int order_failures = 0;
  int cycle = 0;
  int load_cycle [MAX_BEATS];
  int latency_min = 1000;
  int latency_max = 0;
  logic stall_seen = 1'b0;
  logic checking = 1'b0;
  logic leak_check = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Valid and framing outputs are known from the second cycle of reset on
  always @(negedge clk) begin
    if (cycle > 2 && $isunknown({out_prob_valid, out_prob_first, out_prob_last, out_stat_valid, out_stat_kind})) begin
      fail("unknown valid or framing output");
    end
  end

  always @(negedge clk) begin
    if (leak_check && (out_prob_valid || out_stat_valid)) fail("output after reset before new traffic");
    if (checking && out_stat_valid) begin
      checks++;
      if (stat_seen >= stat_count) begin
        fail("extra statistics word");
      end else if ({out_stat_kind, out_stat} !== stat_expected[stat_seen]) begin
        fail($sformatf("statistics word %0d: got kind %0d %h, expected kind %0d %h", stat_seen, out_stat_kind, out_stat,
                       stat_expected[stat_seen][16*LANES +: 2], stat_expected[stat_seen][16*LANES-1:0]));
      end
      if (out_stat_kind == STAT_RESCALE) rescale_seen++;
      stat_seen++;
    end
    if (checking && out_prob_valid) begin
      checks++;
      if (prob_seen >= prob_count) begin
        fail("extra probability beat");
      end else if ({out_prob_first, out_prob_last, out_prob} !== prob_expected[prob_seen]) begin
        fail($sformatf("probability beat %0d: got %b%b %h, expected %h", prob_seen, out_prob_first, out_prob_last, out_prob,
                       prob_expected[prob_seen]));
      end
      if (prob_seen % 16 == 15 && rescale_seen < prob_seen / 16 + 1) begin
        order_failures++;
        fail($sformatf("rescale word of block %0d after its last beat", prob_seen / 16));
      end
      if (prob_seen % 16 == 0 && !stall_seen) begin
        latency_min = cycle - load_cycle[prob_seen + 15] < latency_min ? cycle - load_cycle[prob_seen + 15] : latency_min;
        latency_max = cycle - load_cycle[prob_seen + 15] > latency_max ? cycle - load_cycle[prob_seen + 15] : latency_max;
      end
      prob_seen++;
    end
  end

  // STIMULUS
  int   next_beat = 0;
  int   gap_percent = 0;
  int   stall_percent = 0;
  int   stall_run = 0;
  int   drain_wait = 0;
  int   seed = 1;
  int   reset_after = 0;
  logic stall_q = 1'b0;
  logic taken;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    taken = in_valid && !stall_q;
    if (taken) load_cycle[next_beat - 1] <= cycle + 1;
    stall_q <= stall_in;
  end

  task automatic present(input int index);
    in_valid = 1'b1;
    in_column = beat_column[index];
    in_mask = beat_mask[index];
    in_first_block = beat_first[index];
    in_last_block = beat_last[index];
    in_score = beat_score[index];
    cfg_scale = beat_scale[index];
    cfg_cap = beat_cap[index];
  endtask

  // One beat per cycle at most, taken by the tile when its registered stall
  // is low. The stall and the gaps are random; a configuration change waits
  // for the drain, counted in cycles without stall.
  task automatic run_stream(input int beats);
    next_beat = 0;
    drain_wait = 0;
    while (next_beat < beats || in_valid) begin
      @(negedge clk);
      if (stall_run > 0) begin
        stall_run--;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_run = $urandom_range(12);
      end
      stall_in = stall_run > 0;
      stall_seen = stall_seen || stall_in;
      if (!stall_q) begin
        if (in_valid) in_valid = 1'b0;
        if (next_beat < beats) begin
          if (beat_drain[next_beat] && drain_wait == 0) drain_wait = CONFIG_DRAIN_CYCLES;
          if (drain_wait > 1) begin
            drain_wait--;
          end else if ($urandom_range(99) >= gap_percent) begin
            drain_wait = 0;
            present(next_beat);
            next_beat++;
          end
        end
      end
    end
    in_valid = 1'b0;
    stall_in = 1'b0;
    stall_run = 0;
  endtask

  // CYCLE REPLAY
  // Every cycle's inputs and the words expected in the cycle after its edge,
  // from the generator's own account of the stall and of the tile's timing.
  typedef struct packed {
    logic                stall;
    logic                valid;
    logic [3:0]          column;
    logic                mask;
    logic                first;
    logic                last;
    logic [15:0]         scale;
    logic [15:0]         cap;
    logic [32*LANES-1:0] score;
  } replay_in_t;

  typedef struct packed {
    logic                prob_valid;
    logic                prob_first;
    logic                prob_last;
    logic [8*LANES-1:0]  prob;
    logic                stat_valid;
    logic [1:0]          stat_kind;
    logic [16*LANES-1:0] stat;
  } replay_out_t;

  replay_in_t  replay_in [];
  replay_out_t replay_out [];
  int          replay_stall_cycles = 0;
  int          replay_matched = 0;

  task automatic read_replay(input string path);
    int handle;
    int lanes;
    int cycles;
    logic [31:0] word [8 + 5 + 3*LANES];
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(handle, "%d %d", lanes, cycles) != 2) $fatal(1, "%s: no header", path);
    if (lanes != LANES) $fatal(1, "%s is written for %0d lanes, the RTL has %0d", path, lanes, LANES);
    replay_in = new[cycles];
    replay_out = new[cycles];
    for (int index = 0; index < cycles; index++) begin
      for (int field = 0; field < 8 + 5 + 3*LANES; field++) begin
        if ($fscanf(handle, "%h", word[field]) != 1) $fatal(1, "%s: cycle %0d is short", path, index);
      end
      replay_in[index].stall = word[0][0];
      replay_in[index].valid = word[1][0];
      replay_in[index].column = word[2][3:0];
      replay_in[index].mask = word[3][0];
      replay_in[index].first = word[4][0];
      replay_in[index].last = word[5][0];
      replay_in[index].scale = word[6][15:0];
      replay_in[index].cap = word[7][15:0];
      for (int lane = 0; lane < LANES; lane++) replay_in[index].score[32*lane +: 32] = word[8 + lane];
      replay_out[index].prob_valid = word[8 + LANES][0];
      replay_out[index].prob_first = word[9 + LANES][0];
      replay_out[index].prob_last = word[10 + LANES][0];
      for (int lane = 0; lane < LANES; lane++) replay_out[index].prob[8*lane +: 8] = word[11 + LANES + lane][7:0];
      replay_out[index].stat_valid = word[11 + 2*LANES][0];
      replay_out[index].stat_kind = word[12 + 2*LANES][1:0];
      for (int lane = 0; lane < LANES; lane++) replay_out[index].stat[16*lane +: 16] = word[13 + 2*LANES + lane][15:0];
      replay_stall_cycles += int'(replay_in[index].stall);
    end
    $fclose(handle);
  endtask

  // Inputs of cycle index go in before its edge; the outputs after the edge
  // are checked at the next falling edge. An output register may load
  // without a word only at the edge on which a stall starts.
  task automatic run_replay();
    logic [2+8*LANES-1:0]  prob_before;
    logic [2+16*LANES-1:0] stat_before;
    logic                  stall_start;
    replay_out_t           expected;
    @(negedge clk);
    prob_before = {out_prob_first, out_prob_last, out_prob};
    stat_before = {out_stat_kind, out_stat};
    for (int index = 0; index <= replay_in.size(); index++) begin
      if (index > 0) begin
        expected = replay_out[index - 1];
        stall_start = replay_in[index - 1].stall && (index < 2 || !replay_in[index - 2].stall);
        if (expected.prob_valid) begin
          checks++;
          if (out_prob_valid !== 1'b1) begin
            fail($sformatf("replay cycle %0d: no probability beat, expected %b%b %h", index - 1, expected.prob_first,
                           expected.prob_last, expected.prob));
          end else if ({out_prob_first, out_prob_last, out_prob} !== {expected.prob_first, expected.prob_last, expected.prob}) begin
            fail($sformatf("replay cycle %0d: probability beat %b%b %h, expected %b%b %h", index - 1, out_prob_first,
                           out_prob_last, out_prob, expected.prob_first, expected.prob_last, expected.prob));
          end else begin
            replay_matched++;
          end
        end else if (out_prob_valid !== 1'b0) begin
          fail($sformatf("replay cycle %0d: unexpected probability beat %h", index - 1, out_prob));
        end else if (!stall_start && {out_prob_first, out_prob_last, out_prob} !== prob_before) begin
          fail($sformatf("replay cycle %0d: probability output changed without a beat", index - 1));
        end
        if (expected.stat_valid) begin
          checks++;
          if (out_stat_valid !== 1'b1) begin
            fail($sformatf("replay cycle %0d: no statistics word, expected kind %0d %h", index - 1, expected.stat_kind,
                           expected.stat));
          end else if ({out_stat_kind, out_stat} !== {expected.stat_kind, expected.stat}) begin
            fail($sformatf("replay cycle %0d: statistics word kind %0d %h, expected kind %0d %h", index - 1, out_stat_kind,
                           out_stat, expected.stat_kind, expected.stat));
          end else begin
            replay_matched++;
          end
        end else if (out_stat_valid !== 1'b0) begin
          fail($sformatf("replay cycle %0d: unexpected statistics word kind %0d %h", index - 1, out_stat_kind, out_stat));
        end else if (!stall_start && {out_stat_kind, out_stat} !== stat_before) begin
          fail($sformatf("replay cycle %0d: statistics output changed without a word", index - 1));
        end
        prob_before = {out_prob_first, out_prob_last, out_prob};
        stat_before = {out_stat_kind, out_stat};
        prob_seen += int'(expected.prob_valid);
        stat_seen += int'(expected.stat_valid);
      end
      if (index < replay_in.size()) begin
        stall_in = replay_in[index].stall;
        in_valid = replay_in[index].valid;
        in_column = replay_in[index].column;
        in_mask = replay_in[index].mask;
        in_first_block = replay_in[index].first;
        in_last_block = replay_in[index].last;
        cfg_scale = replay_in[index].scale;
        cfg_cap = replay_in[index].cap;
        in_score = replay_in[index].score;
        @(negedge clk);
      end
    end
    stall_in = 1'b0;
    in_valid = 1'b0;
  endtask

  initial begin
    string prefix;
    string replay_path;
    if ($value$plusargs("replay=%s", replay_path)) begin
      read_replay(replay_path);
      repeat (4) @(negedge clk);
      rst_in = 1'b0;
      repeat (2) @(negedge clk);
      run_replay();
      repeat (4) @(negedge clk);
      if (u_tile.u_control.gate_fill_enable || u_tile.u_control.gate_drain_enable || u_tile.u_control.gate_stat_enable
          || u_tile.u_control.gate_store_enable != 2'b00) fail("a section clock gate is open after the run");
      $display("tile: %0d cycles replayed, %0d with stall, %0d prob beats, %0d statistics words", replay_in.size(),
               replay_stall_cycles, prob_seen, stat_seen);
      $display("%0d passed, %0d failed", replay_matched, failures);
      $finish;
    end
    if (!$value$plusargs("stream=%s", prefix)) $fatal(1, "no +stream");
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($urandom(seed));
    read_files(prefix);
    repeat (4) @(negedge clk);
    rst_in = 1'b0;
    repeat (2) @(negedge clk);

    // Traffic cut by a reset during a stall, which must leave nothing behind
    if (reset_after > 0) begin
      run_stream(reset_after);
      repeat (3) @(negedge clk);
      stall_in = 1'b1;
      repeat (2) @(negedge clk);
      rst_in = 1'b1;
      repeat (3) @(negedge clk);
      leak_check = 1'b1;
      repeat (5) @(negedge clk);
      stall_in = 1'b0;
      rst_in = 1'b0;
      repeat (40) @(negedge clk);
      leak_check = 1'b0;
    end

    checking = 1'b1;
    run_stream(beat_count);
    repeat (80) @(negedge clk);
    if (prob_seen != prob_count) fail($sformatf("%0d of %0d probability beats", prob_seen, prob_count));
    if (stat_seen != stat_count) fail($sformatf("%0d of %0d statistics words", stat_seen, stat_count));
    if (u_tile.u_control.gate_fill_enable || u_tile.u_control.gate_drain_enable || u_tile.u_control.gate_stat_enable
        || u_tile.u_control.gate_store_enable != 2'b00) fail("a section clock gate is open after the run");
    $display("tile: %0d beats, %0d prob beats, %0d statistics words, gaps %0d%%, stall %0d%%", beat_count, prob_seen, stat_seen,
             gap_percent, stall_percent);
    if (!stall_seen) $display("FIGURE tile_latency_cycles %0d to %0d", latency_min, latency_max);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
