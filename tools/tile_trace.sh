#!/usr/bin/env bash
# Records tile 7's pins in the top-level testbench's workload run on the
# RTL in Poppy, at each grade, and writes the tile bench's workload replay
# with tests/tile_bench/make_workload.py. The design runs in two states
# from zero, as the sign-off tool's Verilator build does, so that the
# cycles before reset match its run.
#
#   tools/tile_trace.sh [1100|1250 ...]
set -u
cd "$(dirname "$0")/.."

out=build/tile_trace
mkdir -p "$out"
grades=("$@")
[ ${#grades[@]} -eq 0 ] && grades=(1100 1250)
rtl="rtl/smx_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/smx_pkg\.sv$') $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
# the clock gate wrapper instantiates the kit's ICG cell
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
printf '%s\n' $rtl tb/palmas_smx_tb.sv tests/tile_bench/tile_pin_recorder.sv "-v $cells" > "$out/files.f"

for grade in "${grades[@]}"; do
  case "$grade" in
    1100) options=(); period=0.909 ;;
    1250) options=(-D SMX_GRADE_1250); period=0.8 ;;
    *) echo "unknown grade $grade" >&2; exit 2 ;;
  esac
  rm -f "$out/tile7_$grade.txt"
  poppy sim -f "$out/files.f" --top palmas_smx_tb --seed 1 --threads 4 --cache "$out/poppy_cache_$grade" "${options[@]}" \
    --two-state=0 --two-state-module palmas_smx \
    +test=workload +record_file="$out/tile7_$grade.txt" +period_ns=$period > "$out/sim_$grade.log" 2>&1
  if [ $? -ne 0 ] || [ "$(grep -v '^\s*$' "$out/sim_$grade.log" | tail -1)" != "BENCH PASS" ]; then
    echo "grade $grade: the top-level testbench's workload run failed ($out/sim_$grade.log)"
    exit 1
  fi
  python3 tests/tile_bench/make_workload.py --grade "$grade" --recording "$out/tile7_$grade.txt" || exit 1
done
