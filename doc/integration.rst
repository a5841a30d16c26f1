Integration notes
=================

The lane is a hard block for the strip between the parser cluster to the north and the matcher
array to the south. The chip carries eight of them, one for each 200 Gb/s port. This page gives
what you need to place and connect it.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/``. They come from the routed
database of the same commit.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``urc_lane.gds``
   * - abstract
     - ``urc_lane.lef``
   * - timing, slow and fast
     - ``urc_lane_ss.lib``, ``urc_lane_ff.lib``, each written in a session with one corner loaded
   * - netlist
     - ``urc_lane.v``
   * - parasitics
     - ``urc_lane.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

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

Each port has its own register next to its pin, apart from ``in_ready`` and ``out_ready``
handling described in :doc:`interface`. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a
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

The pin order of both long edges is written by ``flow/pins.tcl`` and listed in the abstract.

Power
-----

The block's power pins are the M8 and M9 straps of ``VDD`` and ``VSS``. Connect them from the
chip grid above. The static IR-drop limit of 3% is shared with the chip: the lane's own drop,
measured from its M9 pins, must leave the rest to the chip grid, since the two drops add.
