#!/bin/bash
# Scan shift simulation in Icarus

set -euo pipefail
cd "$(dirname "$0")/.."
NETLIST=${1:-build/urc_lane/6_final.v}
CHAINS=${2:-build/urc_lane/scan_chains.txt}
OUT=${3:-build/scan/shift}
mkdir -p "$OUT"

fail() {
    echo "scan: $1"
    echo "SCAN FAIL"
    exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell

[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -f "$CHAINS" ] || fail "no chain list $CHAINS"

# Read the chain lengths and check them against the listed cells
echo "scan: reading $CHAINS"
LENGTHS=$(awk '
    /^#/ { next }
    /^chain / { if (chain != "") check(); chain = $2; declared = $5; flops = 0; next }
    $2 ~ /^SDFH/ { flops++ }
    function check() {
        if (flops != declared) { print "chain " chain " lists " flops " flops, declares " declared > "/dev/stderr"; bad = 1 }
        printf "+length%s=%s ", chain, declared
    }
    END { if (chain != "") check(); exit bad }' "$CHAINS") || fail "chain list is inconsistent"
[ "$(echo "$LENGTHS" | wc -w)" -eq 8 ] || fail "expected 8 chains, found: $LENGTHS"
echo "scan: $LENGTHS"

# Make LVT and SLVT copies of the kit's RVT cell models, for this run only
# Flop outputs get 10 ps, because the models have zero delay and a flop behind a clock gate would otherwise sample its
# neighbour's new value in the same time step.
echo "scan: preparing cell models"
rm -f "$OUT/cells.v"
for file in "$CELLS"/asap7sc7p5t_*_RVT_*.v "$CELLS"/empty.v; do
    for flavor in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' "$file" >> "$OUT/cells.v"
    done
done
cat "$CELLS/empty.v" >> "$OUT/cells.v"
grep -q "buf #0.01 (QN" "$OUT/cells.v" || fail "flop models not found in $CELLS"

echo "scan: compiling $NETLIST"
iverilog -g2012 -o "$OUT/scan.vvp" -s urc_lane_scan_tb \
    tb/urc_lane_scan_tb.sv "$NETLIST" tb/models/*.sv "$OUT/cells.v" > "$OUT/compile.log" 2>&1 \
    || { tail -20 "$OUT/compile.log"; fail "compile"; }

echo "scan: simulating"
# shellcheck disable=SC2086
vvp -n "$OUT/scan.vvp" $LENGTHS > "$OUT/run.log" 2>&1 &
SIMULATOR=$!
tail -n +1 --pid=$SIMULATOR -f "$OUT/run.log" | grep --line-buffered -E "^scan|^SCAN|ERROR" || true
wait $SIMULATOR || fail "simulator stopped with an error"
grep -q "^SCAN \(PASS\|FAIL\)" "$OUT/run.log" || fail "simulation ended without a verdict"
grep -q "^SCAN PASS" "$OUT/run.log"
