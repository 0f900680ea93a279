include = ["signoff/smx_tile.limits.toml", "signoff/smx_tile.common.toml"]

# Release 1.0: the routed tile.
[files]
synth = "build/tile/synth/smx_tile.v"
def = "build/tile/flow/results/asap7/smx_tile/base/6_final.def"
gds = "build/tile/flow/results/asap7/smx_tile/base/6_final.gds"
