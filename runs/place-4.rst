place-4: full scan in the flow
==============================

The same RTL as place-3, with the scan swap in the floorplan stage and the chains stitched after
global placement. The floorplan stage sizes the core after the swap, so the outline counts the
scan flops, as the plan's estimate does.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - scan flops
     - none
     - 13,156 (4 synchronizer flops kept plain)
   * - chains
     - none
     - 7 on ``clk`` of 1,869 flops, 1 on ``ctrl_clk`` of 73
   * - core (um)
     - 425.088 x 108.000 (3.94:1)
     - 434.592 x 110.160 (3.95:1), 46.3% at the floorplan
   * - WNS at SS
     - -1.6 ps
     - -2.1 ps
   * - TNS at SS
     - -1.6 ps
     - -2.1 ps
   * - hold WNS at FF, before any hold repair
     - -18.7 ps
     - -14.0 ps
   * - utilization after placement
     - 47.2%
     - 47.6%

The scan multiplexers cost about half a picosecond on the worst path, which is still the
segment stage's input register. ``signoff run --early`` passed on this database (lock,
placement, exceptions, constrained, sdc), and so did ``scripts/check_floorplan.py``, whose
chain item traces all eight chains through the database. The ``ctrl_clk`` chain is short,
because no chain mixes the two clocks. The shift simulation of ``scripts/scan_shift.sh`` on the
placed netlist passed: every chain shifted a random stream through all its flops (257 bits
checked on each ``clk`` chain, 2,053 on the ``ctrl_clk`` chain), and it failed, as it should,
on a trial netlist with one link cut and on one with a flop skipped.
