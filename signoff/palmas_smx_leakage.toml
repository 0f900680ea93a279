include = ["signoff/palmas_smx_leakage.limits.toml", "flow/palmas_smx/power_sources.toml", "signoff/palmas_smx.common.toml"]

# The 1100 grade: its design file and its SDC of each mode.
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/palmas_smx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmas_smx_shift.sdc"]

# Release 1.1: the top after the leakage ECO, a threshold-voltage swap on
# release 1.0's routed database, timed on the swapped tile's views
# (flow/eco/vt_swap.tcl).
[files]
synth = "build/top-flow/synth/palmas_smx.v"
def = "build/top-flow/orfs/results/asap7/palmas_smx/leakage/6_final.def"
gds = "build/top-flow/orfs/results/asap7/palmas_smx/leakage/6_final.gds"

# The swapped tile: its views and its own sign-off run.
[[macro]]
name = "smx_tile"
lef = "build/top-flow/tile-views-leakage/smx_tile.lef"
gds = "build/top-flow/tile-views-leakage/smx_tile.gds"
lib = { slow = "build/top-flow/tile-views-leakage/smx_tile_ss.lib", typical = "build/top-flow/tile-views-leakage/smx_tile_tt.lib", fast = "build/top-flow/tile-views-leakage/smx_tile_ff.lib" }
report = "build/signoff/smx_tile_leakage/report.json"

# The swap changes cell flavours alone: no cell moves, no wire changes.
[frozen]
start = "build/top-flow/orfs/results/asap7/palmas_smx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a leakage ECO swaps LVT cells for their RVT twins of the same footprint on the routed release 1.0 top; placement, the clock tree and every wire stay"

# TARGETS OF THE ECO
# The power check counts the spine's own cells under leakage_power_mw and
# each tile copy by its own run under macro_power_mw. Leakage of the spine's
# cells at TT at least 40% below release 1.0's 0.010684 mW, and the block's
# total power at TT not above release 1.0's 121.44 mW (the sign-off's power
# check on commit 0d08d06). The block's leakage, tiles included, is judged
# by the project's own leakage check (make leakage-ratio).
[[goal]]
figure = "leakage_power_mw"
max = 0.006410

[[goal]]
figure = "power_mw"
max = 121.4405

# Release 1.1's LEF is the chip's contract for pins and outline: the LEF
# rebuilt from this checkout (make release-lef) must equal the committed one.
[[rebuilt]]
committed = "release/1.1/palmas_smx.lef"
built = "build/release-lef/palmas_smx.lef"
