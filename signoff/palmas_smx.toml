include = ["signoff/palmas_smx.limits.toml", "flow/palmas_smx/power_sources.toml", "signoff/palmas_smx.common.toml"]

# The 1100 grade: its design file and its SDC of each mode.
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/palmas_smx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmas_smx_shift.sdc"]

# Release 1.0: the routed top on the routed tile's views.
[files]
synth = "build/top-flow/synth/palmas_smx.v"
def = "build/top-flow/orfs/results/asap7/palmas_smx/base/6_final.def"
gds = "build/top-flow/orfs/results/asap7/palmas_smx/base/6_final.gds"

[[macro]]
name = "smx_tile"
lef = "build/top-flow/tile-views/smx_tile.lef"
gds = "build/top-flow/tile-views/smx_tile.gds"
lib = { slow = "build/top-flow/tile-views/smx_tile_ss.lib", typical = "build/top-flow/tile-views/smx_tile_tt.lib", fast = "build/top-flow/tile-views/smx_tile_ff.lib" }

