// First-in first-out buffer whose head is held in the output register.
module smx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4     // entries behind the output register
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W:0]              store_count;

  logic store_empty;
  logic load_out;
`ifndef SMX_GRADE_1250
  logic from_store;
  logic bypass;
  logic store_push;
`endif

  // CONTROL
  // Only the pointers, the count and the output register depend on
  // out_ready. The store is written on in_valid alone, because the entry
  // at write_ptr is free whenever the caller keeps within DEPTH + 1 words.
  assign store_empty = (store_count == '0);
  assign load_out    = !out_valid || out_ready;
`ifndef SMX_GRADE_1250
  assign from_store  = load_out && !store_empty;
  assign bypass      = in_valid && store_empty && load_out;
  assign store_push  = in_valid && !bypass;
`endif

  // STORE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_ptr] <= in_data;
    end
  end

  // POINTERS
`ifdef SMX_GRADE_1250
  // At 800 ps out_ready arrives too late for the count's adder, so the next
  // pointers and count are formed for both values of load_out from
  // registered state and in_valid, and load_out only selects between them.
  logic [PTR_W-1:0] write_ptr_step;
  logic [PTR_W-1:0] read_ptr_step;
  logic [PTR_W:0]   count_if_load;
  logic [PTR_W:0]   count_if_hold;
  logic [PTR_W-1:0] write_ptr_if_load;
  logic [PTR_W-1:0] write_ptr_if_hold;

  assign write_ptr_step    = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_ptr_step     = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign count_if_load     = store_empty ? '0 : store_count + (PTR_W + 1)'(in_valid) - 1'b1;
  assign count_if_hold     = store_count + (PTR_W + 1)'(in_valid);
  assign write_ptr_if_load = (in_valid && !store_empty) ? write_ptr_step : write_ptr;
  assign write_ptr_if_hold = in_valid ? write_ptr_step : write_ptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      store_count <= '0;
    end else begin
      write_ptr   <= load_out ? write_ptr_if_load : write_ptr_if_hold;
      read_ptr    <= (load_out && !store_empty) ? read_ptr_step : read_ptr;
      store_count <= load_out ? count_if_load : count_if_hold;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_store) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      store_count <= store_count + (PTR_W + 1)'(store_push) - (PTR_W + 1)'(from_store);
    end
  end
`endif

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= !store_empty || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out && (!store_empty || in_valid)) begin
      out_data <= store_empty ? in_data : store[read_ptr];
    end
  end

endmodule
