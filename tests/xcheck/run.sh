#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh - four-state control output check under Icarus
# ------------------------------------------------------------------
set -u

NETLIST=
if [ "${1:-}" = "--netlist" ]; then
  if [ -z "${2:-}" ]; then
    echo "xcheck: FAIL (no netlist given)"
    exit 1
  fi
  NETLIST=$(realpath -m "$2")
  shift 2
fi

cd "$(dirname "$0")/../.."
BENCH=${1:-tests/xcheck/albion_ota_xcheck.sv}

# ------------------------------------------------------------------
# Gate-level netlist
# ------------------------------------------------------------------

if [ -n "$NETLIST" ]; then
  BUILD=${BUILD:-build}/xcheck_netlist
  LIMIT=${XCHECK_TIMEOUT:-600}
  mkdir -p "$BUILD"
  rm -f "$BUILD/xcheck.vvp" "$BUILD/xcheck.log"
  if [ ! -f "$NETLIST" ]; then
    echo "xcheck: FAIL (no netlist at $NETLIST)"
    exit 1
  fi

  if ! python3 tests/xcheck/netlist_models.py --folder "$BUILD" > "$BUILD/models.log" 2>&1; then
    tail -20 "$BUILD/models.log"
    echo "xcheck: FAIL (models)"
    exit 1
  fi

  start=$SECONDS
  timeout "$LIMIT" iverilog -g2012 -gsupported-assertions -o "$BUILD/xcheck.vvp" -s albion_ota_xcheck \
    "$BENCH" "$NETLIST" -c "$BUILD/models.f" > "$BUILD/build.log" 2>&1
  code=$?
  compiled=$((SECONDS - start))
  if [ $code -eq 124 ]; then
    echo "xcheck: FAIL (build time-out after $LIMIT s)"
    exit 1
  elif [ $code -ne 0 ]; then
    # Every build warns about the specify block of the kit's asynchronous flop
    grep -v ': sorry: ifnone with an edge-sensitive path' "$BUILD/build.log" | tail -20
    echo "xcheck: FAIL (build)"
    exit 1
  fi

  start=$SECONDS
  timeout "$LIMIT" vvp -n "$BUILD/xcheck.vvp" > "$BUILD/xcheck.log" 2>&1
  code=$?
  echo "netlist $NETLIST: built in $compiled s, simulated in $((SECONDS - start)) s"
  grep '^XCHECK' "$BUILD/xcheck.log"
  if [ $code -eq 124 ]; then
    echo "xcheck: FAIL (simulation time-out after $LIMIT s)"
    exit 1
  fi
  if [ $code -ne 0 ] || [ "$(grep '^XCHECK' "$BUILD/xcheck.log" | tail -n 1)" != "XCHECK PASS" ]; then
    echo "xcheck: FAIL"
    exit 1
  fi
  echo "xcheck: PASS"
  exit 0
fi

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

BUILD=${BUILD:-build}/xcheck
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
