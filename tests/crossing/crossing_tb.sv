// Short core and APB resets swept across the status and configuration crossings.
`timescale 1ns/1ps

module crossing_tb;
  import smx_pkg::*;

  localparam real RATED_CLK   = 0.909;
  localparam real STEP        = 0.037;    // sweep step
  localparam real SPAN        = 40.0;     // sweep length after the request
  localparam real SPAN_FULL   = 65.0;     // a whole status handshake at the rated clock
  localparam int  SETTLE      = 6;        // pclk cycles between points
  localparam int  PASSES      = 5;        // passes made before each point
  localparam int  PASS_CYCLES = 20;
  localparam int  BEATS       = 8;
  localparam int  SHOWN       = 6;        // violations printed
  localparam int  LATENCY_POINTS = 600;  // sweep 5, a third of each kind
  localparam real WATCHDOG    = 1.0e7;

  localparam logic [7:0] A_CTRL    = 8'h00;
  localparam logic [7:0] A_KEY_LEN = 8'h08;
  localparam logic [7:0] A_SCALE   = 8'h0C;
  localparam logic [7:0] A_CAP     = 8'h10;

  // SETTINGS
  // The clk period is rounded to whole picoseconds per half period, and the
  // window of the checks is the period asked for. The shorter APB reset of
  // sweep 4 spans apb_reset_edges pclk edges, the longer one an edge more.
  real clk_period      = RATED_CLK;
  real pclk_period     = 10.0;
  int  apb_reset_edges = 1;
  int  trail_bound       = 15;    // status fields behind the core
  int  commit_bound      = 12;    // UPDATE_PENDING after a COMMIT
  int  reset_clear_bound = 12;    // UPDATE_PENDING after rst_n rises
  int  apb_reset_bound   = 15;    // status fields after an APB reset
  real clk_half;
  real pclk_half;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    void'($value$plusargs("pclk_period=%f", pclk_period));
    void'($value$plusargs("apb_reset_edges=%d", apb_reset_edges));
    void'($value$plusargs("trail_bound=%d", trail_bound));
    void'($value$plusargs("commit_bound=%d", commit_bound));
    void'($value$plusargs("reset_clear_bound=%d", reset_clear_bound));
    void'($value$plusargs("apb_reset_bound=%d", apb_reset_bound));
    clk_half  = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    pclk_half = $rtoi(pclk_period * 500.0 + 0.5) / 1000.0;
    pclk_period = 2 * pclk_half;
    $display("clocks: clk %0d ps (run as %0d ps), pclk %0d ps, ratio %0.3f, APB resets of sweep 4 over %0d and %0d pclk edges",
             in_ps(clk_period), in_ps(2 * clk_half), in_ps(pclk_period), pclk_half / clk_half,
             apb_reset_edges, apb_reset_edges + 1);
    fork
      forever #(clk_half) clk = !clk;
      begin
        #3.217;
        forever #(pclk_half) pclk = !pclk;
      end
    join_none
  end

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // CORE EVENTS
  logic configured = 1'b0;
  logic beat_in = 1'b0;
  logic pass_start = 1'b0;
  logic beat_out = 1'b0;
  logic pass_done = 1'b0;
  logic apply = 1'b0;

  // CROSSING LOGIC
  // Wired as in palmas_smx, with the core's events from the testbench.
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
`ifdef CROSSING_OLD_PORTS
    .status_ack        (status_ack)
