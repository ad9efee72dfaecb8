#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh - four-state control output check under Icarus
# ------------------------------------------------------------------
set -u

cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}/xcheck
BENCH=${1:-tests/xcheck/albion_ota_xcheck.sv}
mkdir -p "$BUILD"

RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gsupported-assertions -o "$BUILD/xcheck.vvp" -s albion_ota_xcheck -y rtl -Y .sv \
  tb/ICGx1_ASAP7_75t_R.sv tb/fakeram_256x128.sv $RTL "$BENCH" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$BUILD/build.log"
  echo "xcheck: FAIL (build)"
  exit 1
fi

timeout 600 vvp -n "$BUILD/xcheck.vvp" > "$BUILD/xcheck.log" 2>&1
grep '^XCHECK' "$BUILD/xcheck.log"
if [ "$(grep '^XCHECK' "$BUILD/xcheck.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
