#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane}
here=$root/tests/lane
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-4}
mkdir -p "$build/vectors"

# DEFINES="SMX_POWER" builds the same RTL with its power enables, which
# must pass every run unchanged.
defines=""
for define in ${DEFINES:-}; do
  defines="$defines +define+$define"
done
echo "rtl: $rtl_dir, defines: ${DEFINES:-none}"

rtl="smx_pkg smx_arith_pkg smx_lane_pkg smx_shift_round smx_clock_gate smx_scale_convert smx_reciprocal
     smx_tanh smx_cap_round smx_block_store smx_exp_fp8 smx_rescale smx_fp32_pack smx_row_sum smx_lane
     smx_tile_control smx_tile"
files=""
for unit in $rtl; do
  [ -f "$rtl_dir/$unit.sv" ] || { echo "no $rtl_dir/$unit.sv"; exit 1; }
  files="$files $rtl_dir/$unit.sv"
done

passed=0
failed=0

tally() {
  local line
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$1" | tail -1)
  if [ -z "$line" ]; then
    echo "$2: no result"
    failed=$((failed + 1))
    return
  fi
  echo "$2: $line"
  # A run that checked nothing is a failure, not a pass.
  if [ "$(echo "$line" | cut -d' ' -f1)" -eq 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    echo "$2: nothing was checked"
    failed=$((failed + 1))
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# LINT
if verilator --lint-only -Wall $defines "$here/lint.vlt" $files "$here/icg_model.sv" --top-module smx_tile > "$build/lint.log" 2>&1; then
  echo "lint: clean"
else
  echo "lint: warnings, see $build/lint.log"
  failed=$((failed + 1))
fi

# VECTORS
# The tile's streams carry one score a lane, as many lanes as the RTL has.
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' "$rtl_dir/smx_pkg.sv")
[ -n "$lanes" ] || { echo "cannot read LANES from $rtl_dir/smx_pkg.sv"; exit 1; }
python3 "$root/model/lane_vectors.py" --kind lane --count 3000 --out "$build/vectors/lane.txt" > /dev/null
python3 "$root/model/lane_vectors.py" --kind exp --count 3000 --out "$build/vectors/exp.txt" > /dev/null
python3 "$root/model/lane_vectors.py" --kind rescale --count 3000 --out "$build/vectors/rescale.txt" > /dev/null
python3 "$here/make_vectors.py" --kind sum --count 400 --out "$build/vectors/sum.txt" > /dev/null
python3 "$here/make_vectors.py" --kind sweep --out "$build/vectors/sweep" > /dev/null
python3 "$here/make_vectors.py" --kind tile --lanes "$lanes" --out "$build/vectors/basic" > /dev/null
python3 "$here/make_vectors.py" --kind tile --lanes "$lanes" --seed 7 --change-config \
  --key-lens 1,1,1,1,16,1,17,1,40,2,16,16,3,1,33,48,1,200,15,1,1,16 --out "$build/vectors/short" > /dev/null
python3 "$here/make_vectors.py" --kind tile --lanes "$lanes" --seed 21 --change-config \
  --key-lens 16,16,16,32,16,16,48,16,16,16,16,16 --out "$build/vectors/config" > /dev/null
python3 "$here/make_vectors.py" --kind tile --lanes "$lanes" --seed 3 \
  --key-lens 33,1,64,130,17,2,16,100,40,1,15,32,31,17,1,64,33,16,2,130 --out "$build/vectors/mixed" > /dev/null

# FAULT=leak counts one masked beat as unmasked in the expected masked
# streams, so every masked run must fail.
leak=""
case ${FAULT:-} in
  "") ;;
  leak) leak="--leak 100" ;;
  *) echo "unknown FAULT=$FAULT"; exit 1 ;;
esac
for kind in masked masked_stall masked_tail; do
  python3 "$here/make_vectors.py" --kind $kind --lanes "$lanes" $leak --out "$build/vectors/$kind" > "$build/vectors/$kind.log" \
    || { echo "$kind vectors failed"; exit 1; }
done

# BUILD
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -j "$jobs" $defines -Mdir "$build/units" --top-module tb_lane_units \
  $files "$here/tb_lane_units.sv" > "$build/units.log" 2>&1 || { echo "unit bench build failed"; exit 1; }
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -j "$jobs" $defines -Mdir "$build/tile" --top-module tb_tile \
  $files "$here/icg_model.sv" "$here/tb_tile.sv" > "$build/tile.log" 2>&1 || { echo "tile bench build failed"; exit 1; }

# LANE UNITS
"$build/units/Vtb_lane_units" +lane="$build/vectors/lane.txt" +exp="$build/vectors/exp.txt" \
  +rescale="$build/vectors/rescale.txt" +sum="$build/vectors/sum.txt" > "$build/units_run.log" 2>&1
tally "$build/units_run.log" "lane units"
"$build/units/Vtb_lane_units" +lane="$build/vectors/sweep_lane.txt" +exp="$build/vectors/sweep_exp.txt" \
  +rescale="$build/vectors/sweep_rescale.txt" > "$build/sweep_run.log" 2>&1
tally "$build/sweep_run.log" "lane sweeps"

# TILE
run_tile() {
  local name=$1
  shift
  "$build/tile/Vtb_tile" "$@" > "$build/tile_$name.log" 2>&1
  tally "$build/tile_$name.log" "tile $name"
  grep FIGURE "$build/tile_$name.log"
}

run_tile basic +stream="$build/vectors/basic"
run_tile short +stream="$build/vectors/short" +gap=20 +stall=15 +seed=4
run_tile config +stream="$build/vectors/config"
run_tile mixed +stream="$build/vectors/mixed" +gap=50 +stall=30 +seed=9
run_tile reset +stream="$build/vectors/mixed" +gap=5 +stall=5 +seed=2 +reset_after=100

# MASKED COLUMNS
run_tile masked +replay="$build/vectors/masked_replay.txt"
run_tile masked_stall +replay="$build/vectors/masked_stall_replay.txt"
run_tile masked_tail +replay="$build/vectors/masked_tail_replay.txt"
run_tile masked_random +stream="$build/vectors/masked" +gap=30 +stall=25 +seed=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
