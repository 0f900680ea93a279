#!/usr/bin/env bash
# Runs tests/tile_bench/tb_tile_pins.sv on the tile's RTL in Poppy, one run
# for each argument (the run's plusargs), and prints a line per run.
#
#   tools/tile_bench.sh "+test=steady" "+test=stalled +seed=1" ...
set -u
cd "$(dirname "$0")/.."

period=0.8
out=build/tile_bench
mkdir -p "$out/logs"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/smx_tile_1250.json'))['files']))")
# the clock gate wrapper instantiates the kit's ICG cell
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
printf '%s\n' $rtl tests/tile_bench/tb_tile_pins.sv "-v $cells" > "$out/files.f"

passed=0
failed=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$(echo "$name" | tr '=,/' '___').log"
  start=$(date +%s.%N)
  poppy sim -f "$out/files.f" --top tb_tile_pins --timescale 1ns/1ps -D SMX_GRADE_1250 --threads 4 \
    --cache "$out/poppy_cache" $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^poppy: ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'rror' "$log"; then
    passed=$((passed + 1))
    printf '%-24s PASS %5.1f s  %s\n' "$name" "$seconds" "$(grep -h '^tile pins' "$log")"
  else
    failed=$((failed + 1))
    printf '%-24s FAIL %5.1f s\n' "$name" "$seconds"
    grep -m 5 -e 'BENCH FAIL' -e 'rror' "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
