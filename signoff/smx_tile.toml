include = ["signoff/smx_tile.limits.toml", "signoff/smx_tile.common.toml"]

# The 1100 grade: its design file and its SDC of each mode.
design = "designs/smx_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/smx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smx_tile_shift.sdc"]

# Release 1.0: the routed tile.
[files]
synth = "build/tile/synth/smx_tile.v"
def = "build/tile/flow/results/asap7/smx_tile/base/6_final.def"
gds = "build/tile/flow/results/asap7/smx_tile/base/6_final.gds"
