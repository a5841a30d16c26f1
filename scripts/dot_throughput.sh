#!/bin/bash
# Throughput with dot segments

set -euo pipefail
cd "$(dirname "$0")/.."
OUT=${1:-build/dotload}
MODELS=${MODELS:-tb/models}
THREADS=${THREADS:-4}
mkdir -p "$OUT"

fail() {
    echo "dotload: $1"
    echo "DOTLOAD FAIL: $1"
    exit 1
}

# Check tools and inputs
command -v verilator > /dev/null || fail "verilator not found"
ls "$MODELS"/fakeram*.sv > /dev/null 2>&1 || fail "no SRAM models in $MODELS"
for suffix in in out cnt cfg; do
    [ -s "tests/cases/dotload.$suffix.hex" ] || fail "tests/cases/dotload.$suffix.hex is missing, run make cases"
done

# Prepare the cell models, which the RTL needs for its clock gates
scripts/cell_models.sh "$OUT/cells.v" || fail "cell models"

# Build the testbench on the RTL
SOURCES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list in design.json"
echo "dotload: building the testbench in $OUT with $THREADS threads"
rm -rf "$OUT/obj"
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j "$THREADS" --Mdir "$OUT/obj" --top-module urc_lane_tb -o bench \
    $SOURCES "$MODELS"/fakeram*.sv "$OUT/cells.v" tb/urc_lane_tb.sv > "$OUT/build.log" 2>&1 \
    || { grep -m 20 "%Error" "$OUT/build.log"; fail "build"; }

# Run the back-to-back URIs with dot segments
echo "dotload: running +test=dotload"
"$OUT/obj/bench" +test=dotload > "$OUT/run.log" 2>&1 &
SIMULATOR=$!
tail -n +1 --pid=$SIMULATOR -f "$OUT/run.log" | grep --line-buffered -E "^\[dotload\]|^ERROR|^FIGURE|^BENCH" || true
wait $SIMULATOR || fail "simulator stopped with an error"

# Judge the run
FIGURE=$(sed -n 's/^FIGURE dot_uri_cycles \([0-9][0-9]*\)$/\1/p' "$OUT/run.log" | tail -1)
[ -n "$FIGURE" ] || fail "no FIGURE dot_uri_cycles in $OUT/run.log"
VERDICT=$(grep -m 1 "^BENCH \(PASS\|FAIL\)" "$OUT/run.log") || fail "simulation ended without a verdict"
[ "$VERDICT" = "BENCH PASS" ] || fail "$FIGURE cycles a URI, ${VERDICT#BENCH FAIL dotload: }"
echo "DOTLOAD PASS: $FIGURE cycles a URI"
