#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh - miter proofs of the surviving inversion-engine mutants
# ------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

WORK=${BUILD:-build}/formal
mkdir -p "$WORK"

# Case, mutant, expected outcome
CASES=(
  "reset_lost  93    proved"
  "dest_enable 111   proved"
  "dest_field  added disproved"
)

failed=0
for entry in "${CASES[@]}"; do
  read -r name mutant expect <<< "$entry"
  dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # Copies and miter netlist
  status=ERROR
  if python3 tests/formal/copy_rtl.py --rtl rtl --mutation "$name" --out "$dir/rtl" > "$dir/copy.log" 2>&1 \
    && yosys -ql "$dir/read.log" -p "read_slang --no-implicit-memories --top inv_miter tests/formal/inv_miter.sv \
         $dir/rtl/inv.sv $dir/rtl/inv_mutant.sv rtl/inv_lane.sv $dir/rtl/inv_lane_mutant.sv rtl/inv_recip.sv \
         rtl/inv_format.sv; proc; opt_clean; write_json $dir/copies.json" \
    && python3 tests/formal/correspond.py --top inv_miter --changed "$(cat "$dir/rtl/changed.txt")" \
         "$dir/copies.json" "$dir/miter.json" > "$dir/correspond.log" 2>&1; then

    # Proof
    FORMAL_MITER=$(realpath "$dir/miter.json") timeout 900 sby -f -d "$dir/proof" tests/formal/inv_mutants.sby "$name" \
      > "$dir/sby.log" 2>&1
    status=$(awk '{print $1}' "$dir/proof/status" 2>/dev/null)
    status=${status:-ERROR}
  fi

  # Undecided, timed out or not run counts as a failure
  case $status in
    PASS) outcome=proved ;;
    FAIL) outcome=disproved ;;
    *)    outcome=${status,,} ;;
  esac
  seconds=$(grep -oP 'Elapsed clock time \[H:MM:SS \(secs\)\]: .*\(\K[0-9]+' "$dir/sby.log" 2>/dev/null | head -n 1)
  line="formal $name: mutant $mutant $outcome, expected $expect (abc pdr, ${seconds:-?} s)"
  if [ "$outcome" = "$expect" ]; then
    echo "PASS  $line"
  else
    echo "FAIL  $line, see $dir"
    failed=1
  fi
done

exit $failed
