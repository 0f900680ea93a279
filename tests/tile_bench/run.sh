#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# VECTORS
python3 tests/tile_bench/make_vectors.py --check || exit 1
python3 tests/tile_bench/make_workload.py || exit 1

# RUNS OF BOTH GRADES
status=0
for grade in 1100 1250; do
  tools/tile_bench.sh "$grade" "$@" || status=1
done
exit $status
