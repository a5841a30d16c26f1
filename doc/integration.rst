Integration notes
=================

``urc_lane`` is a hard block of 443.232 by 114.480 um for the strip between the parser cluster to
the north and the matcher array to the south. The chip carries eight of them, one for each
200 Gb/s port. The ingress port is on the north edge, the egress port on the south edge, and the
AXI4-Lite slave, clocks, resets and test pins on the west edge. The east edge has no pins. The
lane routes its signals on M1 to M7 and carries its power on M8 and M9. Its abstract blocks M1
to M9 over the block, so your wires must pass around it. What the ports do is specified
in :doc:`interface`.

Every measured figure on this page comes from release-1.0, the run that made release 1.0: one
``make release`` from an empty build folder at commit 3dd910c, on the frozen RTL of 7bf0045. Each
table names that run. Its sign-off ended in ``SIGNOFF PASS``, and the views below are the ones it
built. The tables are written by ``scripts/integration_tables.py``.

Pins
----

The pins are placed by the floorplan stage (``flow/2_floorplan.tcl``). On the long edges they
alternate between M5 and M7, and on the west edge between M4 and M6. Each pin is 0.032 um wide and
reaches 0.4 um into the block. ``in_data`` and ``out_data`` run in byte order from x = 82 um, byte 0
at the west, and the other pins of each interface sit between bytes 15 and 16, so the matching pins
of the parser and the matcher should follow the same order.

.. include:: integration_tables.rst
   :start-after: .. begin pins-north
   :end-before: .. end pins-north

.. include:: integration_tables.rst
   :start-after: .. begin pins-south
   :end-before: .. end pins-south

The west edge runs from south to north in this order.

.. include:: integration_tables.rst
   :start-after: .. begin pins-west
   :end-before: .. end pins-west

The lane is timed with a ``BUFx2_ASAP7_75t_R`` driving every input and a load of 5 fF on every
output. Keep your drivers at least that strong and your loads at most that large, or time the
ports again with yours.

Clocks
------

Drive ``clk`` (1.0 GHz) and ``ctrl_clk`` (500 MHz) from the same clock generator, ``ctrl_clk``
divided 2:1 from ``clk`` and rising with every second rising edge of ``clk``. The lane times every
path between the two clocks as synchronous over one core cycle, so the two clock pins must stay
within 10 ps of each other at every corner. The lane's constraints add these 10 ps to the
uncertainty of the paths between the clocks.

The insertion delay of each clock is given as the mean arrival of its edge at the lane's
registers, measured from the clock pin by the sign-off run. The SRAM clock pins are not counted.
The Liberty views also carry the earliest and latest register arrival as the clock tree path of
each clock pin, which a clock tree builder can read.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The port budgets below count from the mean register arrival, not from the clock pin. Your registers
on the other side of the ingress and egress ports must therefore be clocked at the arrival of
``clk`` at the lane's pin plus the lane's mean insertion delay, and those on the AXI4-Lite port at
the same point of ``ctrl_clk``. If a register that drives a lane input is clocked earlier than
that, it gains setup time and loses the same amount of hold time, and a register that takes a lane
output loses setup time instead. Either offset comes out of the time outside the lane. The lane
keeps its own port registers within 50 ps of its mean arrival for ``clk`` and within 100 ps for
``ctrl_clk``, as the last column shows.

Port budgets
------------

Every port has its own register next to its pin, apart from ``out_ready``, which drives the load
enable of the egress registers. No SRAM lies on a port path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside the lane, in and out
     - Inside the lane
   * - ingress ``in_*``
     - north
     - ``clk``, 1.0 ns
     - 400 ps
     - 600 ps
   * - egress ``out_*``
     - south
     - ``clk``, 1.0 ns
     - 400 ps
     - 600 ps
   * - AXI4-Lite ``axil_*``
     - west
     - ``ctrl_clk``, 2.0 ns
     - 1,100 ps
     - 900 ps

The minimum delay outside the lane is 0 ps, so the lane meets hold at its inputs and outputs
without any help from your side. The clock uncertainty of 30 ps for setup and 8 ps for hold is
spent inside the lane's part.

