route-5c: patch stage on route-5b's database, stopped in detailed routing
=========================================================================

route-5c ran the new patch stage (``flow/5_6_patch.tcl`` of 5ec0e2e) by hand at 14 threads on
route-5b's Vt-stage database, timed on route-5's extracted wires of the repair stage. Its
routing did not converge, and the run was stopped in its fourth try. It decided what the stage
may add and how it must route.

Explanation of the flow's hold figure
-------------------------------------

The final stage read hold +2.9 ps at FF on route-5b, where sign-off read -9.6 ps. The Vt stage
puts cells on RVT, and the final stage read the RVT views of buffers only, so the swapped logic
and flops went untimed. Read with all RVT views, the same database gives sign-off's figures::

    diag3_final setup at slow: WNS -24.7 ps, TNS -71.1 ps
    diag3_final hold at fast: WNS -9.6 ps, TNS -19.4 ps

The final stage and the hand-off views now read them (6bc5ab6). Sign-off's three corners read
one SPEF, the same as the flow's, so extraction plays no part in the gap.

Edits
-----

Two starts stopped before routing, and each gave a fix:

- The nearest fitting clock net took ``u_counters.command_seen[0]`` 130 ps earlier, and its scan
  input from ``scan_in[3]`` then missed setup by 36.6 ps. The SLVT pass then stopped on that
  path, because a port pin has no cell (``STA-2201``). A move now takes at most the setup slack
  into the group less 10 ps, and a nearer net is reached through BUFx4 stages (865931a).
- Moving port registers earlier made them launch earlier, and the next flop of each scan chain
  read hold -89 ps at FF. One HB1xp67 for each endpoint and pass left -61 ps after three
  passes. ``repair_timing -hold`` now runs first (5ec0e2e).

The third start made these edits, read before routing with the new nets unwired::

    late port group u_counters.command_seen\[0\]$_DFF_P_ joins clock net clock_skew_delay_net16512 behind 2 buffers, 79.4 ps earlier at slow, 82.7 at fast, 81.7 ps of setup room
    33 clock inputs of late port registers moved up the clk tree or to a nearby net (25), 1 buffers removed
    clock patch: 9 gate clones split
    setup patch: 17 repeaters, setup WNS -1.5 ps at slow
    split_far_loads: 4766 long nets examined, 17 split over 300.0 ps, 57 buffers inserted
    slew patch: 5 repeaters on 3 wires
    vt swap: 8 cells swapped, SLVT 5761 of 89743 cells (6.4%)
    [INFO RSZ-0032] Inserted 32 hold buffers.
    hold patch pass 1: 0 endpoints under 3 ps, 0 cells added, hold WNS 5.0 ps fast, 14.6 ps slow
    ECO placement: 131 new or resized cells legalized, 89644 held

Routing
-------

.. list-table::
   :header-rows: 1

   * - Try
     - Violations by round
     - End
   * - 1
     - none
     - ``DRT-1231 Pin u_readout.u_skid.g_entry\[1\].entry\[155\]$_DFF_P_/SE does not have access point``
   * - 2
     - 5,384, 1,372
     - ``DRT-1231`` on ``ingress_data[44]`` SI at the start of round 2
   * - 3
     - 6,634, 2,588
     - ``DRT-1231`` on ``u_decode.u_escape.classify_waiting[4]`` SI at the start of round 2
   * - 4
     - 7,847, 3,787, 3,483, 2,971, 2,807, 2,680, 2,627, 2,585, 2,564, 2,534, 2,478
     - stopped, about 2% fewer a round

Each failed try had destroyed the nets of the one cell that the router named, and the next try
stopped on another pin. The report of round 5 of the fourth try places 2,180 of its 2,680
violations at x 120 to 180 um and y 60 to 100 um, the block where route-6 stalled too. The net
that the slew step gave two repeaters (``net31867``, 85 um to ``place12714``) takes part in 269
of them, and the nets of the split buffers in 1,042.

Diagnosis and fix
-----------------

The densest block of the core takes no new cells. Slew is not patched in this stage any more
(aa58c5e). Against ``DRT-1231``, a failed
try frees the nets of every cell within 2 um of the pin, and the last of four tries lays every
signal wire again with the untouched clock nets kept. route-5d runs the stage so changed.

route-5d: the same stage without the slew step
----------------------------------------------

route-5d ran the patch stage of aa58c5e the same way on the same database. Its edits were those
of route-5c less the slew step, 60 new and 9 moved cells. Routing stopped on a pin without access
point twice, on the first two pins that route-5c had met, and the third try, with the nets of 215
cells around the second pin freed, ran all 64 rounds::

    try 1: DRT-1231 on u_readout.u_skid.g_entry[1].entry[155] SE, at pin access
    try 2: 3,211, 456, then DRT-1231 on u_decode.u_escape.classify_waiting[4] SI
    try 3: 4,943, 972, 748, 495, 414, 395, 378, ... 367 after round 64
    5_6_patch DRC markers: 367

The 367 markers lie in the same block, on the nets of the setup repeaters
(``long_wire_patch_net*``, ``net35057``, ``net11135``) and of the new clone
``u_segment.u_tab_gate.u_icg_split35_far``. The final stage, run by hand on this database, read::

    6_final setup at slow: WNS -204.1 ps, TNS -7055.6 ps
    6_final hold at fast: WNS -38.0 ps, TNS -107.7 ps
    clk clock-pin slew at slow: worst 185.1 ps at u_segment.tab_slot_data[41]$_DFF_P_/CLK, 16 of 13776 pins over 60 ps
    port window at slow: worst 40.0 ps from the mean 554.0 ps, 0 port registers over 50 ps
    port window at fast: worst 34.8 ps from the mean 349.2 ps, 0 port registers over 50 ps

The worst setup path runs through a repeater whose nets the router took around the block
(``_63446_/Y`` drives 55.2 fF with a 371.7 ps edge). No GDS was written and sign-off did not run.
Only the port window came out as intended. Every port register of ``clk`` lies within 40 ps of
the mean at both corners, where route-5 had 30 over 50 ps.

Conclusion
----------

A patch on the routed lane does not route in this block. Its incremental routes keep their
neighbours' wires, and the block has no room left for them. The patch stage is therefore out of
the default flow again, and ``6_final`` reads the Vt stage's database as in route-5b. Its edits
must move ahead of the repair stage's second route, which lays every signal wire again and
converged with 3,206 new cells in route-5. The port-group moves already sit there. The clone
split and the setup repeaters must keep out of this block, or the block must get more room at
placement.
