Integration notes
=================

The lane is a hard block for the strip between the parser cluster to the north and the matcher
array to the south. The chip carries eight of them, one for each 200 Gb/s port. This page gives
what you need to place and connect it.

Hand-off views
--------------

``make handoff`` writes the views of the final database in ``build/urc_lane/`` into
``build/urc_lane/handoff/``. It rebuilds nothing, so run ``make gds`` or ``make signoff`` first.
``make check-handoff`` checks the abstract against the GDS and the ports (``scripts/check_lef.py``)
and the timing views, and ``make release`` runs ``make signoff``, ``make handoff`` and these checks
in turn.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``urc_lane.gds``
     - Layout. The SRAM macros are empty cells, because the kit has no layout for them.
   * - ``urc_lane.lef``
     - Abstract with the signal pins on M4 to M7, the ``VDD`` and ``VSS`` straps on M8 and M9,
       and every layer obstructed over the area that the layout occupies
   * - ``urc_lane_slow.lib``, ``urc_lane_fast.lib``
     - Timing models at SS and FF
   * - ``urc_lane.v``
     - Final netlist, without filler, decap and tap cells
   * - ``urc_lane_slow.spef``, ``urc_lane_fast.spef``
     - Parasitics of the final stage. ASAP7 has one set of extraction rules, so both files hold
       the same values.
   * - ``urc_lane_func.sdc``, ``urc_lane_shift.sdc``
     - Constraints of the functional and scan shift modes
   * - ``urc_lane_model.sdc``
     - Functional constraints without port drivers, from which the timing models are written

Each timing model is written in a session with only its corner loaded, so that the fast model
keeps the fast clock-to-output. The models are written without ``set_driving_cell``, because the
model writer adds a port driver's delay to every arc from that port (a clock port's to every arc),
so budget the drivers at the top. The mode constraints take their port budgets from the mean
clock arrival at the lane's registers (``at_mean_arrival`` of the sign-off command's SDC
procedures). Read them with the netlist and parasitics loaded and ``::clock_tree_built`` set to
1, or the budgets count from the clock pins instead.

Clocks
------

Drive ``clk`` and ``ctrl_clk`` from the same clock generator, ``ctrl_clk`` divided 2:1 from
``clk`` and rising with every second rising edge of ``clk``. In test mode the divider must be
bypassed so that both clocks run at 10 ns. The lane times every path between the two clocks as
synchronous, so the skew between the two clock pins must stay within 10 ps at every corner. The
lane's constraints add this skew to the uncertainty of the paths between the two clocks, for
setup and for hold.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Hold each low for at least 4
cycles of its own clock. You can reset either domain alone.

Ports
-----

Each port has its own register next to its pin, apart from ``out_ready``, which drives the load
enable of the egress registers (see :doc:`interface`). The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a
5 fF load on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget inside the lane
   * - ingress ``in_*``
     - north, middle, byte 0 at the west
     - 400 ps of the cycle outside the lane, in and out
   * - egress ``out_*``
     - south, middle, byte 0 at the west
     - 400 ps of the cycle outside the lane, in and out
   * - AXI4-Lite ``axil_*``
     - west
     - 1,100 ps of the 2.0 ns cycle outside the lane, in and out
   * - clocks, resets, test
     - west
     -

The floorplan stage (``flow/2_floorplan.tcl``) places the pins. ``in_data`` and ``out_data`` run
in byte order from about x = 80 um to 290 um, byte 0 at the west, with the other pins of each
interface between bytes 15 and 16.

Power
-----

The block's power pins are the M8 and M9 straps of ``VDD`` and ``VSS``. Connect them from the
chip grid above. The static IR-drop limit of 3% is shared with the chip: the lane's own drop,
measured from its M9 pins, must leave the rest to the chip grid, since the two drops add.
