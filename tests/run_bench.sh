#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh - build the testbench and run every bench run
# ------------------------------------------------------------------
set -u

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}/tb
PERIOD_NS=1.16257

# Runs as design.json lists them for the sign-off bench
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Build
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$BUILD"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -y rtl --top-module albion_ota_tb -Mdir "$BUILD/obj" -o albion_ota_tb \
  tb/ICGx1_ASAP7_75t_R.sv tb/fakeram_256x128.sv $RTL tb/albion_ota_tb.sv > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$BUILD/build.log"
  echo "bench build: FAIL (see $BUILD/build.log)"
  exit 1
fi

# Runs
failed=0
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$(echo "$name" | tr '=,' '-_').log"
  start=$(date +%s%N)
  timeout 120 "$BUILD/obj/albion_ota_tb" $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
  code=$?
  seconds=$(( ($(date +%s%N) - start) / 1000000 ))
  # Verilator closes with its own report lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-45s %s %6d ms %s\n" "$name" "$verdict" "$seconds" "$figures"
done

echo "$(( ${#RUNS[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
