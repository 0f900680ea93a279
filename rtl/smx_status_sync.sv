// Core side of the status handshake and the status it carries.
module smx_status_sync (
  input  logic        clk,
  input  logic        reset,            // the core reset: counters only
  input  logic        apb_active,       // the pclk side is out of its reset (pclk domain)

  // CORE EVENTS
  input  logic        configured,
  input  logic        beat_in,          // a beat taken at the score port
  input  logic        pass_start,
  input  logic        beat_out,         // a beat taken at the probability port
  input  logic        pass_done,        // the low sum word of a pass left

  // TO THE PCLK SIDE
  input  logic        status_ack,
  output logic        status_request,
  output logic        status_configured,   // steady while status_request is high
  output logic        status_busy,
  output logic [31:0] status_pass_count
);

  logic [7:0]  beats_in_flight;
  logic [3:0]  passes_in_flight;
  logic [15:0] pass_count_low;
  logic [15:0] pass_count_high;
  logic        pass_count_carry;
  logic        busy;
  logic        ack_sync;
  logic        apb_active_sync;
  logic        handshake_reset;

  // COUNTERS
  // The pass count carries into its high half one cycle late, which is
  // harmless because passes end at least 16 cycles apart. The status is not
  // sampled in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      beats_in_flight  <= '0;
      passes_in_flight <= '0;
      pass_count_low   <= '0;
      pass_count_high  <= '0;
      pass_count_carry <= 1'b0;
    end else begin
      if (beat_in != beat_out) begin
        beats_in_flight <= beat_in ? beats_in_flight + 8'd1 : beats_in_flight - 8'd1;
      end
      if (pass_start != pass_done) begin
        passes_in_flight <= pass_start ? passes_in_flight + 4'd1 : passes_in_flight - 4'd1;
      end
      if (pass_done) begin
        pass_count_low <= pass_count_low + 16'd1;
      end
      pass_count_carry <= pass_done && (pass_count_low == 16'hFFFF);
      if (pass_count_carry) begin
        pass_count_high <= pass_count_high + 16'd1;
      end
    end
  end

  assign busy = (beats_in_flight != '0) || (passes_in_flight != '0);

  // HANDSHAKE
  // The request, the acknowledge synchronizer and the word clear only while
  // the pclk side is in its own reset, when it can no longer load the word.
  // A core reset leaves them alone: a transfer under way completes with the
  // word steady, and the next one carries the counts after the reset. A new
  // transfer starts as soon as the last one has closed, so the APB side also
  // recovers the status soon after its own reset.
  smx_sync u_apb_active_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (apb_active),
    .q     (apb_active_sync)
  );

  assign handshake_reset = !apb_active_sync;

  smx_sync u_ack_sync (
    .clk   (clk),
    .reset (handshake_reset),
    .d     (status_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      status_request <= !ack_sync;
    end else begin
      status_request <= !ack_sync && !pass_count_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      status_configured <= 1'b0;
      status_busy       <= 1'b0;
      status_pass_count <= '0;
    end else if (!status_request && !ack_sync && !pass_count_carry) begin
      status_configured <= configured;
      status_busy       <= busy;
      status_pass_count <= {pass_count_high, pass_count_low};
    end
  end

endmodule
