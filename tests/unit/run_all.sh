#!/bin/bash
# ------------------------------------------------------------------
# run_all.sh - every unit bench, one line each
# ------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

passed=0
failed=0
for bench in "sh tests/unit/apply/run.sh" "bash tests/unit/ctrl/run.sh" "make -C tests/unit/inv test"; do
    if $bench > /dev/null 2>&1; then
        echo "PASS  $bench"
        passed=$((passed + 1))
    else
        echo "FAIL  $bench"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
