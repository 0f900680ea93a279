include = ["signoff/palmas_smx_1250.limits.toml", "flow/palmas_smx/power_sources.toml", "signoff/palmas_smx.common.toml"]

# Release 1.2, the 1250 grade: the top at 800 ps on the grade's tile, built
# from the RTL with the define SMX_GRADE_1250 (make grade-1250), after the
# grade's own leakage recovery on its routed database.
design = "designs/palmas_smx_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/palmas_smx_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmas_smx_1250_shift.sdc"]

# The layout judged: the flow's variant and the tile views it used, leakage
# (after the recovery) by default, base (as routed) with -D variant=base
# -D views=tile-views.
[vars]
variant = "leakage"
views = "tile-views-leakage"

[files]
synth = "build/g1250/top-flow/synth/palmas_smx.v"
def = "build/g1250/top-flow/orfs/results/asap7/palmas_smx/$variant/6_final.def"
gds = "build/g1250/top-flow/orfs/results/asap7/palmas_smx/$variant/6_final.gds"

# The grade's tile: its views and its own sign-off run.
[[macro]]
name = "smx_tile"
lef = "build/g1250/top-flow/$views/smx_tile.lef"
gds = "build/g1250/top-flow/$views/smx_tile.gds"
lib = { slow = "build/g1250/top-flow/$views/smx_tile_ss.lib", typical = "build/g1250/top-flow/$views/smx_tile_tt.lib", fast = "build/g1250/top-flow/$views/smx_tile_ff.lib" }
report = "build/signoff/smx_tile_1250/report.json"

# Drop-in: the grade's top keeps release 1.1's ports, pins, pin order and
# outline, as its routed DEF rebuilt from this checkout has them.
[frozen]
start = "build/top-flow/orfs/results/asap7/palmas_smx/leakage/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1250 grade is a drop-in for release 1.1: the chip sees the same pins in the same places on the same die; only the pipeline, the Vt mix, the clock trees and the grid change"
