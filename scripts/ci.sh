#!/bin/bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

steps=build/ci/steps
rm -rf "$steps"
mkdir -p "$steps"

# Split the cores by each lane's work: a third to the layout lane, and two thirds of the rest to
# the top's bench, whose mutants take the longest
cores=${CI_THREADS:-$(nproc)}
layout_threads=$(( cores >= 3 ? cores / 3 : 1 ))
bench_cores=$(( cores - layout_threads ))
top_threads=$(( bench_cores >= 2 ? (2 * bench_cores + 2) / 3 : 1 ))
bank_threads=$(( bench_cores - top_threads >= 1 ? bench_cores - top_threads : 1 ))
echo "ci: $cores cores, $layout_threads for the layout steps, $bank_threads for the bank bench, $top_threads for the top bench"

# Run one step, keeping its output and its exit code and time for the report
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    "$@" > "$steps/$name.out" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$steps/$name.status"
    echo "ci: $name finished after $((SECONDS - start)) s"
}

# Run one sign-off call and require its verdict
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF) |^ +(fail|error) |^figures:" "$out.log" | head -60
    if ! grep -qE "^SIGNOFF " "$out.log"; then
        tail -5 "$out.log"
    fi
    [ $status -eq 0 ] && grep -qE "^SIGNOFF (PARTIAL|PASS|OPEN)" "$out.log"
}

layout_make() {
    make --no-print-directory THREADS=$layout_threads "$@"
}

mkdir -p build/ci

# Specification limits
step lock signoff lock

# Testbench, coverage and mutants on the RTL of each level
function_checks=lock,design,bench,coverage,mutants
step bench-bank signoff_step build/ci/bench-bank signoff/gmvc_bank.toml --only $function_checks -j $bank_threads &
bank_bench_lane=$!
step bench-top signoff_step build/ci/bench-top signoff/gmvc.toml --only $function_checks -j $top_threads &
top_bench_lane=$!

# Bank partition through placement, then the top on its synthesized netlist
(
    step synth-bank layout_make synth-bank
    step place-bank layout_make bank-place
    step gate-bank layout_make gate-bank
    step floorplan-bank layout_make bank-check
    step outline-bank layout_make outline-check-bank-placed
    step equiv-bank layout_make equiv-bank-place
    step early-bank signoff_step build/ci/early-bank signoff/gmvc_bank.toml --early build/gmvc_bank/3_place.def -j $layout_threads
    step synth-top layout_make synth-top
    step early-top signoff_step build/ci/early-top signoff/gmvc.toml --early build/gmvc/gmvc.synth.v -j $layout_threads
    step slvt layout_make count-slvt SLVT_NETLISTS="build/gmvc_bank/3_place.v build/gmvc/gmvc.synth.v"
    step scan-cases python3 tests/cases/scan_cases.py
    step rtl-freeze layout_make rtl-freeze
    step rtl-freeze-cases python3 tests/cases/rtl_freeze_cases.py
    step period-check layout_make period-check
    step period-cases python3 tests/cases/period_cases.py
    step outline-cases python3 tests/cases/outline_cases.py
    step flat-timing-cases python3 tests/cases/flat_timing_cases.py
    step spare-cases layout_make spare-cases

    # Tall outline: the partition through its views, the top's floorplan and grid, and the slot
    step place-bank-tall layout_make bank-place OUTLINE=tall
    step early-bank-tall signoff_step build/ci/early-bank-tall signoff/gmvc_bank_tall.toml --early build/gmvc_bank_tall/3_place.def -j $layout_threads
    step early-top-tall signoff_step build/ci/early-top-tall signoff/gmvc_tall.toml --early build/gmvc/gmvc.synth.v -j $layout_threads
    step views-bank-tall layout_make bank-views OUTLINE=tall
    step pdn-top-tall layout_make top-pdn OUTLINE=tall
    step slot-tall layout_make slot-check OUTLINE=tall SLOT_DEF=build/gmvc_tall/2_pdn.def
    step slot-cases layout_make slot-cases
    step copy-track-cases python3 tests/cases/copy_track_cases.py
) &
layout_lane=$!

wait $bank_bench_lane $top_bench_lane $layout_lane

# Cases of the checks that the closing run and the hand-off use
step spare-usage-cases python3 tests/cases/spare_usage_cases.py
step views-compare-cases python3 tests/cases/views_compare_cases.py

# Loads offered from power-up, from random start states of the top
step power-up make --no-print-directory THREADS=$cores power-up
step power-up-cases make --no-print-directory THREADS=$cores power-up-cases

# Report every step in order, counting one that left no result as failed
passed=0
failed=0
failures=()
for name in lock bench-bank bench-top synth-bank place-bank gate-bank floorplan-bank outline-bank equiv-bank \
        early-bank synth-top early-top slvt scan-cases rtl-freeze rtl-freeze-cases period-check period-cases \
        outline-cases flat-timing-cases spare-cases place-bank-tall early-bank-tall early-top-tall views-bank-tall \
        pdn-top-tall slot-tall slot-cases copy-track-cases spare-usage-cases views-compare-cases power-up power-up-cases; do
    echo "ci: --- $name"
    cat "$steps/$name.out" 2>/dev/null
    status=missing
    seconds=?
    if [ -f "$steps/$name.status" ]; then
        read -r status seconds < "$steps/$name.status"
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED after $seconds s"
    fi
done

for name in "${failures[@]}"; do
    echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
test $failed -eq 0
