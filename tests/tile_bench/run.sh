#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# VECTORS
python3 tests/tile_bench/make_vectors.py --check || exit 1

# RUNS (the same list as the extra bench in signoff/smx_tile_1250.toml)
tools/tile_bench.sh "+test=steady" "+test=stalled +seed=1" "+test=stalled +seed=2" "$@"