`else
    .status_ack        (status_ack),
    .apb_active        (apb_active)
`endif
  );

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

  smx_status_sync u_status_sync (
    .clk               (clk),
    .reset             (core_reset),
`ifndef CROSSING_OLD_PORTS
    .apb_active        (apb_active),
`endif
    .configured        (configured),
    .beat_in           (beat_in),
    .pass_start        (pass_start),
    .beat_out          (beat_out),
    .pass_done         (pass_done),
    .status_ack        (status_ack),
    .status_request    (status_request),
    .status_configured (status_configured),
    .status_busy       (status_busy),
    .status_pass_count (status_pass_count)
  );

  // PASS GENERATOR
  // One pass at a time: BEATS beats in, BEATS beats out with pass_done on the
  // last, then a gap. A core reset drops the pass under way, as the core's
  // own pipeline would.
  int pass_phase = 0;
  int passes_made = 0;

  always @(negedge clk) begin
    pass_start <= 1'b0;
    beat_in    <= 1'b0;
    beat_out   <= 1'b0;
    pass_done  <= 1'b0;
    apply      <= 1'b0;
    configured <= (core_reset === 1'b0);
    if (core_reset !== 1'b0) begin
      pass_phase = 0;
    end else begin
      pass_start <= (pass_phase == 0);
      apply      <= (pass_phase == 0) && (next_valid === 1'b1);
      beat_in    <= (pass_phase < BEATS);
      beat_out   <= (pass_phase >= BEATS) && (pass_phase < 2 * BEATS);
      pass_done  <= (pass_phase == 2 * BEATS - 1);
      if (pass_phase == 2 * BEATS - 1)
        passes_made++;
      pass_phase = (pass_phase + 1) % PASS_CYCLES;
    end
  end

  // CHANGE TIMES
  logic [33:0] status_word;
  logic [49:0] shadow_word;
  realtime     status_changed = 0.0;
  realtime     status_request_rose = 0.0;
  realtime     shadow_changed = 0.0;
  realtime     config_ack_rose = 0.0;

  assign status_word = {status_configured, status_busy, status_pass_count};
  assign shadow_word = {config_fresh, shadow_last_column, shadow_scale, shadow_cap, shadow_enable};

  always @(status_word) status_changed = $realtime;
  always @(shadow_word) shadow_changed = $realtime;

  always @(posedge status_request) status_request_rose = $realtime;
  always @(posedge config_ack) config_ack_rose = $realtime;

  // CHECKS
  // A word is judged at the edge that takes it, from the values before that
  // edge. It violates when it changed after the request (status) or the
  // acknowledge (configuration) rose, when it changed less than a clk period
  // before the edge, or when it is unknown.
  int      loads, load_violations, load_late, load_near;
  int      takes, take_violations, take_late, take_near;
  realtime load_closest, take_closest;
  int      shown = 0;
  bit      failed = 1'b0;
  string   sweep_name = "start";

  function automatic int in_ps(realtime value);
    return int'(value * 1000.0);
  endfunction

  task automatic clear_counts();
    loads = 0; load_violations = 0; load_late = 0; load_near = 0; load_closest = 1.0e9;
    takes = 0; take_violations = 0; take_late = 0; take_near = 0; take_closest = 1.0e9;
  endtask

  // LATENCY
  // Every change of the core's status is logged with the pclk edges counted
  // before it. A load of the APB status registers shows every change up to
  // the latest logged word equal to the loaded one, and each such change
  // counts the edges up to the load. Changes that an APB reset clears from
  // the APB side are timed from the reset's end instead, in (d).
  localparam int SEARCH = 64;                  // log entries a load is matched against

  logic [33:0] core_status;
  logic [33:0] history_word[$];
  int          history_edge[$];
  logic [2:0]  history_fields[$];               // configured, busy, pass count changed
  int          history_first = 0;               // number of history_word[0]
  int          shown_next = 0;                  // first change not yet shown
  int          edge_history_end = -1;           // last change before the latest pclk edge
  int          pclk_edges = 0;
  int          unmatched = 0;
  int          latency_shown = 0;

  int          field_count[3] = '{0, 0, 0};
  int          field_max[3] = '{0, 0, 0};
  int          latency_count[4] = '{0, 0, 0, 0};  // (a) to (d)
  int          latency_max[4] = '{0, 0, 0, 0};
  int          latency_cut[4] = '{0, 0, 0, 0};

  assign core_status = {configured, u_status_sync.busy, u_status_sync.pass_count_high,
                        u_status_sync.pass_count_low};

  function automatic void note(int kind, int cycles);
    if (cycles > bound_of(kind) && latency_shown++ < SHOWN)
      $display("%0.3f ns: %s: latency (%c) of %0d pclk cycles", $realtime, sweep_name, 8'(97 + kind), cycles);
    latency_count[kind]++;
    if (cycles > latency_max[kind])
      latency_max[kind] = cycles;
  endfunction

  function automatic int bound_of(int kind);
    case (kind)
      0: return trail_bound;
      1: return commit_bound;
      2: return reset_clear_bound;
      default: return apb_reset_bound;
    endcase
  endfunction

  // A sample cut short by another event counts only once it is over its bound.
  function automatic void note_cut(int kind, int cycles);
    if (cycles > bound_of(kind))
      note(kind, cycles);
    else
      latency_cut[kind]++;
  endfunction

  always @(core_status) begin
    logic [33:0] last;
    logic [2:0]  fields;
    last = history_word.size() == 0 ? 'x : history_word[$];
    fields = {last[33] !== core_status[33], last[32] !== core_status[32], last[31:0] !== core_status[31:0]};
    if ($isunknown({last, core_status}) || u_apb_regs.apb_reset !== 1'b0)
      fields = '0;
    history_word.push_back(core_status);
    history_edge.push_back(pclk_edges);
    history_fields.push_back(fields);
  end

  // (a) and (d)
  int apb_reset_start = -1;
  int apb_reset_mark;
  bit apb_reset_last = 1'b0;

  function automatic void show_load(logic [33:0] word);
    int last;
    int found;
    last = history_first + history_word.size() - 1;
    found = -1;
    for (int n = last; n >= history_first && n > last - SEARCH; n--) begin
      if (history_word[n - history_first] === word) begin
        found = n;
        break;
      end
    end
    if (found < 0) begin
      unmatched++;
      if (shown++ < SHOWN)
        $display("%0.3f ns: %s: status word %h loaded, not among the core's last %0d states",
                 $realtime, sweep_name, word, SEARCH);
      return;
    end

    for (int n = shown_next; n <= found; n++) begin
      for (int field = 0; field < 3; field++) begin
        if (history_fields[n - history_first][field]) begin
          field_count[field]++;
          if (pclk_edges - history_edge[n - history_first] > field_max[field])
            field_max[field] = pclk_edges - history_edge[n - history_first];
          note(0, pclk_edges - history_edge[n - history_first]);
        end
      end
    end
    if (found >= shown_next)
      shown_next = found + 1;

    if (apb_reset_start >= 0 && found >= apb_reset_mark) begin
      note(3, pclk_edges - apb_reset_start);
      apb_reset_start = -1;
    end

    while (history_word.size() > 2 * SEARCH && history_first < shown_next - SEARCH) begin
      history_word.pop_front();
      history_edge.pop_front();
      history_fields.pop_front();
      history_first++;
    end
  endfunction

  function automatic void drop_shown();
    shown_next = history_first + history_word.size();
    if (apb_reset_start >= 0) begin
      note_cut(3, pclk_edges - apb_reset_start);
      apb_reset_start = -1;
    end
  endfunction

  // Changes still waiting at the end count once they are over the bound.
  function automatic void close_shown();
    for (int n = shown_next; n < history_first + history_word.size(); n++)
      if (history_fields[n - history_first] != 0 && pclk_edges - history_edge[n - history_first] > trail_bound)
        note(0, pclk_edges - history_edge[n - history_first]);
  endfunction

  // (b) and (c)
  // STATUS bit 0 as read over APB.
  logic pending_bit;
  int   commit_start = -1;
  int   reset_start = -1;
  int   reset_clear;

  assign pending_bit = update_pending || config_ack;

  function automatic void close_reset_window();
    if (reset_start < 0)
      return;
    if (reset_clear >= 0)
      note(2, reset_clear - reset_start);
    else
      note_cut(2, pclk_edges - reset_start);
    reset_start = -1;
  endfunction

  // Only a COMMIT to a running core is timed; one made in a core reset is
  // timed from the reset's end in (c).
  function automatic void commit_taken();
    close_reset_window();
    if (rst_n === 1'b1 && core_reset === 1'b0)
      commit_start = pclk_edges;
  endfunction

  always @(negedge pclk) begin
    if (commit_start >= 0 && pending_bit === 1'b0) begin
      note(1, pclk_edges - commit_start);
      commit_start = -1;
    end
    if (reset_start >= 0) begin
      if (pending_bit !== 1'b0)
        reset_clear = -1;
      else if (reset_clear < 0)
        reset_clear = pclk_edges;
    end
    if (apb_reset_last && u_apb_regs.apb_reset === 1'b0) begin
      apb_reset_start = pclk_edges;
      apb_reset_mark = edge_history_end;
    end
    apb_reset_last = (u_apb_regs.apb_reset !== 1'b0);
  end

  always @(posedge rst_n) begin
    reset_start = pclk_edges;
    reset_clear = pclk_edges;
  end

  always @(negedge rst_n) begin
    if (commit_start >= 0)
      note_cut(1, pclk_edges - commit_start);
    commit_start = -1;
    close_reset_window();
  end

  always @(negedge presetn) begin
    if (commit_start >= 0)
      note_cut(1, pclk_edges - commit_start);
    commit_start = -1;
    close_reset_window();
  end

  function automatic string over(int kind, int bound);
    if (latency_count[kind] == 0) begin
      failed = 1'b1;
      return "FAIL, no samples";
    end
    if (latency_max[kind] > bound) begin
      failed = 1'b1;
      return $sformatf("FAIL, over the bound of %0d", bound);
    end
    return $sformatf("within the bound of %0d", bound);
  endfunction

  // Spacings seen between a request and its load, and between an
  // acknowledge and its take, over the whole run.
  bit load_spacing[int];
  bit take_spacing[int];

  function automatic string spread(bit spacing[int]);
    int first;
    int last;
    if (spacing.size() == 0)
      return "none";
    void'(spacing.first(first));
    void'(spacing.last(last));
    return $sformatf("%0d to %0d ps in %0d distinct values", first, last, spacing.size());
  endfunction

  task automatic report_latency();
    close_shown();
    close_reset_window();
    $display("phase: status_request rise to load %s; config_ack rise to take %s",
             spread(load_spacing), spread(take_spacing));
    $display("latency (a) core status change to the APB register showing it: %0d changes, max %0d pclk cycles (pass count %0d, max %0d; busy %0d, max %0d; configured %0d, max %0d), %s",
             latency_count[0], latency_max[0], field_count[0], field_max[0], field_count[1], field_max[1],
             field_count[2], field_max[2], over(0, trail_bound));
    $display("latency (b) COMMIT write to STATUS bit 0 low: %0d commits, max %0d pclk cycles (%0d cut by a reset), %s",
             latency_count[1], latency_max[1], latency_cut[1], over(1, commit_bound));
    $display("latency (c) rst_n rise to STATUS bit 0 low for good: %0d core resets, max %0d pclk cycles (%0d cut by the next event), %s",
             latency_count[2], latency_max[2], latency_cut[2], over(2, reset_clear_bound));
    $display("latency (d) APB reset end to STATUS and PASS_COUNT showing the core: %0d APB resets, max %0d pclk cycles (%0d cut by the next reset), %s",
             latency_count[3], latency_max[3], latency_cut[3], over(3, apb_reset_bound));
    if (unmatched != 0) begin
      $display("latency: %0d status loads matched no recent core state", unmatched);
      failed = 1'b1;
    end
  endtask

  // The edge count goes up first, so every block that follows sees this edge
  // counted.
  always @(posedge pclk) begin
    realtime age;
    pclk_edges++;
    edge_history_end = history_first + history_word.size() - 1;
    if (u_apb_regs.apb_reset === 1'b1)
      drop_shown();
    if (u_apb_regs.write === 1'b1 && u_apb_regs.commit === 1'b1)
      commit_taken();
    if (u_apb_regs.apb_reset === 1'b0 && u_apb_regs.status_request_sync === 1'b1
        && u_apb_regs.status_ack === 1'b0) begin
      show_load(status_word);
      loads++;
      load_spacing[in_ps($realtime - status_request_rose)] = 1'b1;
      age = $realtime - status_changed;
      if (age < load_closest)
        load_closest = age;
      if ($isunknown(status_word) || status_changed > status_request_rose || age < clk_period) begin
        load_violations++;
        if (status_changed > status_request_rose)
          load_late++;
        if (age < clk_period)
          load_near++;
        if (shown++ < SHOWN)
          $display("%0.3f ns: %s: status word %h loaded %0d ps after it changed, request rose %0d ps before",
                   $realtime, sweep_name, status_word, in_ps(age), in_ps($realtime - status_request_rose));
      end
    end
  end

  always @(posedge clk) begin
    realtime age;
    if (u_config_sync.take_answer === 1'b1) begin
      takes++;
      take_spacing[in_ps($realtime - config_ack_rose)] = 1'b1;
      age = $realtime - shadow_changed;
      if (age < take_closest)
        take_closest = age;
      if ($isunknown(shadow_word) || shadow_changed > config_ack_rose || age < clk_period) begin
        take_violations++;
        if (shadow_changed > config_ack_rose)
          take_late++;
        if (age < clk_period)
          take_near++;
        if (shown++ < SHOWN)
          $display("%0.3f ns: %s: shadow %h taken %0d ps after it changed, config_ack rose %0d ps before",
                   $realtime, sweep_name, shadow_word, in_ps(age), in_ps($realtime - config_ack_rose));
      end
    end
  end

  function automatic string closest(int count, realtime age);
    return count == 0 ? "none" : $sformatf("%0d ps", in_ps(age));
  endfunction

  // The sweep's own crossing must have seen a load or take. Violations of
  // either crossing count in every sweep.
  task automatic report(string title, int points, bit config_sweep);
    string status_text;
    string config_text;
    status_text = $sformatf("status %0d loads, %0d violations (%0d changed after the request, %0d within %0d ps), closest change %s before a load",
                            loads, load_violations, load_late, load_near, in_ps(clk_period), closest(loads, load_closest));
    config_text = $sformatf("configuration %0d takes, %0d violations (%0d changed after the acknowledge, %0d within %0d ps), closest change %s before a take",
                            takes, take_violations, take_late, take_near, in_ps(clk_period), closest(takes, take_closest));
    if (config_sweep)
      $display("sweep %s: %0d points; %s; %s", title, points, config_text, status_text);
    else
      $display("sweep %s: %0d points; %s; %s", title, points, status_text, config_text);
    if (load_violations != 0 || take_violations != 0 || (config_sweep ? takes : loads) == 0)
      failed = 1'b1;
  endtask

  // APB WRITE
  task automatic apb_write(logic [7:0] address, logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // Legal KEY_LEN, SCALE and CAP that differ from point to point.
  task automatic write_config(int point);
    logic error;
    apb_write(A_KEY_LEN, 32'(1 + point % 4000), error);
    apb_write(A_SCALE, 32'h3F00 + 32'(point % 256), error);
    apb_write(A_CAP, 32'h4100 + 32'(point % 256), error);
  endtask

  task automatic commit(output bit refused);
    logic error;
    apb_write(A_CTRL, 32'h3, error);
    refused = (error !== 1'b0);
    if (refused) begin
      $display("%0.3f ns: %s: COMMIT refused", $realtime, sweep_name);
      failed = 1'b1;
    end
  endtask

  // RESETS
  task automatic pulse_core(realtime width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb(realtime width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  task automatic settle();
    repeat (3) @(posedge pclk);
    wait (core_reset === 1'b0 && u_apb_regs.apb_reset === 1'b0);
    repeat (SETTLE) @(posedge pclk);
  endtask

  // The core holds a configuration and no transfer is under way.
  task automatic settle_config();
    settle();
    wait (u_config_sync.holds_config === 1'b1 && config_request === 1'b0
          && config_ack === 1'b0 && update_pending === 1'b0);
    @(posedge pclk);
  endtask

  // STATUS SWEEPS
  // The pulse starts at the request's rise plus the point's delay.
  task automatic status_sweep(string title, bit apb, realtime width, realtime span);
    int target;
    int points;
    realtime start;
    sweep_name = title;
    clear_counts();
    points = int'(span / STEP);
    for (int point = 0; point < points; point++) begin
      target = passes_made + PASSES;
      settle();
      wait (passes_made >= target);
      @(posedge status_request);
      start = $realtime;
      #(start + point * STEP - $realtime);
      if (apb)
        pulse_apb(width);
      else
        pulse_core(width);
    end
    settle();
    repeat (4 * SETTLE) @(posedge pclk);
    report(title, points, 1'b0);
  endtask

  // CONFIGURATION SWEEPS
  // A new configuration is committed to a core that holds one, or to a core
  // held in reset until the commit (holding none), and the pulse starts at
  // the core's request plus the point's delay.
  task automatic config_sweep(string title, bit apb, realtime width, bit empty_core);
    int points;
    realtime start;
    bit refused;
    sweep_name = title;
    clear_counts();
    points = int'(SPAN / STEP);
    for (int point = 0; point < points; point++) begin
      settle_config();
      if (empty_core) begin
        rst_n = 1'b0;
        write_config(point);
        commit(refused);
        rst_n = 1'b1;
      end else begin
        write_config(point);
        commit(refused);
      end
      if (refused)
        continue;
      wait (config_request === 1'b1);
      start = $realtime;
      #(start + point * STEP - $realtime);
      if (apb)
        pulse_apb(width);
      else
        pulse_core(width);
    end
    settle_config();
    repeat (4 * SETTLE) @(posedge pclk);
    report(title, points, 1'b1);
  endtask

  // LATENCY SWEEP
  // COMMITs, core resets of two to four clk periods and APB resets of two
  // or three pclk periods in turn, each started at a varied delay after a
  // pclk edge and followed by a quiet spell longer than the bounds.
  task automatic latency_sweep(string title, int points);
    bit refused;
    sweep_name = title;
    clear_counts();
    for (int point = 0; point < points; point++) begin
      settle_config();
      repeat (2 * SETTLE) @(posedge pclk);
      #(((point * 137) % 10000) / 1000.0);
      case (point % 3)
        0: begin
          write_config(point);
          commit(refused);
        end
        1: pulse_core((2 + point / 3 % 3) * clk_period);
        default: pulse_apb((2 + point / 3 % 2) * pclk_period);
      endcase
    end
    settle_config();
    repeat (4 * SETTLE) @(posedge pclk);
    report(title, points, 1'b1);
  endtask

  // SEQUENCE
  // The whole status handshake grows by about six clk periods per
  // nanosecond of clk period.
  initial begin
    string edges_short;
    string edges_long;
    realtime span_full;

    repeat (4) @(posedge pclk);
    #0.77 rst_n = 1'b1;
    #1.3 presetn = 1'b1;
    settle_config();

    span_full = SPAN_FULL + 6.0 * (clk_period - RATED_CLK);
    edges_short = apb_reset_edges == 1 ? "1 pclk edge" : $sformatf("%0d pclk edges", apb_reset_edges);
    edges_long = $sformatf("%0d pclk edges", apb_reset_edges + 1);

    status_sweep("1 (core reset 2 clk, start swept)", 1'b0, 2 * clk_period, SPAN);
    status_sweep("2 (core reset 5 clk, end swept)", 1'b0, 5 * clk_period, SPAN);
    config_sweep("3a (core reset 2 clk, configured core)", 1'b0, 2 * clk_period, 1'b0);
    config_sweep("3b (core reset 2 clk, core just out of reset)", 1'b0, 2 * clk_period, 1'b1);
    status_sweep({"4a (APB reset over ", edges_short, ", status)"}, 1'b1, apb_reset_edges * pclk_period, span_full);
    status_sweep({"4b (APB reset over ", edges_long, ", status)"}, 1'b1, (apb_reset_edges + 1) * pclk_period, span_full);
    config_sweep({"4c (APB reset over ", edges_short, ", configuration)"}, 1'b1, apb_reset_edges * pclk_period, 1'b0);
    config_sweep({"4d (APB reset over ", edges_long, ", configuration)"}, 1'b1, (apb_reset_edges + 1) * pclk_period, 1'b0);
    latency_sweep("5 (COMMIT, core reset and APB reset in turn)", LATENCY_POINTS);
    report_latency();

    $display("%0.0f ns simulated", $realtime);
    if (failed)
      $error("CROSSING FAIL");
    else
      $display("CROSSING PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $error("CROSSING FAIL: watchdog at %0.0f ns in sweep %s", $realtime, sweep_name);
    $finish;
  end

endmodule
