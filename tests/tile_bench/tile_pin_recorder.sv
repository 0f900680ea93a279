// Records the pins of one smx_tile instance in every cycle, for make_workload.py.
module smx_tile_pin_recorder
  import smx_pkg::*;
(
  input logic                        clk,
  input logic                        rst_in,
  input logic                        stall_in,
  input logic                        in_valid,
  input logic [3:0]                  in_column,
  input logic                        in_mask,
  input logic                        in_first_block,
  input logic                        in_last_block,
  input logic [32*LANES-1:0]         in_score,
  input logic [15:0]                 cfg_scale,
  input logic [15:0]                 cfg_cap,
  input logic                        out_prob_valid,
  input logic                        out_prob_first,
  input logic                        out_prob_last,
  input logic [8*LANES-1:0]          out_prob,
  input logic                        out_stat_valid,
  input logic [1:0]                  out_stat_kind,
  input logic [16*LANES-1:0]         out_stat,
  input logic                        scan_en,
  input logic [TILE_SCAN_CHAINS-1:0] scan_in
);

  string wanted = "g_tile[7]";
  string file_name = "";
  int    file = 0;
  int    cycle = 0;

  // OPEN
  initial begin
    string path;
    path = $sformatf("%m");
    void'($value$plusargs("record_tile=%s", wanted));
    void'($value$plusargs("record_file=%s", file_name));
    for (int i = 0; i + wanted.len() <= path.len(); i++)
      if (path.substr(i, i + wanted.len() - 1) == wanted && file_name != "") begin
        file = $fopen(file_name, "w");
        $fwrite(file, "# %s lanes %0d\n", path, LANES);
      end
  end

  // SAMPLE
  // Values seen by each rising edge, the inputs and the outputs the tile
  // presents in that cycle.
  always @(posedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d %0t %b %b %b %b %b %b %b %h %h %h %h %h %b %b %b %h %b %h %h\n", cycle, $realtime,
              rst_in, stall_in, in_valid, in_mask, in_first_block, in_last_block, scan_en, scan_in, in_column,
              cfg_scale, cfg_cap, in_score, out_prob_valid, out_prob_first, out_prob_last, out_prob,
              out_stat_valid, out_stat_kind, out_stat);
    end
    cycle++;
  end

  final if (file != 0) $fclose(file);

endmodule

bind smx_tile smx_tile_pin_recorder recorder (.*);
