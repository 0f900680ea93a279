#!/usr/bin/env bash
set -euo pipefail
trap 'echo "beat activity: a step failed"; exit 1' ERR
cd "$(dirname "$0")/.."
if [ $# -ne 1 ]; then
  echo "usage: tools/beat_activity.sh OUT" >&2
  exit 2
fi
mkdir -p "$1"
out=$(realpath "$1")
rm -f "$out/workload.vcd" "$out/workload.log"

# DUMP
# The bench stays as it is: a bound module opens the dump. The block store's
# halves are arrays, so poppy dumps them only with +vcd_arrays.
cat > "$out/dump.sv" <<DUMP
module beat_dump;
  initial begin
    \$dumpfile("$out/workload.vcd");
    \$dumpvars(0, smx_tile_tb.dut);
  end
endmodule
bind smx_tile_tb beat_dump u_beat_dump ();
DUMP

# WORKLOAD RUN
design=designs/smx_tile.json
read_design() {
  python3 -c "import json; d = json.load(open('$design')); print($1)"
}
rtl=$(read_design "' '.join(d['files'])")
bench=$(read_design "' '.join(d['bench']['files'])")
# BEAT_RTL_REV takes the RTL and the bench from a commit, so that a run
# measures a release while the work tree moves on.
if [ -n "${BEAT_RTL_REV:-}" ]; then
  rm -rf "$out/source"
  for file in $rtl $bench; do
    mkdir -p "$out/source/$(dirname "$file")"
    git show "$BEAT_RTL_REV:$file" > "$out/source/$file"
  done
  rtl=$(printf "$out/source/%s " $rtl)
  bench=$(printf "$out/source/%s " $bench)
  git rev-parse "$BEAT_RTL_REV" > "$out/source/revision"
fi
period=$(read_design "d['clocks'][0]['period_ns']")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
printf '%s\n' $rtl $bench "$out/dump.sv" "-v $cells" > "$out/files.f"
if ! poppy sim -f "$out/files.f" --top smx_tile_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
    --cache "$out/cache" +vcd_arrays +test=workload +period_ns="$period" > "$out/workload.log" 2>&1 \
    || ! grep -q '^BENCH PASS' "$out/workload.log" || [ ! -s "$out/workload.vcd" ]; then
  tail -20 "$out/workload.log"
  echo "beat activity: the workload run failed"
  exit 1
fi
echo "beat activity: $out/workload.vcd ($(du -h "$out/workload.vcd" | cut -f1)), $(grep -m1 '^tile workload' "$out/workload.log")"
