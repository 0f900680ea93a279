#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/crossing}
rtl=rtl
mode=normal
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift ;;
    --fault) mode=fault ;;
    --bound-fault) mode=bound ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) build="$1" ;;
  esac
  shift
done

mkdir -p "$build"
for file in smx_pkg.sv smx_sync.sv smx_reset_stretch.sv smx_apb_regs.sv smx_config_sync.sv smx_status_sync.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "CROSSING FAIL: $rtl/$file missing"
    exit 1
  fi
done

# FAULT
# The copy's status handshake clears with the core reset again, and the run
# must then fail.
if [ $mode = fault ]; then
  rm -rf "$build/rtl"
  cp -r "$rtl" "$build/rtl"
  sed -i -e 's/\.reset (handshake_reset)/.reset (reset)/' -e 's/if (handshake_reset)/if (reset)/' \
    "$build/rtl/smx_status_sync.sv"
  changed=$(diff "$rtl/smx_status_sync.sv" "$build/rtl/smx_status_sync.sv" | grep -c '^>')
  echo "fault: $changed lines of smx_status_sync.sv changed"
  if [ "$changed" -eq 0 ]; then
    echo "CROSSING FAULT NOT APPLIED"
    exit 1
  fi
  rtl="$build/rtl"
fi

# FILES
# RTL from before apb_active reached the status handshake is wired without it.
defines=""
if ! grep -q 'apb_active' "$rtl/smx_apb_regs.sv"; then
  defines="+define+CROSSING_OLD_PORTS"
  echo "RTL without apb_active: old port list"
fi
printf '%s\n' "$rtl/smx_pkg.sv" "$rtl/smx_sync.sv" "$rtl/smx_reset_stretch.sv" "$rtl/smx_apb_regs.sv" \
  "$rtl/smx_config_sync.sv" "$rtl/smx_status_sync.sv" tests/crossing/crossing_tb.sv > "$build/files.f"

# CLOCK CONFIGURATIONS
# The rated clocks, then ratio 5 and a less round clk period. The drifting
# pclk periods move the phase between the clocks by a few picoseconds per
# pclk cycle, because the handshakes otherwise lock it. One-edge APB resets
# are swept at the rated clk only.
configs=(
  "rated +clk_period=0.909 +pclk_period=10.000 +apb_reset_edges=1"
  "rated-drift +clk_period=0.909 +pclk_period=10.006 +apb_reset_edges=1"
  "ratio5 +clk_period=2.000 +pclk_period=10.000 +apb_reset_edges=2"
  "ratio5-drift +clk_period=2.000 +pclk_period=10.006 +apb_reset_edges=2"
  "clk1370-drift +clk_period=1.370 +pclk_period=9.994 +apb_reset_edges=2"
)

# RUN
# run NAME PLUSARGS... leaves the log in $build/NAME.log and passes only
# when it ends in CROSSING PASS with no error.
run() {
  local name=$1
  shift
  local log="$build/$name.log"
  local start seconds status last errors
  start=$(date +%s.%N)
  timeout 600 poppy sim -f "$build/files.f" $defines --top crossing_tb --timescale 1ns/1ps --seed 1 --threads 2 \
    --cache "$build/sim_cache" "$@" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  echo "== $name: $*"
  grep -E '^clocks|^sweep |ns: |^phase|^latency|ns simulated|CROSSING' "$log"
  printf 'simulator exit %d, %.1f s\n' "$status" "$seconds"
  last=$(grep -v '^\s*$' "$log" | grep -v -e '^- ' -e 'Verilog \$finish' | tail -1)
  errors=$(grep -c -i -e 'error' "$log")
  [ $status -eq 0 ] && [ "$last" = "CROSSING PASS" ] && [ "$errors" -eq 0 ]
}

start=$(date +%s.%N)
result=0
case $mode in
  normal)
    for config in "${configs[@]}"; do
      run $config || result=1
    done
    ;;

  # The faulty RTL must fail at the rated clock with status violations. The
  # other configurations are run and their outcome shown.
  fault)
    result=1
    for config in "${configs[@]}"; do
      name=${config%% *}
      run $config
      if grep -q 'CROSSING FAIL' "$build/$name.log" && ! grep -q 'watchdog' "$build/$name.log" \
          && grep -Eq '^sweep .*status [0-9]+ loads, [1-9]' "$build/$name.log"; then
        echo "$name: fault detected"
        [ "$name" = rated ] && result=0
      else
        echo "$name: fault missed"
      fi
    done
    ;;

  # Each latency bound in turn is lowered to 2 pclk cycles at the rated clock,
  # and only its own line must fail.
  bound)
    for bound in a:trail_bound b:commit_bound c:reset_clear_bound d:apb_reset_bound; do
      kind=${bound%%:*}
      run "bound-$kind" ${configs[0]#* } "+${bound#*:}=2"
      log="$build/bound-$kind.log"
      if grep -q 'CROSSING FAIL' "$log" && grep -q "^latency ($kind) .*FAIL, over the bound of 2" "$log" \
          && [ "$(grep -c '^latency (.*FAIL' "$log")" -eq 1 ]; then
        echo "bound ($kind): failure detected"
      else
        echo "bound ($kind): failure missed"
        result=1
      fi
    done
    ;;
esac

printf 'wall %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
exit $result
