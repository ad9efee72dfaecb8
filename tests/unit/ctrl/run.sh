#!/bin/bash
# ------------------------------------------------------------------
# run.sh - unit benches of the control units
# ------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ctrl
build=${BUILD:-$root/build}/ctrl
mkdir -p "$build"

passed=0
failed=0

# Verilator with timing, two build jobs
build_bench() {
    local name=$1
    shift
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
        -Mdir "$build/obj_$name" --top-module "$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1
}

run_case() {
    local name=$1
    local label=$2
    shift 2
    local log=$build/$label.log
    if timeout 1200 "$build/obj_$name/$name" "$@" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
        echo "pass $label: $(grep -E 'checks,' "$log" | tail -1)"
        passed=$((passed + 1))
    else
        echo "FAIL $label (see $log)"
        failed=$((failed + 1))
    fi
}

rtl=$root/rtl
models="$root/tb/ICGx1_ASAP7_75t_R.sv $root/tb/fakeram_256x128.sv"

# ------------------------------------------------------------------
# Register port, crossing and sequencer
# ------------------------------------------------------------------
if build_bench regs_tb $here/regs_tb.sv $rtl/regs.sv $rtl/regs_file.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv \
        $rtl/clock_gate.sv $models; then
    for seed in ${SEEDS:-1 2 3 4}; do
        run_case regs_tb regs_tb_seed$seed +seed=$seed
    done
else
    echo "FAIL regs_tb build (see $build/regs_tb.build.log)"
    failed=$((failed + 1))
fi

# ------------------------------------------------------------------
# Pilot accumulation against the reference
# ------------------------------------------------------------------
if build_bench pilot_acc_tb $here/pilot_acc_tb.sv $rtl/pilot_acc.sv $rtl/pilot_store.sv $rtl/sram_256x128.sv \
        $rtl/reset_sync.sv $rtl/clock_gate.sv $models; then
    # scenario, log2n, shift, gap percent
    while read -r scenario log2n shift gap; do
        label=pilot_${scenario}_n${log2n}_s${shift}
        vectors=$build/vectors/$label
        if python3 $here/pilot_ref.py --scenario $scenario --log2n $log2n --shift $shift --seed $log2n$shift \
                --out $vectors > $build/$label.ref.log; then
            run_case pilot_acc_tb $label +vectors=$vectors +gap=$gap +seed=$shift
        else
            echo "FAIL $label (reference)"
            failed=$((failed + 1))
        fi
    done <<'CASES'
accumulate 1 0 20
accumulate 0 7 0
accumulate 2 15 50
framing 1 0 10
framing 0 3 30
abort 1 2 20
CASES
else
    echo "FAIL pilot_acc_tb build (see $build/pilot_acc_tb.build.log)"
    failed=$((failed + 1))
fi

echo "ctrl: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
