// West end of the spine: score port, skid buffer and capture register.
module smx_west_stage
  import smx_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               stall,           // the top's stall register
  input  logic               accept_next,     // the sequencer lets the port open next cycle
  input  logic [6:0]         control,         // label of the next beat taken

  // SCORE PORT
  input  logic               score_valid,
  input  logic [SCORE_W-1:0] score_data,
  output logic               score_ready,

  // TO THE SEQUENCER AND THE TILES
  output logic               take,
  output logic               stalled,         // registered in the same cycle as in the tiles
  output logic               empty,
  output logic               capture_valid,
  output logic [6:0]         capture_control,
  output logic [SCORE_W-1:0] capture_data
);

  logic [1:0][SCORE_W-1:0] skid_data;
  logic [1:0][6:0]         skid_control;
  logic                    skid_write_ptr;
  logic                    skid_read_ptr;
  logic [1:0]              skid_count;

  logic       advance;
  logic       skid_empty;
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_count_next;

  assign advance    = !stalled;
  assign take       = score_valid && score_ready;
  assign skid_empty = (skid_count == 2'd0);
  assign skid_pop   = advance && !skid_empty;
  assign skid_push  = take && !(advance && skid_empty);
  assign empty      = skid_empty && !capture_valid;

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // STALL
  always_ff @(posedge clk) begin
    if (reset) begin
      stalled <= 1'b0;
    end else begin
      stalled <= stall;
    end
  end

  // READY
  // Ready stays high while at most one beat waits, so a stall that reaches
  // this stage finds room for the beat taken in its cycle and the next one.
`ifdef SMX_GRADE_1250
  // At 800 ps score_valid arrives too late for the count's adder, so the
  // next ready is formed for both of its values and score_valid selects.
  logic [1:0] count_if_taken;
  logic [1:0] count_if_idle;

  assign count_if_taken = skid_count + 2'(score_ready && !(advance && skid_empty)) - 2'(skid_pop);
  assign count_if_idle  = skid_count - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      score_ready <= 1'b0;
    end else begin
      score_ready <= score_valid ? (accept_next && (count_if_taken <= 2'd1))
                                 : (accept_next && (count_if_idle <= 2'd1));
    end
  end
`else
  always_ff @(posedge clk) begin
    if (reset) begin
      score_ready <= 1'b0;
    end else begin
      score_ready <= accept_next && (skid_count_next <= 2'd1);
    end
  end
`endif

  // SKID BUFFER
  // The entry at skid_write_ptr is free whenever score_ready is high, so
  // it is written without looking at score_valid.
  always_ff @(posedge clk) begin
    if (score_ready && !(advance && skid_empty)) begin
      skid_data[skid_write_ptr]    <= score_data;
      skid_control[skid_write_ptr] <= control;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end
      skid_count <= skid_count_next;
    end
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else if (advance) begin
      capture_valid <= !skid_empty || take;
    end
  end

  // The data load follows score_ready, a flop, and not score_valid. The pin
  // arrives 365 ps into the cycle and cannot reach a thousand enables.
  always_ff @(posedge clk) begin
    if (advance && (!skid_empty || score_ready)) begin
      capture_data    <= skid_empty ? score_data : skid_data[skid_read_ptr];
      capture_control <= skid_empty ? control : skid_control[skid_read_ptr];
    end
  end

endmodule
