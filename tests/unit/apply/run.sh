#!/bin/sh
# ------------------------------------------------------------------
# run.sh - unit benches of apply and coef_store
# ------------------------------------------------------------------
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$repo/build/apply/unit}
mkdir -p "$build"

rtl="$repo/rtl/apply.sv $repo/rtl/apply_column.sv $repo/rtl/apply_mult.sv $repo/rtl/apply_output.sv \
     $repo/rtl/coef_store.sv $repo/rtl/sram_256x128.sv $repo/rtl/clock_gate.sv \
     $repo/tb/fakeram_256x128.sv $repo/tb/ICGx1_ASAP7_75t_R.sv"

for bench in tb_apply_mult tb_apply tb_coef_store; do
  verilator --binary --timing --assert --timescale 1ns/10ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module $bench --Mdir "$build/$bench" -o $bench \
    $rtl "$repo/tests/unit/apply/$bench.sv" > "$build/$bench.build.log" 2>&1
done

# Icarus has no concurrent assertions, so it only accepts the supported ones.
iverilog -g2012 -gsupported-assertions -o "$build/tb_apply_xcheck.vvp" $rtl \
  "$repo/tests/unit/apply/tb_apply_xcheck.sv" > "$build/tb_apply_xcheck.build.log" 2>&1

status=0
run() {
  name=$1
  shift
  if "$build/$@" > "$build/$name.log" 2>&1 && grep -q '^PASS' "$build/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $build/$name.log)"
    status=1
  fi
  grep -E '^(latency|transfers|saturated|swaps)' "$build/$name.log" | sed 's/^/      /'
}

run apply_mult       tb_apply_mult/tb_apply_mult
run apply_basic      tb_apply/tb_apply +seed=1 +frames=4
run apply_gaps       tb_apply/tb_apply +seed=2 +frames=4 +gaps=20
run apply_stalls     tb_apply/tb_apply +seed=3 +frames=4 +stalls=30
run apply_long       tb_apply/tb_apply +seed=4 +frames=4 +long_stalls=1
run apply_framing    tb_apply/tb_apply +seed=5 +frames=5 +framing=3000 +gaps=5 +stalls=5 +long_stalls=1
run apply_mixed      tb_apply/tb_apply +seed=6 +frames=4 +framing=5000 +gaps=10 +stalls=20 +long_stalls=1 +unaligned=37
run coef_store       tb_coef_store/tb_coef_store

if vvp -n "$build/tb_apply_xcheck.vvp" > "$build/apply_xcheck.log" 2>&1 && grep -q '^PASS' "$build/apply_xcheck.log"; then
  echo "pass  apply_xcheck"
else
  echo "FAIL  apply_xcheck (see $build/apply_xcheck.log)"
  status=1
fi
exit $status
