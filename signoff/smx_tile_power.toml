include = ["signoff/smx_tile_power.limits.toml", "signoff/smx_tile.common.toml"]

# Release 1.4, the low-power build of the 1100 grade: the tile made again
# from the 1100 grade's RTL and constraints (make power-tile) with the
# build's clock tree, placement and repair (flow/smx_tile_power/config.mk),
# after the leakage recovery of release 1.1 on its routed database.
design = "designs/smx_tile_power.json"

[[mode]]
name = "func"
sdc = ["constraints/smx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smx_tile_shift.sdc"]

# The layout judged: the flow's variant, leakage (after the recovery) by
# default, base (as routed) with -D variant=base.
[vars]
variant = "leakage"

[files]
synth = "build/power/tile/synth/smx_tile.v"
def = "build/power/tile/flow/results/asap7/smx_tile/$variant/6_final.def"
gds = "build/power/tile/flow/results/asap7/smx_tile/$variant/6_final.gds"

# Drop-in: the build's tile keeps release 1.1's outline, ports and pins.
[frozen]
start = "build/tile/flow/results/asap7/smx_tile/leakage/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power build is a drop-in for release 1.1: the tile keeps its outline and every pin in place; the placement, clock tree, repair and Vt mix change"

# TARGETS OF THE BUILD
# Total power at TT under the workload replay at least 10% below release
# 1.1's 6.664 mW, and leakage not above release 1.1's 0.008363 mW (the
# sign-off's power check on release 1.1's tile, runs/release_1_3.rst).
[[goal]]
figure = "power_mw"
max = 5.997

[[goal]]
figure = "leakage_power_mw"
max = 0.008363
