# The tile's checks, settings and exceptions, shared by release 1.0's
# configuration (smx_tile.toml) and the leakage ECO's (smx_tile_leakage.toml).
# Port budgets of the tile, derived from the top's floorplan (see the
# floorplan note): inputs come from spine registers up to 330 um away,
# outputs go to the east stage registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["cfg_cap[15]"]
reason = "CAP is positive by the register file's range check, so its sign bit is never read"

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
