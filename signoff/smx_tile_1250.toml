include = ["signoff/smx_tile_1250.limits.toml", "signoff/smx_tile.common.toml"]

# Release 1.2, the 1250 grade: the tile at 800 ps, built from the RTL with
# the define SMX_GRADE_1250 (make grade-1250), after the grade's own leakage
# recovery on its routed database.
design = "designs/smx_tile_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/smx_tile_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smx_tile_shift.sdc"]

# The layout judged: the flow's variant, leakage (after the recovery) by
# default, base (as routed) with -D variant=base.
[vars]
variant = "leakage"

[files]
synth = "build/g1250/tile/synth/smx_tile.v"
def = "build/g1250/tile/flow/results/asap7/smx_tile/$variant/6_final.def"
gds = "build/g1250/tile/flow/results/asap7/smx_tile/$variant/6_final.gds"

# Drop-in: the grade's tile keeps release 1.1's outline, ports and pins.
[frozen]
start = "build/tile/flow/results/asap7/smx_tile/leakage/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1250 grade is a drop-in for release 1.1: the tile keeps its outline and every pin in place; only the pipeline, the Vt mix, the clock tree and the grid change"
