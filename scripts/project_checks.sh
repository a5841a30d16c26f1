#!/bin/bash
# Project checks on the final database

set -uo pipefail
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/urc_lane}
OUT=${CHECKS_DIR:-build/checks}
THREADS=${THREADS:-4}
OPENROAD=(openroad -exit -no_init -no_splash -threads "$THREADS")
rm -rf "$OUT"
mkdir -p "$OUT"

summary=()
failures=0

# Run one check under a time limit and keep its verdict
# A check passes only on exit status 0 together with a PASS line, so a crash, a time-out or a missing verdict fails.
run_check() {
    local name=$1
    local limit=$2
    shift 2
    echo "checks: $name, at most $limit s"
    timeout --kill-after=30 "$limit" "$@" 2>&1 | tee "$OUT/$name.log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E "^[A-Z]+ (PASS|FAIL)(: |$)" "$OUT/$name.log" | tail -1)
    local figure=${verdict#*: }
    [ "$figure" = "$verdict" ] && figure=""
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        summary+=("$(printf '%-16s FAIL  timed out after %s s' "$name" "$limit")")
        failures=$((failures + 1))
    elif [ "$status" -eq 0 ] && [[ "$verdict" == *" PASS"* ]]; then
        summary+=("$(printf '%-16s PASS  %s' "$name" "$figure")")
    elif [ -z "$verdict" ]; then
        summary+=("$(printf '%-16s FAIL  no verdict, exit status %s' "$name" "$status")")
        failures=$((failures + 1))
    else
        summary+=("$(printf '%-16s FAIL  %s (exit status %s)' "$name" "${figure:-$verdict}" "$status")")
        failures=$((failures + 1))
    fi
}

# Shift every chain through the final netlist
run_check scan_shift 3600 scripts/scan_shift.sh "$BUILD_DIR/6_final.v" "$BUILD_DIR/scan_chains.txt" "$OUT/scan_shift"

# Check control outputs after reset in four states
run_check xcheck 1200 scripts/xcheck.sh "$BUILD_DIR/6_final.v" "$OUT/xcheck"

# Check the starting utilization and the floorplan on the placed database of the same rebuild
run_check floorplan_placed 1200 "${OPENROAD[@]}" -python scripts/check_floorplan.py "$BUILD_DIR/4_place.odb"

# Check floorplan, cell density, pins, macros, layers and chains on the routed database
run_check floorplan 1200 "${OPENROAD[@]}" -python scripts/check_floorplan.py --routed "$BUILD_DIR/6_final.odb"

# Count cells by Vt flavor
run_check vt_mix 600 "${OPENROAD[@]}" -python scripts/vt_mix.py "$BUILD_DIR/6_final.odb"

# Judge the clock balance at the crossings with the final parasitics
run_check clock_balance 1800 env DATABASE="$BUILD_DIR/6_final.odb" SPEF_FILE="$BUILD_DIR/6_final.spef" \
    FLOW_DIR=flow SDC_FILE=constraints/func.sdc "${OPENROAD[@]}" scripts/clock_balance_check.tcl

# Measure the read-out latency of every bank on the RTL and the final netlist
run_check readout_rtl 1200 env THREADS="$THREADS" scripts/readout_latency.sh rtl "$OUT/readout_rtl"
run_check readout_final 1200 scripts/readout_latency.sh "$BUILD_DIR/6_final.v" "$OUT/readout_final"

# Time back-to-back URIs with dot segments on the RTL
run_check dot_throughput 1200 env THREADS="$THREADS" scripts/dot_throughput.sh "$OUT/dot_throughput"

# Print one line per check
echo
echo "Project checks on $BUILD_DIR"
printf '%s\n' "${summary[@]}"
if [ "$failures" -gt 0 ]; then
    echo "$failures of ${#summary[@]} project checks fail"
    exit 1
fi
echo "Every project check passes"
