include = ["signoff/palmas_smx_power.limits.toml", "flow/palmas_smx/power_sources.toml", "signoff/palmas_smx.common.toml"]

# Release 1.4, the low-power build of the 1100 grade: the top on release
# 1.1's placement and clock tree, synthesized as release 1.1 (make
# power-top), with the build's changes from the global route on
# (flow/palmas_smx_power/config.mk) and on the build's tile, after the
# leakage recovery of release 1.1 on its routed database.
design = "designs/palmas_smx_power.json"

[[mode]]
name = "func"
sdc = ["constraints/palmas_smx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmas_smx_shift.sdc"]

# The layout judged: the flow's variant and the tile views it used, leakage
# (after the recovery) by default, base (as routed) with -D variant=base
# -D views=tile-views.
[vars]
variant = "leakage"
views = "tile-views-leakage"

[files]
synth = "build/power/top-flow/synth/palmas_smx.v"
def = "build/power/top-flow/orfs/results/asap7/palmas_smx/$variant/6_final.def"
gds = "build/power/top-flow/orfs/results/asap7/palmas_smx/$variant/6_final.gds"

# The build's tile: its views and its own sign-off run.
[[macro]]
name = "smx_tile"
lef = "build/power/top-flow/$views/smx_tile.lef"
gds = "build/power/top-flow/$views/smx_tile.gds"
lib = { slow = "build/power/top-flow/$views/smx_tile_ss.lib", typical = "build/power/top-flow/$views/smx_tile_tt.lib", fast = "build/power/top-flow/$views/smx_tile_ff.lib" }
report = "build/signoff/smx_tile_power/report.json"

# Drop-in: the build's top keeps release 1.1's ports, pins, pin order and
# outline, as its routed DEF rebuilt from this checkout has them.
[frozen]
start = "build/top-flow/orfs/results/asap7/palmas_smx/leakage/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power build is a drop-in for release 1.1: the chip sees the same pins in the same places on the same die; the clock gates' buffers, the repair and the Vt mix change"

# TARGETS OF THE BUILD
# Against release 1.1's top (the sign-off's power check, runs/release_1_3.rst):
# total power at TT under the workload at least 10% below 120.07 mW; the
# spine's own cells (the block's figure less its sixteen tiles', each tile
# counted by its own run) at least 10% below 13.45 mW; the spine's own
# leakage not above 0.00532 mW.
[[goal]]
figure = "power_mw"
max = 108.06

[[goal]]
figure = "spine_power_mw"
value = "power_mw - macro_power_mw"
max = 12.10

[[goal]]
figure = "leakage_power_mw"
max = 0.00532
