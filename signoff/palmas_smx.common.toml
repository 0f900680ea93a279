# The top's checks, settings and exceptions, shared by release 1.0's
# configuration (palmas_smx.toml) and the leakage ECO's
# (palmas_smx_leakage.toml). Each names its own tile views under [[macro]].
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and each top chain's output port is rewired to the end of the spine's part of the chain"

# Budgets for the ports that the specification leaves open: scan ports in
# both modes, the stream and APB ports in shift mode, and drivers and loads
# for clocks, resets and scan_en.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "score_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "prob_ready"
modes = ["shift"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "prob_*"
modes = ["shift"]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Branches that no input reaches
[[coverage.exclude]]
module = "smx_block_store"
text = ["s13_block_max <= s12_mask ? MOST_NEGATIVE : s12_capped"]
reason = "Only the last block holds masked columns and KEY_LEN is at least 1, so column 0 of a block is never masked."

[[coverage.exclude]]
module = "smx_cap_round"
text = ["cap_exponent < 8'(CAP_SHIFT_BASE) ?"]
reason = "The register file refuses every CAP of 64 or more, so the CAP exponent stays far below CAP_SHIFT_BASE."

[[coverage.exclude]]
module = "smx_cap_round"
text = ["rounded > CAP_PRODUCT_WIDTH'(CAPPED_LIMIT) ?"]
reason = "With CAP at most 63.75 and q at most 1.0 the rounded product is at most 32640, below CAPPED_LIMIT."

[[coverage.exclude]]
module = "smx_fp32_pack"
text = ["sum_fp32 <= pack_zero ?"]
reason = "The row sum is at least 1.0, because the column at the running maximum gives p = 1.0 and later factors are exactly 1.0."

[[coverage.exclude]]
module = "smx_row_sum"
text = ["rescale_exponent < 8'd134 ?"]
reason = "A rescale factor is at most 1.0, so its BF16 exponent is at most 127."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the two low bits of the byte address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15, and unlisted bits ignore writes"

# CROSSINGS
# Configuration goes from pclk to clk and status from clk to pclk, each by
# a four-phase handshake whose levels pass two-flop synchronizers and whose
# data holds still until the synchronized level is seen.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.update_pending", "u_apb_regs.config_ack", "u_apb_regs.status_ack", "u_config_sync.config_request", "u_status_sync.status_request", "u_apb_regs.u_presetn_sync.q"]
gated_by = ["u_reset_stretch.stretch_hold", "u_status_sync.u_apb_active_sync.q"]
reason = "handshake levels, each into a two-flop synchronizer of the other clock; the core's configuration synchronizers clear with the stretched core reset, and the status acknowledge's with the APB reset, which reaches the core side as a level through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_scale", "u_apb_regs.shadow_last_column", "u_apb_regs.shadow_enable", "u_apb_regs.shadow_cap", "u_apb_regs.config_fresh"]
reason = "the shadow holds still from COMMIT until the acknowledge, and the core loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.status_pass_count", "u_status_sync.status_configured", "u_status_sync.status_busy"]
reason = "the core holds the status word from its request until the acknowledge, also across a core reset, and the APB side loads it on the synchronized request; only the APB reset, in which the APB side loads nothing, clears it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
reason = "the asynchronous core reset enters through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_presetn_sync.first_stage"]
reason = "the asynchronous APB reset enters through its own synchronizer"
