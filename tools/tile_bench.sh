#!/usr/bin/env bash
# Runs the tile's testbench on the RTL of one grade in Poppy, or in Verilator
# with --verilator, a line per run; logs go to TILE_BENCH_OUT (build/tile_bench).
#
#   tools/tile_bench.sh [--verilator] [1100|1250] ["+test=NAME" ...]
set -u
cd "$(dirname "$0")/.."

simulator=poppy
grade=1100
runs=()
for argument in "$@"; do
  case "$argument" in
    --verilator) simulator=verilator ;;
    1100|1250) grade=$argument ;;
    +*) runs+=("$argument") ;;
    *) echo "unknown argument $argument" >&2; exit 2 ;;
  esac
done

case "$grade" in
  1100) design=designs/smx_tile.json; defines=() ;;
  1250) design=designs/smx_tile_1250.json; defines=(+define+SMX_GRADE_1250) ;;
esac
read_design() {
  python3 -c "import json, sys; d = json.load(open('$design')); print($1)"
}
period=$(read_design "d['clocks'][0]['period_ns']")
rtl=$(read_design "' '.join(d['files'])")
bench=$(read_design "' '.join(d['bench']['files'])")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")
fi

out=${TILE_BENCH_OUT:-build/tile_bench}/$grade
mkdir -p "$out/logs"
# the clock gate wrapper instantiates the kit's ICG cell
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
printf '%s\n' $rtl $bench "-v $cells" > "$out/files.f"

if [ "$simulator" = verilator ]; then
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
      --top-module smx_tile_tb -Mdir "$out/obj_dir" -o smx_tile_tb $rtl $bench -v "$cells" \
      > "$out/logs/verilator_build.log" 2>&1; then
    tail -30 "$out/logs/verilator_build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$(echo "$name" | tr '=,/' '___').$simulator.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$out/obj_dir/smx_tile_tb" $run +period_ns=$period > "$log" 2>&1
  else
    poppy sim -f "$out/files.f" --top smx_tile_tb --timescale 1ns/1ps "${defines[@]}" --threads 4 \
      --cache "$out/poppy_cache" $run +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^poppy: ' -e '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'rror' "$log"; then
    passed=$((passed + 1))
    printf '%-22s PASS %5.1f s  %s\n' "$name" "$seconds" "$(grep -h '^tile ' "$log")"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL %5.1f s\n' "$name" "$seconds"
    grep -m 5 -e 'BENCH FAIL' -e 'rror' "$log" | sed 's/^/    /'
  fi
done
echo "grade $grade, $simulator: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
