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

# Branches that no input at the tile's pins reaches
[[coverage.exclude]]
module = "smx_row_sum"
text = ["rescale_exponent < 8'd134 ?"]
reason = "A rescale factor is 0 or a BF16 number of at most 1.0 for any input, because the running maximum never falls, so its exponent is at most 127."
