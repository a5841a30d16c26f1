#!/bin/bash
# Four-state reset check of the synthesized netlist in Icarus

set -euo pipefail
cd "$(dirname "$0")/.."
NETLIST=${1:-build/urc_lane/1_synth.v}
OUT=build/xcheck
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $OUT

# make LVT and SLVT copies of the kit's RVT cell models, for this run only
echo "xcheck: preparing cell models"
rm -f $OUT/cells.v
for file in $CELLS/asap7sc7p5t_*_RVT_*.v; do
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >> $OUT/cells.v
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" >> $OUT/cells.v
done

[ -f "$NETLIST" ] || { echo "XCHECK FAIL: no netlist $NETLIST"; exit 1; }

echo "xcheck: compiling $NETLIST"
iverilog -g2012 -o $OUT/xcheck.vvp -s urc_lane_xcheck_tb \
    tb/urc_lane_xcheck_tb.sv "$NETLIST" tb/models/*.sv $OUT/cells.v > $OUT/compile.log 2>&1 \
    || { tail -20 $OUT/compile.log; echo "XCHECK FAIL: compile"; exit 1; }

echo "xcheck: simulating"
vvp -n $OUT/xcheck.vvp > $OUT/run.log 2>&1 || true
grep -E "^xcheck|XCHECK" $OUT/run.log | head -40
grep -q "^XCHECK PASS" $OUT/run.log
