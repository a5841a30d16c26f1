route-5e: SLVT flops and skew delay buffers in the Vt stage, full sign-off
=========================================================================

route-5e ran the Vt, final and GDS stages of b066b48 by hand at 8 threads on route-5's
repair-stage database and its extracted wires, as route-5b did with those of fcf0935. Its metal
is route-5's, so the layout picture of route-5 stands. ``signoff run signoff/urc_lane.toml -j 12
--record`` then ran in full, beside ``scripts/project_checks.sh``.

What changed against route-5b
-----------------------------

Both steps are metal-free swaps of one Vt step in the same footprint:

- The flops at both ends of each failing setup path go to SLVT. The logic of these paths was on
  SLVT already, so the flops' clock-to-output and setup time were what was left.
- The ``clock_skew_delay`` buffers on the capture clock of each failing hold path go to SLVT,
  one at a time. A swap stays only where hold improves and setup does not get worse.

Vt stage
--------

::

    vt swap: 91 cells swapped, SLVT 5719 of 89654 cells (6.4%)
    flop swap pass 1: 10 flops to SLVT, setup WNS -4.6 ps
    slew swap: 144 pins over the limit, 12 drivers, 12 swapped to SLVT, 142 pins over after it
    hold vt swap: 9 cells slowed by one Vt step
    clock delay swap pass 1: 5 candidates, 5 kept, hold WNS -6.7 ps fast, 17.2 ps slow
    6_final setup at slow: WNS -4.6 ps, TNS -4.6 ps
    6_final hold at fast: WNS -6.7 ps, TNS -12.0 ps

The final stage now reads the RVT views, and its figures equal sign-off's.

A wider try (route-5f) also swapped the leaf buffers and gate clones within four cells of the
flop. After its first pass the stage read setup -671.9 ps, and it still read that after the
pass's swaps were undone, so the timer's state no longer matched the netlist. The try was
dropped and nothing of it was committed. The cause was not found.

Sign-off
--------

``SIGNOFF OPEN urc_lane (not signed off): 25 passed; open: slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5b
     - route-5e
   * - Setup at SS, func
     - -24.7 ps, 9 endpoints, TNS -71.1 ps
     - -4.6 ps, 1 endpoint (``split_slot_data[260]`` to ``u_segment.hold_near_count[220]``)
   * - Hold at FF, func and shift
     - -9.6 ps, 5 endpoints
     - -6.7 ps, 3 endpoints, TNS -12.0 ps (``fetch_row[0]`` to ``u_banks.write_slice_data[192]/SI``)
   * - Hold at TT and SS
     - -2.2 ps at TT, met at SS
     - +3.5 ps at TT, +17.2 ps at SS
   * - Port-register spread of ``clk``
     - 106.9 ps at SS, 30 of 572 over 50 ps
     - unchanged
   * - Clock-pin slew at TT
     - 68.9 ps, 8 pins over 60 ps
     - unchanged
   * - Signal slew over 320 ps
     - 118, 123 and 137 pins at SS, TT and FF
     - unchanged
   * - SLVT share
     - 6.4%
     - 6.4% (5,746 of 89,654)

Power reads 147.6 mW and static IR drop 2.11%, both estimates on the typical-only SRAM views.
The project's checks pass except the throughput with dot segments (35 cycles against 18), which
fails on the frozen RTL as it must. Scan shifts through all 8 chains (13,847 flops), the trees
meet within +1.5 ps at SS and -7.2 ps at FF, and the read-out takes 3 cycles on all 16 banks.

What limits it
--------------

The last setup and hold misses have no metal-free step left. The hold miss is a scan output
wired straight into the next SI, whose launching flop is already on RVT. The port window, the
clock slew and the signal slew need new cells, and every patch on this metal stalled the router
in the densest block (route-6, route-5c, route-5d).
