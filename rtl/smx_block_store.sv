// Double-buffered block store with block maximum, running maximum and difference.
module smx_block_store
  import smx_arith_pkg::*;
  import smx_lane_pkg::*;
(
  input  logic                              clk_fill,
  input  logic [1:0]                        clk_store,
  input  logic                              clk_drain,
  input  logic                              s12_valid,
  input  logic [3:0]                        s12_column,
  input  logic                              s12_mask,
  input  logic                              fill_half,
  input  logic [CAPPED_WIDTH-1:0]           s12_capped,
  input  logic                              swap,
  input  logic                              swap_first,
  input  logic                              s14_valid,
  input  logic [3:0]                        s14_column,
  input  logic                              s14_half,
`ifdef SMX_POWER
  input  logic                              s14_masked,
`endif
  output logic [RESCALE_DISTANCE_WIDTH-1:0] s14_delta,
  output logic [DISTANCE_WIDTH-1:0]         s15_distance
);

  localparam logic signed [CAPPED_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(CAPPED_WIDTH-1){1'b0}}};

  logic signed [CAPPED_WIDTH-1:0]     store_half0 [16];
  logic signed [CAPPED_WIDTH-1:0]     store_half1 [16];
  logic signed [CAPPED_WIDTH-1:0]     s13_block_max;
  logic signed [CAPPED_WIDTH-1:0]     s14_max;
  logic signed [CAPPED_WIDTH:0]       rise;
  logic signed [CAPPED_WIDTH-1:0]     entry;
  logic signed [CAPPED_WIDTH:0]       distance;

  // STORE WRITE
  always_ff @(posedge clk_store[0]) begin
    if (s12_valid && !fill_half) begin
      store_half0[s12_column] <= s12_capped;
    end
  end

  always_ff @(posedge clk_store[1]) begin
    if (s12_valid && fill_half) begin
      store_half1[s12_column] <= s12_capped;
    end
  end

  // BLOCK MAXIMUM
  always_ff @(posedge clk_fill) begin
    if (s12_valid) begin
      if (s12_column == 4'd0) begin
        s13_block_max <= s12_mask ? MOST_NEGATIVE : s12_capped;
      end else if (!s12_mask && $signed(s12_capped) > s13_block_max) begin
        s13_block_max <= s12_capped;
      end
    end
  end

  // RUNNING MAXIMUM AT THE SWAP
  // One subtraction gives both the new maximum and m' - m for the rescale factor.
  assign rise = s13_block_max - s14_max;

`ifdef SMX_POWER
  // The first block of a pass leaves r = 0 whatever the difference, so the
  // difference holds and the rescale stages below stay still.
  always_ff @(posedge clk_drain) begin
    if (swap) begin
      if (swap_first || rise > 0) begin
        s14_max <= s13_block_max;
      end
      if (!swap_first) begin
        s14_delta <= rise > 0 ? rise[RESCALE_DISTANCE_WIDTH-1:0] : '0;
      end
    end
  end
`else
  always_ff @(posedge clk_drain) begin
    if (swap) begin
      if (swap_first || rise > 0) begin
        s14_max <= s13_block_max;
      end
      s14_delta <= rise > 0 ? rise[RESCALE_DISTANCE_WIDTH-1:0] : '0;
    end
  end
`endif

  // READ AND DIFFERENCE
  assign entry = s14_half ? store_half1[s14_column] : store_half0[s14_column];
  assign distance = s14_max - entry;

`ifdef SMX_POWER
  // A masked column leaves p = 0 from its mask alone, so the difference
  // holds and the exp stages below stay still.
  always_ff @(posedge clk_drain) begin
    if (s14_valid) begin
      if (!s14_masked) begin
        if (distance > $signed((CAPPED_WIDTH+1)'(DISTANCE_LIMIT))) begin
          s15_distance <= DISTANCE_WIDTH'(DISTANCE_LIMIT);
        end else begin
          s15_distance <= distance[DISTANCE_WIDTH-1:0];
        end
      end
    end
  end
`else
  always_ff @(posedge clk_drain) begin
    if (s14_valid) begin
      if (distance > $signed((CAPPED_WIDTH+1)'(DISTANCE_LIMIT))) begin
        s15_distance <= DISTANCE_WIDTH'(DISTANCE_LIMIT);
      end else begin
        s15_distance <= distance[DISTANCE_WIDTH-1:0];
      end
    end
  end
`endif

`ifdef SMX_POWER
  // ASSERTIONS
  a_delta_held: assert property (@(posedge clk_drain)
    $past(swap && swap_first) |-> s14_delta === $past(s14_delta));

  a_delta_taken: assert property (@(posedge clk_drain)
    $past(swap && !swap_first) |-> s14_delta === $past(rise > 0 ? rise[RESCALE_DISTANCE_WIDTH-1:0] : '0));

  a_distance_held: assert property (@(posedge clk_drain)
    $past(s14_valid && s14_masked) |-> s15_distance === $past(s15_distance));

  a_distance_taken: assert property (@(posedge clk_drain)
    $past(s14_valid && !s14_masked) |-> s15_distance === $past(distance > $signed((CAPPED_WIDTH+1)'(DISTANCE_LIMIT)) ? DISTANCE_WIDTH'(DISTANCE_LIMIT) : distance[DISTANCE_WIDTH-1:0]));
`endif

endmodule