The arcs of the Liberty views count from the lane's clock pin. To compare them with the budgets,
the mean insertion delay of the corner is added to the setup constraint and taken from the hold
constraint and the clock-to-output delay, and the clock uncertainty, which the views leave out, is
added to each. Setup and clock-to-output must then stay within the budget inside the lane, and
hold at or below 0 ps. ``scripts/check_liberty.py`` applies this rule to the worst pin of each
interface, with the clock-to-output read at 5 fF, and fails on any miss or on any port, arc or
file that it cannot find.

.. include:: integration_tables.rst
   :start-after: .. begin ports
   :end-before: .. end ports

The views hold nominal delays of their corner, without the 5% on-chip variation of the lane's
sign-off, so the chip's own derates apply to them. Each view carries one clock-to-output delay, the
longest, so hold at your registers behind the lane's outputs is not in the views. The lane's
sign-off checks it against a minimum output delay of 0 ps, and release-1.0 met it by 39.1 ps at FF
(``out_data[87]``).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk`` domain. Both are active
low and asynchronous at the pins, and each is synchronized into its own domain by two flops, so
your resets need no timing relation to the clocks in functional operation. Keep the clock of the
domain running while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports that it closes
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``in_ready`` and ``out_valid``
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid``

You can reset either domain alone. What each reset clears is given in :doc:`interface`. The ports
close at the second edge of the domain's clock after its reset falls. ``in_ready`` rises no
earlier than the third ``clk`` edge after ``rst_n`` rises, and the AXI ready outputs no earlier
than the third ``ctrl_clk`` edge after ``ctrl_rst_n`` rises.

Test mode and scan
------------------

In functional operation hold ``test_mode`` and ``scan_en`` at 0. With ``test_mode`` at 1 the reset
synchronizers are bypassed and every clock gate is open. To shift, set ``scan_en`` to 1, bypass the
clock generator's divider and drive both clocks at 10 ns (100 MHz). The lane is signed off in the
functional mode and in scan shift, and no capture mode is timed on its own. In shift, every scan
and data port and both resets are timed as clocked ports with 3.0 ns outside the lane, in and out,
counted from the mean register arrival of their clock.

There are 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes ``clk`` and
``ctrl_clk`` flops. Every flop is on a chain apart from the four flops of the two reset
synchronizers. Each scan flop passes the chain on from its inverting output, so a chain of odd
length delivers its data inverted. ``scan_out`` is 0 whenever ``scan_en`` is 0.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The chain list with every flop in shift order is ``scan_chains.txt`` in the build folder, written
by ``flow/scan.tcl``.

Power
-----

The block's power pins are its own M8 and M9 straps of ``VDD`` and ``VSS``, built by the power
grid stage (``flow/3_pdn.tcl``). The M8 straps run from west to east and the M9 straps from north
to south across the core, at the positions below, measured from the block's lower left corner.
The lane's IR drop was measured with every M9 strap fed, so connect the chip grid to all of them.

.. include:: integration_tables.rst
   :start-after: .. begin power-straps
   :end-before: .. end power-straps

The static IR drop of each rail must stay within 3% of the supply, from the chip's supply to the
farthest cell. The two drops add, so the limit is shared between the lane and the chip grid. The
lane's share was measured from ideal supplies on its M9 pins, with the power of the workload run
at TT and the SRAMs at their full access rate (2.0 mW a bank, 3.0 mW for the 64x256 and 0.8 mW a
64x28). The SRAM power rests on their typical-only views and on those figures, so the lane's
drop is an estimate. The chip grid must drop no more than the remainder between its supply and
the lane's M9 pins.

.. include:: integration_tables.rst
   :start-after: .. begin power-ir
   :end-before: .. end power-ir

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

Every figure that involves the SRAMs rests on their typical-only views and is an estimate. That
covers the lane's internal timing to and from the banks, which sign-off derates by 10% at those
pins, its power and its IR drop. The port timing, the pins and the clock insertion delays do not
involve them.

The views of release-1.0 were written by the ``make handoff`` step of its ``make release``, from
the database that its sign-off passed, and its ``make check-handoff`` step passed on them
(``runs/release-1.0.rst``). No timing view
is written at TT, so the clock tree path at TT is not given. The IR drop was computed with the
power at TT only, and the drop at SS and FF was not measured. The lane has not been timed flat
inside the chip.

.. The tables are written by:
   python3 scripts/integration_tables.py --build build/urc_lane --run NAME --commit HASH
