#!/usr/bin/env bash
# Power under the workload, for judging a layout at any stage.
#
#   tools/power_judge.sh tile NETLIST SPEF OUT
#     the tile bench's workload run in poppy on the tile's netlist, the
#     tile's own nets dumped;
#   tools/power_judge.sh block TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF OUT
#     the top bench's workload run on both netlists, the top's and every
#     tile's own nets dumped, read over the whole run and the busy window.
#
# The benches are not changed: a bound module opens the dump. Then
# scripts/power_instances.tcl at TT with the given parasitics, and
# scripts/power_breakdown.py on its tables. The netlists and parasitics
# come from scripts/export_placed.tcl for a placed, clocked or globally
# routed database, or are a routed result's own. Every step must pass, or
# the script exits 1.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case "$level:$#" in
  tile:4) netlist=$(realpath "$2"); spef=$(realpath "$3"); out=$4 ;;
  block:6) netlist=$(realpath "$2"); spef=$(realpath "$3"); top_netlist=$(realpath "$4"); top_spef=$(realpath "$5"); out=$6 ;;
  *) echo "usage: tools/power_judge.sh tile NETLIST SPEF OUT | block TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF OUT" >&2
     exit 2 ;;
esac
mkdir -p "$out"
out=$(realpath "$out")
flow=${FLOW_HOME:-/opt/orfs/flow}
threads=${POWER_JUDGE_THREADS:-4}

# The kit's cell models are RVT only; the LVT and SLVT models are copies
# under the other names, without the primitives that the RVT file holds.
cat "$flow"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v > "$out/cells_R.v"
for flavor in L SL; do
  sed "/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$out/cells_R.v" > "$out/cells_$flavor.v"
done
if [ "$level" = tile ]; then
  bench=tests/tile_bench/smx_tile_tb.sv; top=smx_tile_tb; netlists="$netlist"
  design=designs/smx_tile.json; sdc=constraints/smx_tile_func.sdc
  scopes="smx_tile_tb.dut"
else
  bench=tb/palmas_smx_tb.sv; top=palmas_smx_tb; netlists="$netlist $top_netlist"
  design=design.json; sdc=constraints/palmas_smx_func.sdc
  scopes="palmas_smx_tb.dut $(for tile in $(seq 0 15); do printf 'palmas_smx_tb.dut.\\g_tile[%d].u_tile  ' "$tile"; done)"
fi
{
  echo 'module power_dump;'
  echo '  initial begin'
  echo "    \$dumpfile(\"$out/workload.vcd\");"
  set -f; for scope in $scopes; do echo "    \$dumpvars(1, $scope );"; done; set +f
  echo '  end'
  echo 'endmodule'
  echo "bind $top power_dump u_power_dump ();"
} > "$out/dump.sv"
printf '%s\n' rtl/smx_pkg.sv rtl/smx_arith_pkg.sv rtl/smx_lane_pkg.sv $netlists \
  "$bench" "$out/dump.sv" "-v $out/cells_R.v" "-v $out/cells_L.v" "-v $out/cells_SL.v" \
  > "$out/files.f"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
if ! poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --seed 1 --threads "$threads" \
    --build-threads "$threads" --cache "$out/cache" -nospecify +test=workload +period_ns="$period" \
    > "$out/workload.log" 2>&1 || ! grep -q '^BENCH PASS' "$out/workload.log"; then
  tail -20 "$out/workload.log"
  echo "power judge: the workload run failed on $netlists"
  exit 1
fi

libs=""
for vt in LVT RVT SLVT; do
  for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    libs="$libs $flow/platforms/asap7/lib/NLDM/asap7sc7p5t_$lib"
  done
done
if [ "$level" = tile ]; then
  windows=workload
  design_env=(LEVEL=tile TILE_NETLIST="$netlist" TILE_SPEF="$spef")
  top_option=()
else
  windows="workload full"
  design_env=(LEVEL=block TILE_NETLIST="$netlist" TILE_SPEF="$spef" TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef")
  top_option=(--top-netlist "$top_netlist")
fi
# The windows are read side by side.
pids=()
for window in $windows; do
  env "${design_env[@]}" LIBERTY="$libs" SDC="$PWD/$sdc" VCD="$out/workload.vcd" BENCH_LOG="$out/workload.log" \
    WINDOW=$window OUT="$out/$window.tsv" /usr/local/bin/laypnr -exit -no_init -threads "$threads" \
    scripts/power_instances.tcl > "$out/power_$window.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for window in $windows; do
  if ! grep '^Power instances: PASS' "$out/power_$window.log"; then
    grep -E '^(FAIL|Power instances)' "$out/power_$window.log" || tail -5 "$out/power_$window.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "power judge: the power of a window could not be read"
  exit 1
fi
python3 scripts/power_breakdown.py --tables "$out" --tile-netlist "$netlist" "${top_option[@]}" \
  --windows "${windows// /,}" --json "$out/breakdown.json" | tee "$out/breakdown.txt"

# LEAKAGE AND SLVT CELLS
# Beside the total, since the leakage recovery can't take an SLVT cell
# back: leakage of the first window's rows by level, and SLVT cells in each
# netlist.
first=${windows%% *}
awk -F'\t' '!/^#/ && $1 != "level" { if (NF != 8) { bad = 1; exit } leak[$1] += $6; rows[$1]++ }
  END { if (bad || length(rows) == 0) { print "FAIL  unreadable rows in " FILENAME; exit 1 }
        for (level in rows) printf "judge: %s leakage %.6f mW over %d cells\n", level, leak[level] * 1e3, rows[level] }' \
  "$out/$first.tsv" | tee "$out/leakage.txt"
for file in $netlists; do
  printf 'judge: %s SLVT cells %d\n' "$(basename "$file")" "$(grep -cE '^\s*\S+_ASAP7_75t_SL\s' "$file" || true)"
done | tee -a "$out/leakage.txt"
rm -f "$out/workload.vcd"
