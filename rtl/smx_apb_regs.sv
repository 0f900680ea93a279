// APB register file with the pclk side of the configuration and status handshakes.
module smx_apb_regs
  import smx_pkg::*;
(
  input  logic                 pclk,
  input  logic                 presetn,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [7:0]           apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // CONFIGURATION HANDSHAKE
  input  logic                 config_request,
  output logic                 config_ack,
  output logic                 config_fresh,
  output logic                 update_pending,
  output logic [KEY_LEN_W-1:0] shadow_last_column,
  output logic [15:0]          shadow_scale,
  output logic [15:0]          shadow_cap,
  output logic                 shadow_enable,

  // STATUS HANDSHAKE
  input  logic                 status_request,
  input  logic                 status_configured,
  input  logic                 status_busy,
  input  logic [31:0]          status_pass_count,
  output logic                 status_ack,
  output logic                 apb_active           // out of the APB reset: clears the core side of the status handshake
);

  // REGISTER MAP
  localparam logic [5:0] INDEX_CTRL       = 6'd0;
  localparam logic [5:0] INDEX_STATUS     = 6'd1;
  localparam logic [5:0] INDEX_KEY_LEN    = 6'd2;
  localparam logic [5:0] INDEX_SCALE      = 6'd3;
  localparam logic [5:0] INDEX_CAP        = 6'd4;
  localparam logic [5:0] INDEX_PASS_COUNT = 6'd5;
  localparam logic [5:0] INDEX_ERROR      = 6'd6;

  localparam int ERROR_KEY_LEN = 0;
  localparam int ERROR_SCALE   = 1;
  localparam int ERROR_CAP     = 2;
  localparam int ERROR_COMMIT  = 3;
  localparam int ERROR_ADDRESS = 4;

  localparam logic [KEY_LEN_W-1:0] RESET_KEY_LEN = 16'd16;
  localparam logic [15:0]          RESET_SCALE   = 16'h3F80;
  localparam logic [15:0]          RESET_CAP     = 16'h41F0;

  logic presetn_sync;
  logic apb_reset;
  logic request_sync;
  logic status_request_sync;

  logic                 enable;
  logic [KEY_LEN_W-1:0] key_len;
  logic [15:0]          scale;
  logic [15:0]          cap;
  logic [4:0]           error;
  logic [4:0]           refused;
  logic                 core_configured;
  logic                 core_busy;
  logic [31:0]          pass_count;

  logic [5:0]  index;
  logic        commit;
  logic [4:0]  refuse;
  logic [31:0] read_value;
  logic        complete;
  logic        write;
  logic [4:0]  error_clear;

  // SYNCHRONIZERS
  smx_sync u_presetn_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (presetn),
    .q     (presetn_sync)
  );

  smx_sync u_request_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (config_request),
    .q     (request_sync)
  );

  smx_sync u_status_request_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign apb_reset  = !presetn_sync;
  assign apb_pready = presetn_sync;
  assign apb_active = presetn_sync;

  // Address bits 1:0 and the upper half of the write data are ignored.
  logic unused_bits;
  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:16]};

  // DECODE AND RANGE CHECKS
  // A COMMIT is refused while an update waits or while its answer is still
  // acknowledged, because the shadow must hold still until the core has it.
  assign index  = apb_paddr[7:2];
  assign commit = apb_pwrite && (index == INDEX_CTRL) && apb_pwdata[1];

  assign refuse[ERROR_KEY_LEN] = apb_pwrite && (index == INDEX_KEY_LEN) && (apb_pwdata[15:0] == 16'd0);
  assign refuse[ERROR_SCALE]   = apb_pwrite && (index == INDEX_SCALE) && (apb_pwdata[14:7] == 8'hFF);
  assign refuse[ERROR_CAP]     = apb_pwrite && (index == INDEX_CAP)
                                 && (apb_pwdata[15] || (apb_pwdata[14:7] == 8'h00) || (apb_pwdata[14:7] >= 8'h85));
  // The response is formed from the state that the registers take at the
  // edge that registers it: in a cycle of the APB reset, from their reset
  // values (the ERROR register clears, so no flag is read and the COMMIT
  // sees no update waiting and no answer out).
  assign refuse[ERROR_COMMIT]  = commit && !apb_reset && (update_pending || config_ack);
  assign refuse[ERROR_ADDRESS] = (index > INDEX_ERROR);

  always_comb begin
    if (apb_reset) begin
      case (index)
        INDEX_KEY_LEN:    read_value = {16'd0, RESET_KEY_LEN};
        INDEX_SCALE:      read_value = {16'd0, RESET_SCALE};
        INDEX_CAP:        read_value = {16'd0, RESET_CAP};
        default:          read_value = 32'd0;
      endcase
    end else begin
      case (index)
        INDEX_CTRL:       read_value = {31'd0, enable};
        INDEX_STATUS:     read_value = {29'd0, core_busy, core_configured, update_pending || config_ack};
        INDEX_KEY_LEN:    read_value = {16'd0, key_len};
        INDEX_SCALE:      read_value = {16'd0, scale};
        INDEX_CAP:        read_value = {16'd0, cap};
        INDEX_PASS_COUNT: read_value = pass_count;
        INDEX_ERROR:      read_value = {27'd0, error};
        default:          read_value = 32'd0;
      endcase
    end
  end

  // RESPONSE
  // Read data and the refusal are registered in every selected cycle, also
  // in the reset's last cycle, so an access phase that ends in the first
  // cycle after a reset of any length sees reset values.
  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= |refuse;
      refused     <= refuse;
    end else if (apb_reset) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
      refused     <= 5'd0;
    end
  end

  assign complete    = apb_psel && apb_penable && apb_pready;
  assign write       = complete && apb_pwrite && !apb_pslverr;
  assign error_clear = (write && (index == INDEX_ERROR)) ? apb_pwdata[4:0] : 5'd0;

  // REGISTERS AND SHADOW
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      enable             <= 1'b0;
      key_len            <= RESET_KEY_LEN;
      scale              <= RESET_SCALE;
      cap                <= RESET_CAP;
      error              <= 5'd0;
      update_pending     <= 1'b0;
      shadow_last_column <= RESET_KEY_LEN - 1'b1;
      shadow_scale       <= RESET_SCALE;
      shadow_cap         <= RESET_CAP;
      shadow_enable      <= 1'b0;
      config_ack         <= 1'b0;
      config_fresh       <= 1'b0;
    end else begin
      if (write && (index == INDEX_CTRL)) begin
        enable <= apb_pwdata[0];
      end
      if (write && (index == INDEX_KEY_LEN)) begin
        key_len <= apb_pwdata[15:0];
      end
      if (write && (index == INDEX_SCALE)) begin
        scale <= apb_pwdata[15:0];
      end
      if (write && (index == INDEX_CAP)) begin
        cap <= apb_pwdata[15:0];
      end
      error <= (error & ~error_clear) | (complete ? refused : 5'd0);

      // The answer waits out a commit transfer, so the two never meet and
      // the refusal registered in the setup phase still holds at the end.
      if (write && commit) begin
        update_pending     <= 1'b1;
        shadow_last_column <= key_len - 1'b1;
        shadow_scale       <= scale;
        shadow_cap         <= cap;
        shadow_enable      <= apb_pwdata[0];
      end else if (request_sync && !config_ack && !(apb_psel && commit)) begin
        config_ack     <= 1'b1;
        config_fresh   <= update_pending;
        update_pending <= 1'b0;
      end else if (!request_sync && config_ack) begin
        config_ack <= 1'b0;
      end
    end
  end

  // STATUS
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      status_ack      <= 1'b0;
      core_configured <= 1'b0;
      core_busy       <= 1'b0;
      pass_count      <= 32'd0;
    end else if (status_request_sync && !status_ack) begin
      status_ack      <= 1'b1;
      core_configured <= status_configured;
      core_busy       <= status_busy;
      pass_count      <= status_pass_count;
    end else if (!status_request_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

endmodule
