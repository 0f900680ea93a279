#!/usr/bin/env bash
# A dump of a level's ports under its bench's workload run, on the RTL in
# poppy, for the layout's power pricing (set_power_test -input_vcd): the
# tile bench's for the tile, the top bench's for the top. The bench is not
# changed: a bound module opens the dump.
#
#   tools/port_vcd.sh tile|top OUT.vcd
set -euo pipefail
cd "$(dirname "$0")/.."
case "${1:-}:$#" in
  tile:2) design=designs/smx_tile.json; top=smx_tile_tb ;;
  top:2) design=design.json; top=palmas_smx_tb ;;
  *) echo "usage: tools/port_vcd.sh tile|top OUT.vcd" >&2; exit 2 ;;
esac
out=$(realpath -m "$2")
work=$out.work
mkdir -p "$work"
flow=${FLOW_HOME:-/opt/orfs/flow}
cat > "$work/dump.sv" <<DUMP
module port_dump;
  initial begin
    \$dumpfile("$out");
    \$dumpvars(1, $top.dut);
  end
endmodule
bind $top port_dump u_port_dump ();
DUMP
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
printf '%s\n' $rtl $bench "$work/dump.sv" \
  "-v $flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/files.f"
if ! poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 --cache "$work/cache" \
    +test=workload +period_ns="$period" > "$work/workload.log" 2>&1 || ! grep -q '^BENCH PASS' "$work/workload.log"; then
  tail -20 "$work/workload.log"
  rm -f "$out"
  echo "port dump: the workload run failed"
  exit 1
fi
echo "port dump: $out ($(du -h "$out" | cut -f1))"
