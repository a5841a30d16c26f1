place-1: first placement of the full lane
=========================================

The first full-size run took the lane at ``EVENTS_PER_CYCLE`` = 4 through synthesis,
floorplan, power grid and placement, with ideal clocks and placement parasitics at SS.

Synthesis gave 49,190 cells (49,179 without buffers and ties), 10,219 flops, 121 clock gates
and 19 macros, with 6,965 um2 of standard cells and no SLVT cells. At 47% utilization the cells
and macros need a core of 42,409 um2, which at about 4:1 is 411.9 x 103.0 um. Snapped to the
row and track grid, the core is 412.128 x 103.680 um (3.97:1), 46.6% full at the floorplan and
48.5% after placement. The bank row fits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - WNS at SS
     - -388.3 ps
   * - TNS at SS
     - -43,251 ps
   * - worst paths
     - inside ``u_segment``, from the look-ahead register to the push index
   * - AXI paths
     - about 350 ps of slack
   * - slew
     - ``test_mode`` and ``scan_en`` reach the 121 clock gates' SE pins unbuffered (4.2 ns)

The segment stage resolves the boundaries of a cycle in a serial chain that begins with a
lookup of boundaries by number over all 39 slots. Quick synthesis of the unit alone gave -805 ps
at ``EVENTS_PER_CYCLE`` = 4 and -386 ps at 2, so lowering the parameter alone cannot close it.
The stage is being restructured (a static list of boundaries with the step of each sub-beat
computed ahead), and the case-analysis nets get their own buffer tree in the placement script.
Placement ran only ``repair_design``. No setup or hold repair, clock tree or routing was run.
