#!/usr/bin/env bash
# Project test suite
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/tests
mkdir -p "$log_dir"

# Run one named step, keep its log, and count the verdict
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "test: $name ..."
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "test: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "test: $name FAILED ($((SECONDS - start)) s); last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Pass only where a check fails on its bad input
expect_fail() {
    ! "$@"
}

# Model and case files
step model python3 -m pytest -q tests

# Own checks on their bad inputs, then on the design
step floorplan_check_case expect_fail python3 scripts/check_floorplan.py \
    --def tests/cases/floorplan/bad_floorplan.def --config tests/cases/floorplan/bad_config.mk
step large_outline_case python3 scripts/check_floorplan.py \
    --def tests/cases/floorplan/large_outline.def --config flow/seg_port/config.mk --expect-fail utilization
step spare_flop_case python3 scripts/check_floorplan.py \
    --def tests/cases/floorplan/spare_flop.def --config flow/seg_port/config.mk
step spare_flop_loaded_case python3 scripts/check_floorplan.py --def tests/cases/floorplan/spare_flop_loaded.def \
    --config flow/seg_port/config.mk --expect-fail "every scan flop is in a chain"
step spare_flop_clocked_case python3 scripts/check_floorplan.py --def tests/cases/floorplan/spare_flop_clocked.def \
    --config flow/seg_port/config.mk --expect-fail "every scan flop is in a chain"
step spares_case make --no-print-directory check-spares-case
step slvt_case python3 scripts/slvt_share.py tests/cases/slvt_share/too_many_slvt.def --expect-fail
step views_case make --no-print-directory check-views-case
step reset_x_case make --no-print-directory check-reset-x-case
step scan_shift_case make --no-print-directory check-scan-shift-case
step reset_x make --no-print-directory check-reset-x
step hold_chains_case python3 scripts/hold_chains.py tests/cases/hold_chains/over_limit.v --limit 4 --expect-fail

# Specification checks of both levels: lock, design description and bench,
# with coverage of both and mutants of the partition that the bench tests where it stands
step signoff_seg_port signoff run signoff/seg_port.toml --only "${SIGNOFF_PORT_CHECKS:-lock,design,bench,coverage,mutants}" \
    --out build/tests/signoff/seg_port
step signoff_seg_top signoff run signoff/seg_top.toml --only "${SIGNOFF_TOP_CHECKS:-lock,design,bench,coverage}" \
    --out build/tests/signoff/seg_top

# Partition through global placement, then its netlist against the RTL
step place_seg_port make --no-print-directory place-seg_port
step equiv_seg_port make --no-print-directory equiv-seg_port
step top_floorplan_check_case expect_fail python3 scripts/check_top_floorplan.py \
    --def tests/cases/top_floorplan/bad_floorplan.def --config flow/seg_top/config.mk \
    --lef tests/cases/top_floorplan/macros.lef
step top_floorplan_spare_case python3 scripts/check_top_floorplan.py \
    --def tests/cases/top_floorplan/bad_floorplan.def --config flow/seg_top/config.mk \
    --lef tests/cases/top_floorplan/macros.lef --expect-fail "neither stitched nor spare"
# Placed, before the trees and repair, the partition holds at least its
# scan netlist's 48.3% of the core, so the routed bound of 52% does not apply
step floorplan_seg_port python3 scripts/check_floorplan.py --def build/seg_port/3_place.def --config flow/seg_port/config.mk \
    --least-utilization 48
step scan_shift_seg_port make --no-print-directory check-scan-shift SCAN_NETLIST=build/seg_port/3_place.def
step slvt_seg_port python3 scripts/slvt_share.py build/seg_port/3_place.def
step spares_seg_port make --no-print-directory check-spares-seg_port

# Constraints of every level before routing
step early_seg_port signoff run signoff/seg_port.toml --early build/seg_port/3_place.def \
    --out build/tests/signoff/seg_port.early
step synth_seg_top make --no-print-directory "$PWD/build/seg_top/synth/seg_top.v"
step early_seg_top signoff run signoff/seg_top.toml --early build/seg_top/synth/seg_top.v \
    --out build/tests/signoff/seg_top.early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
