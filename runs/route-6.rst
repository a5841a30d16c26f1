route-6: repair stage with split far loads and kept clock wires, stopped in detailed routing
===========================================================================================

route-6 ran the repair stage of eab2299 on route-5's routed base (``5_3_route.odb`` of
e6b2887), at 14 threads, through ``make gds`` in a build folder that held route-5's stages up to
the first detailed route. The content stamps left every earlier stage alone. The second detailed
route did not converge, and the run was stopped after six rounds. Nothing after the repair stage
ran.

What changed against route-5 (eab2299)
--------------------------------------

- ``split_far_loads`` gives every net of four pins or more whose worst load edge on the
  extracted wires is over 200 ps a buffer for each group of far loads, at the group's centre.
  In route-5, 17 loads 60 to 85 um from their driver read 551 ps, where the repair's own
  buffering had put one buffer 14 um from the driver.
- The second route destroys every signal wire except those of the clock nets that no edit
  touched, so that the tree stays as hold repair saw it.
- A late port group that the climb leaves late joins an ungated clock net within 25 um whose
  arrival puts it inside the window.

Repair stage
------------

The edits did what they were written for::

    late port group u_counters.command_seen\[0\]$_DFF_P_ joins clock net clock_skew_delay_net16500, 131.7 ps earlier at slow, 110.3 at fast
    43 clock inputs of late port registers moved up the clk tree or to a nearby net (25), 24 buffers removed
    split_far_loads: 4785 long nets examined, 672 split over 200.0 ps, 1258 buffers inserted
    [INFO RSZ-0032] Inserted 178 hold buffers.
    ECO placement: 4491 new or resized cells legalized, 86212 held
    slew repair on global routes: 109 pins over the limit before, 46 after
    ECO routing: 76247 signal wires destroyed, 7585 of 7663 clock nets kept

Every group of late port registers found a place, against 30 registers left late in route-5.
Against route-5's 3,206 new cells, the stage added 4,476.

Second detailed route
---------------------

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - route-5, violations
     - 55,086
     - 18,361
     - 16,874
     - 3,939
     - 1,727
     - 1,118
   * - route-6, violations
     - 78,738
     - 29,325
     - 23,997
     - 19,177
     - 18,231
     - 17,798

After round 5 the count had fallen by 2% a round, so the run was stopped at 1 h 4 min of
routing. The report of round 5 places the violations in one block of the core::

    10754 on Layer M2, 3226 on M4, 2807 on M3, the rest on V2 to M7
    7273 Lef58EolKeepOut, 6266 Short, 1891 Lef58SpacingEndOfLine, 1727 Metal Spacing
    x 100 to 180 um, y 60 to 100 um: 17,563 of 17,798

This block holds the segment stage's slot registers and the long-wire buffers that drive them.
4,627 of the violations involve the nets of the new split buffers, and most of the rest are M2
spacing between the signal nets around them. The kept clock wires are in 254.

Diagnosis
---------

The split buffers went where the far loads are, and the far loads of these nets are the densest
block of the lane. A threshold of 200 ps split 672 nets, and only 46 of them were over the limit
of 320 ps, so most of the buffers bought margin where the metal had none. The kept clock wires are not the
cause. They take part in 1.4% of the violations.

Next
----

The repair stage's threshold goes back above the limit, or the split moves to the patch stage
after the second route, where only the nets still over the limit are split (17 nets with 57
buffers on route-5b's database at 300 ps). The patch stage was run next on route-5b's database
(route-5c).
