route-12: the registered end-of-beat flag to GDS, and full sign-off
===================================================================

route-12 continues place-10 (``runs/route-9.rst``) on the RTL of 1f86d2e, the frozen RTL. Its
stages up to the first detailed route ran at 6 threads under the scripts of 053e791, its repair
stage and everything after it at 14 threads from ``make gds BUILD_DIR=... THREADS=14`` under
27e0a61, which differ from 053e791 only in the repair stage's hot-block relief (not triggered
here) and in records. The repair stage ran twice: the first run was stopped in round 2 of its
second route when its session ended, and the second repeated its counts exactly.

Global route
------------

The global route of place-10's clock tree ended without overflow on any layer
(``reports/5_2_grt_usage.rpt``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1024450        402970           39.34%             0 /  0 /  0
    M3             1328504        326611           24.58%             0 /  0 /  0
    M4             1234227        439745           35.63%             0 /  0 /  0
    M5             1347277        101251            7.52%             0 /  0 /  0
    M6             1070248        330770           30.91%             0 /  0 /  0
    M7             1083241          5677            0.52%             0 /  0 /  0
    Total          7087947       1607024           22.67%             0 /  0 /  0

Second detailed route
---------------------

The router's end-of-round counts (``DRT-0199``):

::

    49968  13821  11575  1256  370  238  84  35  19  18  14  14  0      (route-12, rounds 0 to 12)
    58638  19394  18217  3558 1862 1116 776 676 476  434 296 323 232 ... 192 after round 15 (route-8)
    [INFO DRT-0267] cpu time = 06:07:54, elapsed time = 00:35:01, memory = 18163.53 (MB), peak = 22059.10 (MB)
    5_4_eco DRC markers: 0
    5_4_eco utilization: 54.3% (88621 cells, 13276 um2, macros 12968 um2, core 48351 um2)

The lane routed clean in 13 rounds and 35 minutes, against route-5's 33 rounds. With the ready
chain gone, placement no longer packs the segment stage's enable logic as tightly, and the first
route already left only 25 violations, none in the write-side mux above banks 5 and 6 where
route-8 and route-11 stalled.

Vt stage
--------

::

    5_5_vt_before setup at slow: WNS -0.5 ps, TNS -0.5 ps
    5_5_vt_before hold at fast: WNS 2.7 ps, TNS 0.0 ps
    flop swap pass 1: 0 flops to SLVT, setup WNS 0.0 ps
    vt pass: SLVT 3953 of 88621 cells (4.5%)
    6_final setup at slow: WNS 0.0 ps, TNS 0.0 ps
    6_final hold at fast: WNS 2.7 ps, TNS 0.0 ps
    6_final electrical violations: 30

The repair stage's sizing, buffering and 752 hold buffers took setup from -15.7 ps after its SLVT
swap to -0.5 ps on the second route's wires, and the Vt stage's first SLVT swap closed it.

Names that every netlist reader refused
---------------------------------------

The first ``signoff run`` on this database ended in errors at rtl, structure, crossings, equiv,
power, ir and gatesim, and failed parasitics; the project's scan shift, four-state and read-out
checks failed to compile the netlist:

::

    ERROR: Cannot add cell `\u_context.u_park_gate.enable_entree1_1' because a signal with the
    same name was already created at .../layout/final.v:71934.7-71934.46!
    fail SS: 372 of 90166 loaded nets have no or partial parasitics (unrouted or open?):
    u_context.u_park_gate.enable_entree1_1, ...

The enable trees that the placement stage builds (``flow/clock_gate_split.tcl``, first in
route-8's scripts) give each buffer and its output net one name, and Verilog holds nets and
instances in one namespace; route-5e's scripts had no enable trees. The final stage now renames
every instance that shares a net's name (815883d: ``Renamed 372 instances that shared a net's
name``) before it writes the database, DEF and netlist. Only names change. The tree builder
itself still names both alike; changing it would rebuild the lane from placement.

Sign-off of route-12
--------------------

``signoff run signoff/urc_lane.toml -j 10 --record`` on the renamed database (815883d):

::

    SIGNOFF OPEN urc_lane (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/shift/FF: -0.002701 ns (at least 0), rst_n to u_clk_reset.stage1$_DFF_P_/D
    fail slew/func/TT: 112.06 ps (at most 60), u_clk_reset.stage1$_DFF_P_/CLK; 2 of 14162 pins over
    fail slew/func/FF: 30 pins over; worst _67808_/C1 0.3562 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5e (e6b2887)
     - route-12 (1f86d2e)
   * - Setup at SS, func
     - -4.6 ps, 1 endpoint
     - +0.03 ps (TT +202.2 ps, FF +304.5 ps)
   * - Hold, func
     - -6.7 ps at FF, 3 endpoints
     - +2.7 ps at FF, +12.4 ps at TT, +23.3 ps at SS
   * - Hold, shift
     - -6.7 ps at FF
     - -2.7 ps at FF and -0.3 ps at SS, one endpoint (``rst_n`` to the reset synchronizer)
   * - Port-register spread
     - 106.9 ps at SS, 30 of 572 over
     - met at every corner (53.6 ps reported as ``port_skew_ns``)
   * - Clock-pin slew at TT
     - 68.9 ps, 8 pins over 60 ps
     - 112.1 ps, 2 pins over (``u_clk_reset.stage1``, ``u_rotate.u_fetch_gate.u_icg``)
   * - Signal slew over 320 ps
     - 118, 123 and 137 pins at SS, TT and FF; worst 541.1 ps
     - 13, 14 and 30 pins; worst 356.2 ps, all on four long-wire nets
   * - Router violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass (drc on 108 of 540 windows, as the command draws them)
   * - IR drop, power
     - 2.1%, 147.6 mW
     - 2.1%, 145.3 mW (SRAM power from Liberty only: an estimate)
   * - Cells, cell area
     - 89,654, 13,266.5 um2
     - 88,621, 13,275.9 um2
   * - Wire length
     - 969,435 um
     - 950,913 um

The project's checks on the same database all pass: the scan shift through 8 chains (14,158
flops), the four-state reset simulation, floorplan, SLVT at 4.5% (3,953 of 88,621 cells), clock
balance (ctrl_clk against clk -0.4 ps at SS, -3.0 ps at FF), the read-out latency of 3 cycles on
all 16 banks on the RTL and on the final netlist, and 18 cycles a URI with dot segments.

Every figure that touches the SRAM macros rests on their typical-only views and is an estimate.

The reset path in shift
-----------------------

In shift the tester drives ``rst_n`` on ``clk``'s mean arrival, and the path to the reset
synchronizer's first stage is timed for hold; the functional constraints take it out of hold, so
no repair in the flow saw it. Its capture clock comes late, through a skew-balancing delay buffer
and a long ``max_length`` wire (361 ps at FF, against a reference register at 307 ps):

::

    0.3070 v input external delay
    0.3222 v wire2378/Y (BUFx10_ASAP7_75t_L)
    0.3478 v place14202/Y (BUFx3_ASAP7_75t_L)
    0.3830 v u_clk_reset.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
    0.3857   data required time
   -0.0027   slack (VIOLATED)

The Vt stage now takes the two buffers of that path one Vt step slower (``slow_port_buffers``:
LVT to RVT, same footprint, no wire changed). On route-12's wires, in an OpenROAD session with
the shift constraints read by hand, the data arrival at FF grew by 7.0 ps (slack from +33.8 to
+40.8 ps in that session, whose reference register differs from sign-off's). The path has 1 ns
to spare for setup in func and 3 ns in shift. No ``signoff run`` has yet timed this change on
route-12's database alone.

route-12p: the patch stage on route-12's routed database
--------------------------------------------------------

The patch stage (``flow/5_6_patch.tcl``, rewritten for route-12's misses) reads the Vt stage's
database and the repair stage's extracted wires, and:

- puts a BUFx8 beside each register or clock-gate clock pin that reads over 90 ps at SS on a
  buffer-driven tree net (the tree's own buffer inputs are left alone, since a buffer there moves
  whole branches; a first draft that took them too would have put 21 buffers into the tree's
  upper levels and was stopped before routing);
- splits the far loads of signal nets whose worst load edge reads over 300 ps (``split_far_loads
  300 12 15``, the repair stage's procedure);
- swaps failing setup paths to SLVT and repairs hold with delay cells at a 2 ps margin.

::

    buffer_slow_clock_sinks: clknet_leaf_624_clk, 1 sinks up to 107.4 ps, buffer at (39.5, 18.2)
    buffer_slow_clock_sinks: net15709, 1 sinks up to 114.4 ps, buffer at (180.3, 13.1)
    split_far_loads: 4718 long nets examined, 4 split over 300.0 ps, 12 buffers inserted
    5_6_patch_edited setup at slow: WNS 0.0 ps, TNS 0.0 ps
    5_6_patch_edited hold at fast: WNS -9.8 ps, TNS -9.8 ps
    5_6_patch_edited electrical violations: 0
    [INFO RSZ-0032] Inserted 1 hold buffers.

The later clock at the synchronizer's first stage cost hold into its second stage (-9.8 ps), and
one delay cell mended it. The figures after the edits read the new nets on placed estimates.

The first try (4 threads, in a separate build folder) routed only the nets of the 15 new cells
over everyone else's wires, as the patch stage of route-5c did. The router went from 502
violations to 115, 94, 79 and then held at 77 for 57 rounds (46 shorts and 21 end-of-line
keep-outs, between the split nets and wires that it left in place), and the stage stopped on its
marker check. The stage now destroys every signal wire and routes the lane again from its global
routes, as the repair stage does, and a second Vt pass (``5_7_vt``, the Vt stage's script on the
patch stage's database and extracted wires) follows it before the final stage (da788bb).

The second try (da788bb, 14 threads, ``make gds`` in route-12's folder) routed the lane afresh:

::

    49849  13707  11668  1218  326  153  96  40  40  0      (rounds 0 to 9)
    [INFO DRT-0267] cpu time = 05:24:27, elapsed time = 00:29:42, memory = 18612.34 (MB), peak = 21958.66 (MB)
    5_7_vt_before setup at slow: WNS -13.6 ps, TNS -44.1 ps
    vt swap: 32 cells swapped, SLVT 3985 of 88636 cells (4.5%)
    hold vt swap: 1 cells slowed by one Vt step
    5_7_vt setup at slow: WNS 0.0 ps, TNS 0.0 ps
    5_7_vt hold at fast: WNS 7.7 ps, TNS 0.0 ps
    5_7_vt electrical violations: 0

Its ``signoff run`` (639fb64) ended ``SIGNOFF FAIL``: the only failure was the pending row for
electrical, since nothing failed under it any more (``nothing fails under the pending row
urc_lane:electrical: remove the row``). Setup at SS was met by 0.03 ps, hold in func by +7.7 ps
at FF, and signal slew everywhere. Three things stayed open:

- **Hold in shift** on ``rst_n`` into the synchronizer's first stage went from -2.7 to -24.0 ps
  at FF (-20.8 ps at SS): the new buffer beside that stage's clock pin clocks it later, and the
  Vt step on the path's two buffers (about 7 ps) did not make up for it. A later capture clock
  costs hold; the stage had been written on the opposite assumption.
- **Clock-pin slew:** the two pins were mended, and another came over, ``event_count_error`` at
  70.7 ps at TT (80.0 ps at SS on a leaf net of the tree, under the stage's 90 ps threshold).
- **Port-register spread:** ``u_clk_reset.stage2`` at 584.3 ps against a mean of 526.5 ps at SS
  (57.8 ps, 51.4 ps at TT, against 50 ps). Its leaf buffer hangs on the same long
  ``max_length`` wire as the synchronizer's first stage, whose edges reach 87 to 114 ps at the
  five leaf buffers' inputs.

The project's checks on that database all passed, and CI passed on a fresh clone of 639fb64.
The patch stage then took two HB4xp67 delay cells ahead of the synchronizer's first stage
(ebf48ac), and the rename moved ahead of the patch stage's edits (2387bb2): before it, the SPEF
of every stage up to the patch gave the 372 enable-tree nets no parasitics in the flow's own
timing (``STA-1652``), though sign-off, which reads the final, renamed database, timed them.

The third try (a1ba27f, 14 threads) took the two delay cells, buffered every register clock pin
over 65 ps at SS on a buffer-driven tree net (five, among them ``event_count_error`` at 79.7 ps),
read its SPEF with the enable-tree nets' parasitics, and routed the lane afresh:

::

    Renamed 372 instances that shared a net's name
    buffer_slow_clock_sinks: 5 buffers
    split_far_loads: 4718 long nets examined, 4 split over 300.0 ps, 12 buffers inserted
    [INFO RSZ-0032] Inserted 3 hold buffers.
    49655  13776  11646  1307  394  148  69  40  27  20  15  11  11  0      (rounds 0 to 13)
    [INFO DRT-0267] cpu time = 04:51:21, elapsed time = 00:30:09, memory = 19112.08 (MB), peak = 21792.26 (MB)
    5_7_vt_before setup at slow: WNS -18.0 ps, TNS -109.2 ps
    vt swap: 31 cells swapped, SLVT 3984 of 88643 cells (4.5%)
    slow_port_buffers: eco_delay32998 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_R
    6_final setup at slow: WNS 0.8 ps, TNS 0.0 ps
    6_final hold at fast: WNS 0.1 ps, TNS 0.0 ps
    6_final electrical violations: 0

Sign-off of route-12p
---------------------

``signoff run --record`` on the third try's database meets slack in both modes at every corner,
signal slew and the clock-pin slew. Its first run (4db9fef) ended in ``SIGNOFF FAIL`` only on
the pending row for slack, which no longer failed, and the row was taken out (5a71e3b). The run
again on 5a71e3b reads:

::

    SIGNOFF OPEN urc_lane (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.059547 ns (at most 0.05), u_clk_reset.stage2$_DFF_P_/CLK at 0.5852,
         mean 0.5256; 1 of 572 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - route-12p
   * - Setup at SS, TT, FF (func)
     - +0.03, +202.2, +304.5 ps
     - +0.8, +195.2, +290.6 ps
   * - Hold at SS, TT, FF (func)
     - +23.3, +12.4, +2.7 ps
     - +20.5, +9.5, +0.06 ps
   * - Hold at SS, TT, FF (shift)
     - -0.3, +1.5, -2.7 ps
     - +20.5, +9.5, +0.06 ps
   * - Clock-pin slew at TT
     - 112.1 ps, 2 pins over 60 ps
     - met
   * - Port-register spread of ``clk``
     - met
     - 59.5 ps at SS and 52.7 ps at TT, one register (``u_clk_reset.stage2``)
   * - Signal slew over 320 ps
     - 13, 14 and 30 pins
     - none
   * - Cells, SLVT
     - 88,621, 4.5%
     - 88,643, 4.5% (3,984)

The worst setup path at SS runs from ``u_rotate.lane[0]`` to ``u_banks.write_slice_data[229]``
through a chain of SLVT AO21 and NOR2 gates (+0.8 ps), and the worst hold path at FF from
``u_banks.write_first_data[16]`` to ``u_rotate.previous_slice_data[226]`` (+0.06 ps). The
margins are thin: both are met, and neither leaves room for a later change of wires.

The project's checks all pass on this database: scan shift through 8 chains, the four-state
reset simulation, floorplan, Vt mix, clock balance, read-out latency on the RTL and the final
netlist, and 18 cycles a URI with dot segments.

The port register left open
---------------------------

The synchronizer's second stage is clocked from leaf buffer ``clkbuf_leaf_53_clk_regs``, one of
five leaves at the far end of a 66 um ``max_length`` clock wire whose edges reach 87 to 114 ps at
the leaves' inputs, so those leaves' registers come late. The repair stage's climb of late port
registers never judged it: its list of port registers took only the worst path to each output,
and this register drives ``in_ready`` beside others whose paths there are longer. It reads
59.5 ps at SS and 49.4 ps at FF on route-12p's final wires in the flow's own timing, as in
sign-off.

route-12q: the port stage
-------------------------

route-12q adds one stage, ``5_8_port``, between the second Vt pass and the final stage, run by
``make gds BUILD_DIR=... THREADS=14`` in route-12's folder, where every earlier stamp held. It
finds the port registers again by walking back from every output through the logic to the
registers that start it (680 registers of ``clk``, against 671 before), and treats those that
lie more than 40 ps after the mean at SS or FF.

First try: a nearby clock net (never committed)
    The stage reused the repair stage's move onto a nearby clock net:

    ::

        late port group u_clk_reset.stage2$_DFF_P_ joins clock net clock_skew_delay_net17364
            behind 0 buffers, 48.2 ps earlier at slow, 35.3 at fast, 672.9 ps of setup room

    Only the two changed clock nets were routed again, over the wires of all others. The
    router first stopped on a pin that no edit touched (``DRT-1231``, ``Pin
    u_segment.tab_fast_step\[34\]$_DFF_P_/SE does not have access point``); with that cell's
    nets freed, it went from 39 violations to 1 in one round and held there for 63 rounds.
    Freeing the two nets of the report, and then every net of fewer than 21 pins on the cells
    within 4 and 8 um of the marker (581 and 1,077 nets), left the same marker each time:

    ::

        violation type: Short
            srcs: net:u_banks.g_bank\[5\].u_bank.read_data\[5\] net:clock_skew_delay_net17364
            bbox = (185.5080, 15.9510) - (185.5260, 16.0130) on Layer M3

    The DEF of the unclean database shows why: the incremental global route gave the clock net
    a path that the router followed 13 um along M2 at y = 18.8 um from its driver and then down
    an M3 column at x = 185.517 um, 36 nm beside the M3 stub that joins the two pins of
    ``read_data[5]``. No amount of freed wire moved that guide.

Second try: SLVT on the clock path (3a0ec8a)
    The stage now swaps the buffers of the late register's clock path to SLVT, from the leaf
    up, until it is within 40 ps at SS and FF, and undoes any swap that would cost worst setup
    or hold. A swap keeps the footprint and the pins, so no wire changes and the patch stage's
    extraction still holds:

    ::

        late port register u_clk_reset.stage2$_DFF_P_: 59.5 ps after the mean at slow, 49.4 at fast
          clkbuf_leaf_53_clk_regs BUFx12_ASAP7_75t_L to SLVT: 49.3 ps at slow, 44.8 at fast; setup 0.81, hold 0.06 (fast) and 20.53 (slow) ps
          max_length15704 BUFx16f_ASAP7_75t_L to SLVT: 45.2 ps at slow, 43.5 at fast; setup 0.81, hold 0.06 (fast) and 20.53 (slow) ps
          clock_skew_delay18871 BUFx4_ASAP7_75t_L to SLVT: 37.8 ps at slow, 40.7 at fast; setup 0.81, hold 0.06 (fast) and 20.53 (slow) ps
          clkbuf_3_1_0_clk_regs BUFx12_ASAP7_75t_L to SLVT: 31.1 ps at slow, 38.7 at fast; setup 0.81, hold 0.06 (fast) and 15.05 (slow) ps
        speed_late_port_clocks: 4 clock buffers swapped to SLVT, 0 port registers still over 50.0 ps
        6_final setup at slow: WNS 0.8 ps, TNS 0.0 ps
        6_final hold at fast: WNS 0.1 ps, TNS 0.0 ps

    The fourth buffer moves a larger branch, and hold at SS falls from +20.5 to +15.0 ps (from
    ``u_readout.read_tag[16]``, on the same leaf, to ``u_readout.u_skid.read_select[0]``).

    The stage's guard was seen to fail once: on route-12p's database, with the climb barred from
    every buffer (at most 0 registers below a swapped buffer, a session run by hand with the
    stage's procedures), it ended in an error:

    ::

        late port register u_clk_reset.stage2$_DFF_P_: 59.5 ps after the mean at slow, 49.4 at fast
          stops below clkbuf_leaf_53_clk_regs, which drives more than 0 registers
        speed_late_port_clocks: 0 clock buffers swapped to SLVT, 1 port registers still over 50.0 ps
        Error: guard.tcl, 15 5_8_port: 1 port registers stay over the 50 ps window

Sign-off of route-12q
---------------------

``signoff run signoff/urc_lane.toml --record`` on the database of 3a0ec8a, with the clocks row
taken out of ``signoff/pending``:

::

    PASS  clocks       16 of 16 items passed, 903 s
    SIGNOFF PASS urc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port-window items of its ``report.json``:

::

    port_skew/func/SS/clk  pass  0.031116 ns (at most 0.05), u_clk_reset.stage2$_DFF_P_/CLK at 0.5567, mean 0.5256; 0 of 572 port registers over
    port_skew/func/TT/clk  pass  0.034954 ns (at most 0.05), u_clk_reset.stage2$_DFF_P_/CLK at 0.435, mean 0.4; 0 of 572 port registers over
    port_skew/func/FF/clk  pass  0.038728 ns (at most 0.05), u_clk_reset.stage2$_DFF_P_/CLK at 0.3667, mean 0.328; 0 of 572 port registers over

Setup is +0.8 ps at SS, +195.2 ps at TT and +290.6 ps at FF; hold is +15.0 ps at SS, +9.5 ps at
TT and +0.06 ps at FF, alike in func and shift. Power reads 145.3 mW and IR drop 2.1%, both
estimates since the SRAMs have typical views only. The project's checks all pass on this
database: scan shift through 8 chains (14,158 flops), the four-state reset simulation,
floorplan, SLVT at 4.5% (3,988 of 88,643 cells), clock balance (-0.5 ps at SS, -3.3 ps at FF),
read-out latency on the RTL and the final netlist (3 cycles on all 16 banks), and 18 cycles a
URI with dot segments.

What is left
------------

Nothing fails in sign-off. The margins stay thin: setup +0.8 ps at SS and hold +0.06 ps at FF,
so any later change of wires needs the Vt passes again. The SRAM figures rest on typical-only
views and are estimates.
