#!/usr/bin/env bash
# Whole sign-off of every level
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/signoff-all
mkdir -p "$log_dir"

# Run one named step, keep its log, and count the verdict
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "signoff: $name ..."
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED ($((SECONDS - start)) s); last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# Pass only where a check fails on its bad input
expect_fail() {
    ! "$@"
}

# Pass only on the verdict SIGNOFF PASS
# SIGNOFF_FLAGS reach both runs, such as --record after a deliberate change.
signed_off() {
    local log
    log=$(mktemp)
    signoff run "$@" ${SIGNOFF_FLAGS:-} | tee "$log"
    grep -q '^SIGNOFF PASS' "$log"
    local verdict=$?
    rm -f "$log"
    return $verdict
}

# Partition to GDS, its ECO round and its views, then its sign-off
step build_seg_port make --no-print-directory views-seg_port
step signoff_seg_port signed_off signoff/seg_port.toml

# Parasitics of a routed level from sign-off's own extraction, for its ECO
# round; the slack figures of this run are not judged here
extract() {
    local level=$1
    signoff run "signoff/$level.toml" -D variant=base --only slack --out "build/signoff/$level-base"
    test -s "build/signoff/$level-base/parasitics/SS.spef" && test -s "build/signoff/$level-base/parasitics/FF.spef"
}

# Top to GDS and its ECO round on sign-off's parasitics, then its sign-off
step route_seg_top make --no-print-directory finish-seg_top
step parasitics_seg_top extract seg_top
step build_seg_top make --no-print-directory eco-seg_top
step signoff_seg_top signed_off signoff/seg_top.toml

# Hand-off views of the top, read back, and both levels' views collected
step views_seg_top make --no-print-directory views-seg_top
step views_case make --no-print-directory check-views-case
step views_check_seg_port make --no-print-directory check-views-seg_port
step views_check_seg_top make --no-print-directory check-views-seg_top

step handoff make --no-print-directory handoff

# Own checks on the routed levels, each after its bad input
step hierarchy_case make --no-print-directory check-hierarchy-case
step hierarchy make --no-print-directory check-hierarchy HIER_RUN="${HIER_RUN:-seg_top-signoff}"
step scan_shift_case make --no-print-directory check-scan-shift-case
step scan_shift_seg_port make --no-print-directory check-scan-shift \
    SCAN_NETLIST=build/seg_port/results/asap7/seg_port/eco/6_final.v
step scan_shift_seg_top make --no-print-directory check-scan-shift-top
step reset_x_case make --no-print-directory check-reset-x-case
step reset_x make --no-print-directory check-reset-x
step slvt_case python3 scripts/slvt_share.py tests/cases/slvt_share/too_many_slvt.def --expect-fail
step slvt python3 scripts/slvt_share.py build/seg_top/results/asap7/seg_top/eco/6_final.def \
    build/seg_port/results/asap7/seg_port/eco/6_final.def:8
step floorplan_case expect_fail python3 scripts/check_floorplan.py \
    --def tests/cases/floorplan/bad_floorplan.def --config tests/cases/floorplan/bad_config.mk
step large_outline_case python3 scripts/check_floorplan.py \
    --def tests/cases/floorplan/large_outline.def --config flow/seg_port/config.mk --expect-fail utilization
step floorplan_seg_port python3 scripts/check_floorplan.py \
    --def build/seg_port/results/asap7/seg_port/eco/6_final.def --config flow/seg_port/config.mk
step top_floorplan_case expect_fail python3 scripts/check_top_floorplan.py \
    --def tests/cases/top_floorplan/bad_floorplan.def --config flow/seg_top/config.mk \
    --lef tests/cases/top_floorplan/macros.lef
step top_floorplan_spare_case python3 scripts/check_top_floorplan.py \
    --def tests/cases/top_floorplan/bad_floorplan.def --config flow/seg_top/config.mk \
    --lef tests/cases/top_floorplan/macros.lef --expect-fail "neither stitched nor spare"
step floorplan_seg_top python3 scripts/check_top_floorplan.py \
    --def build/seg_top/results/asap7/seg_top/eco/6_final.def --config flow/seg_top/config.mk \
    --lef build/seg_port/abstract/seg_port.lef \
    --lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram_256x128.lef" \
    --lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram7_256x32.lef"

# Spare cells of the routed levels against their bounds
step spares_case make --no-print-directory check-spares-case
step spares_seg_port make --no-print-directory check-spares-seg_port \
    SPARE_PORT_DEF=build/seg_port/results/asap7/seg_port/eco/6_final.def
step spares_seg_top make --no-print-directory check-spares-seg_top \
    SPARE_TOP_DEF=build/seg_top/results/asap7/seg_top/eco/6_final.def

# Hold buffers of the routed levels by the pin that each chain ends on,
# against the goals of 12,000 in the top and 4,420 in the partition
hold_chains() {
    python3 scripts/hold_chains.py "$1" --limit "$3" > "build/checks/hold_chains_$2.txt"
    local status=$?
    cat "build/checks/hold_chains_$2.txt"
    return $status
}
mkdir -p build/checks
step hold_chains_case python3 scripts/hold_chains.py tests/cases/hold_chains/over_limit.v --limit 4 --expect-fail
step hold_chains_seg_top hold_chains build/seg_top/results/asap7/seg_top/eco/6_final.v seg_top 12000
step hold_chains_seg_port hold_chains build/seg_port/results/asap7/seg_port/eco/6_final.v seg_port 4420

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
