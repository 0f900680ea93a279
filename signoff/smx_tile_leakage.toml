include = ["signoff/smx_tile_leakage.limits.toml", "signoff/smx_tile.common.toml"]

# The 1100 grade: its design file and its SDC of each mode.
design = "designs/smx_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/smx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smx_tile_shift.sdc"]

# Release 1.1: the tile after the leakage ECO, a threshold-voltage swap on
# release 1.0's routed database (flow/eco/vt_swap.tcl).
[files]
synth = "build/tile/synth/smx_tile.v"
def = "build/tile/flow/results/asap7/smx_tile/leakage/6_final.def"
gds = "build/tile/flow/results/asap7/smx_tile/leakage/6_final.gds"

# The swap changes cell flavours alone: no cell moves, no wire changes.
[frozen]
start = "build/tile/flow/results/asap7/smx_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a leakage ECO swaps LVT cells for their RVT twins of the same footprint on the routed release 1.0 tile; placement, the clock tree and every wire stay"

# TARGETS OF THE ECO
# Leakage at TT under the workload at least 40% below release 1.0's
# 0.014187 mW (the sign-off's power check on commit 0d08d06), and total
# power at TT not above release 1.0's 6.746 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.008512

[[goal]]
figure = "power_mw"
max = 6.7463

# Release 1.1's LEF is the chip's contract for pins and outline: the LEF
# rebuilt from this checkout (make release-lef) must equal the committed one.
[[rebuilt]]
committed = "release/1.1/smx_tile.lef"
built = "build/release-lef/smx_tile.lef"
