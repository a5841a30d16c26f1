Runs
====

Each row is one run of the flow that decided something. Setup figures are at SS with 5% OCV and
30 ps of uncertainty in the ``func`` mode, hold figures at FF. Every figure rests on the
typical-only SRAM views for the macros' pins, so it is an estimate there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 99d50dd
     - placement, ideal clocks
     - -388.3
     - -43,251
     - not run
     - not run
     - not run
     - 7,800 (48.5% with macros)
     - :doc:`place-1`
   * - place-2
     - f65df6e
     - placement with setup repair, ideal clocks
     - -117.9
     - -10,685
     - -18.5 (placement only)
     - not run
     - not run
     - 8,505 (48.1% with macros)
     - :doc:`place-2`
   * - place-3
     - f6ff622
     - placement with setup repair, ideal clocks
     - -1.6
     - -1.6
     - -18.7 (placement only)
     - not run
     - not run
     - 8,719 (47.2% with macros)
     - :doc:`place-3`
   * - place-4
     - f576e6d
     - placement with scan and setup repair, ideal clocks
     - -2.1
     - -2.1
     - -14.0 (placement only)
     - not run
     - not run
     - 9,824 (47.6% with macros)
     - :doc:`place-4`
   * - cts-1
     - f576e6d (scripts), RTL of place-3
     - clock tree with setup and hold repair
     - -239.8 (-138.0 without the reset artefact)
     - -4,717
     - -2.1
     - global route stopped
     - not run
     - 10,098 (50.2% with macros)
     - :doc:`cts-1`
   * - cts-2
     - f576e6d, THREADS=6
     - clock tree with setup and hold repair, on place-4 (scan)
     - -292.5 (-199.0 without the reset artefact)
     - -22,342
     - -109.2
     - not run
     - not run
     - 11,491 (51.1% with macros)
     - :doc:`cts-2`
   * - cts-3
     - f576e6d (place-4), scripts of this session
     - clock-tree trials without repair
     - see record
     - see record
     - see record
     - not run
     - not run
     - see record
     - :doc:`cts-3`
   * - place-5
     - b12536d
     - placement with gate clones and a 70 ps gate clock lead, ideal clocks
     - -95.1
     - -3,493
     - -14.0 (placement only)
     - not run
     - not run
     - 10,086 (48.1% with macros)
     - :doc:`place-5`
   * - cts-4
     - b12536d (scripts 5a93467), THREADS=4
     - clock tree with setup and hold repair, on place-5
     - -138.5
     - -37,898
     - -18.6
     - 468 (grt-1)
     - not run
     - 11,419 (50.9% with macros)
     - :doc:`place-5`
   * - place-6
     - 5a93467
     - placement, as place-5
     - -56.4
     - -13,358
     - -14.0 (placement only)
     - not run
     - not run
     - 10,128 (48.1% with macros)
     - :doc:`place-5`
   * - place-7
     - e6b2887
     - placement, as place-5, with the decode skid
     - -30.8
     - -2,102
     - -13.8 (placement only)
     - not run
     - not run
     - 10,566 (48.7% with macros)
     - :doc:`place-5`
   * - cts-5
     - e6b2887 (scripts 5d5a982), THREADS=7
     - clock tree with setup and hold repair, on place-7
     - -112.0
     - -56,376
     - -27.0
     - see grt-3
     - not run
     - 12,063 (51.8% with macros)
     - :doc:`route-1`
   * - grt-2
     - e6b2887 (scripts 440eca1), THREADS=8
     - global route of cts-5, clocks on M2 to M7; stopped in setup repair
     - -335.7 (before repair)
     - -118,698
     - -155.3
     - 0 after 10 extra rounds
     - not run
     - 12,063
     - :doc:`route-1`
   * - grt-3
     - e6b2887 (scripts 59e1f02), THREADS=14
     - global route of cts-5, clocks on M4 to M7, no repair
     - -318.0 (no repair)
     - -101,105
     - -145.4
     - 0 after 10 extra rounds
     - not run
     - 12,063
     - :doc:`route-1`
   * - route-1
     - e6b2887 (scripts 59e1f02), THREADS=14
     - detailed route of grt-3, unfinished at round 12
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 96 after round 11
     - 12,063 before fill
     - :doc:`route-1`
   * - cts-6
     - e6b2887 (scripts after 5e1e593), THREADS=7
     - clock tree of place-7 with a tree under each gate; stopped in the ctrl_clk balancing
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
     - :doc:`cts-6`
   * - place-8
     - e6b2887 (scripts after 5e1e593), THREADS=7
     - placement with gates split to 8 registers on ICGx4
     - -53.3
     - -10,458
     - -13.8
     - not run
     - not run
     - 11,165
     - :doc:`cts-6`
   * - cts-7
     - e6b2887 (scripts after 5e1e593), THREADS=7
     - clock tree of place-8, repaired
     - -87.3
     - -43,149
     - +5.4 (9,269 hold buffers)
     - not run
     - not run
     - 12,785
     - :doc:`cts-6`
   * - cts-8
     - e6b2887 (scripts after 5e1e593), THREADS=7
     - as cts-7 with a 28 ps delay step; no gain, not kept
     - -101.7
     - -56,074
     - +5.5 (9,020 hold buffers)
     - not run
     - not run
     - 12,678
     - :doc:`cts-6`
   * - grt-4
     - e6b2887 (scripts after 5e1e593), THREADS=7
     - global route of cts-7 before repair; crashed in its first clock pass
     - -189.1 (no repair)
     - -78,670
     - -134.3
     - 0
     - not run
     - 12,785
     - :doc:`cts-6`
   * - grt-5, grt-6
     - e6b2887 (scripts after 5e1e593), THREADS=14
     - global route of cts-7; clock pass stopped (too slow), then EST-0104
     - -189.1 (no repair)
     - -78,670
     - -134.3
     - 0
     - not run
     - 12,785
     - :doc:`cts-6`
   * - grt-7
     - e6b2887 (scripts after ff8213b), THREADS=14
     - global route of cts-7; clock pass stopped by EST-0104
     - -189.1 (no repair)
     - not reached
     - -134.3
     - 0
     - not run
     - 12,785
     - :doc:`cts-6`
   * - grt-8
     - e6b2887 (scripts 18a65bd), THREADS=14
     - SRAMs hung on the register tree, global route; stopped after the ctrl_clk pass overshot
     - -188.6 (no repair)
     - not reached
     - -43.5
     - 0
     - not run
     - 12,785
     - :doc:`cts-6`
   * - grt-9
     - e6b2887 (scripts ecccdaf), THREADS=14
     - global route of cts-7 with SRAMs on the register tree, clock pass and repair
     - -159.2
     - -75,480
     - -25.1
     - 0
     - not run
     - 12,912
     - :doc:`cts-6`
   * - route-2
     - e6b2887 (scripts ecccdaf), THREADS=14
     - detailed route, extraction, GDS and full sign-off of grt-9
     - -210.0 (sign-off)
     - -108,500 (sign-off)
     - -24.5 (func FF); -50.1 (shift SS)
     - 0
     - 0
     - 12,912
     - :doc:`route-2`
   * - route-3
     - e6b2887 (scripts 61a6683), THREADS=14
     - repair on extracted wires, second detailed route, GDS and full sign-off of route-2
     - -97.8 (sign-off)
     - -1,036 (sign-off)
     - -65.4 (func FF); -82.8 (shift FF)
     - 0
     - 0
     - 13,242
     - :doc:`route-3`
   * - route-4
     - e6b2887 (scripts a5c57f7), THREADS=14
     - repair on extracted wires, second detailed route, SLVT pass, GDS and full sign-off of route-2
     - -31.8 (sign-off)
     - -155 (sign-off)
     - -20.6 (func and shift FF)
     - 0
     - 1
     - 13,242
     - :doc:`route-4`
   * - route-5
     - e6b2887 (scripts 3640f0d to the first route, 412ef89 after it), THREADS=14
     - rebuild from an empty build folder; repair on extracted wires with slew repair of new nets, second detailed route, Vt pass for setup, slew and hold, GDS and full sign-off
     - -24.7 (sign-off)
     - -71 (sign-off)
     - -19.7 (func and shift SS); -19.6 (FF)
     - 0
     - 0
     - 13,266
     - :doc:`route-5`
   * - route-5b
     - e6b2887 (route-5's metal; Vt, final and GDS stages of fcf0935), THREADS=14
     - hold Vt pass with launching flops on route-5's repair-stage database, GDS and full sign-off
     - -24.7 (sign-off)
     - -71 (sign-off)
     - met at SS; -2.2 (TT); -9.6 (FF), func and shift
     - 0
     - 0
     - 13,266
     - :doc:`route-5`
   * - route-6
     - e6b2887 (route-5's routed base; repair stage of eab2299), THREADS=14
     - repair with split far loads (672 nets), kept clock wires and rehomed port groups; second detailed route stopped after 6 rounds (17,798 violations, not converging)
     - not reached
     - not reached
     - not reached
     - 0
     - 17,798 (round 5)
     - not reached
     - :doc:`route-6`
   * - route-5c
     - e6b2887 (route-5b's database; patch stage of 5ec0e2e), THREADS=14
     - patch stage: late port groups, 9 clone splits, 17 setup repeaters, slew split and repeaters, hold repair; routing stopped in its fourth try (DRT-1231 in three, then 2,478 violations after 11 rounds)
     - -1.5 (before routing, new nets unwired)
     - not reached
     - +5.0 (before routing)
     - 0
     - 2,478 (round 10)
     - not reached
     - :doc:`route-5c`
   * - route-5d
     - e6b2887 (route-5b's database; patch stage of aa58c5e), THREADS=14
     - patch stage without the slew step: routing ends with 367 DRC markers after 64 rounds (DRT-1231 in two tries); final stage by hand, no GDS
     - -204.1 (flow, extracted, shorts in place)
     - -7,056 (flow)
     - -38.0 (flow, FF)
     - 0
     - 367
     - 13,275
     - :doc:`route-5c`
   * - route-5e
     - e6b2887 (route-5's metal; Vt, final and GDS stages of b066b48), THREADS=8
     - SLVT flops on failing setup paths and SLVT skew delay buffers on failing hold captures, GDS and full sign-off
     - -4.6 (sign-off)
     - -4.6 (sign-off)
     - -6.7 (func and shift FF); +3.5 (TT); +17.2 (SS)
     - 0
     - 0
     - 13,266
     - :doc:`route-5e`
   * - place-6
     - 7d87fcb RTL, scripts of 7d87fcb, THREADS=14
     - placement, routability-driven and timing-driven; stopped at the clock tree
     - -341.6
     - -172,729.9
     - -14.1
     -
     -
     -
     - :doc:`route-7`
   * - place-7
     - 7d87fcb RTL, timing-driven placement only, THREADS=14
     - placement; stopped at the clock tree
     - -300.6
     - -90,192.5
     - -15.9
     -
     -
     -
     - :doc:`route-7`
   * - place-8, route-7
     - 7d87fcb RTL, scripts of 4068ace, THREADS=14
     - segment stage padded at placement; second detailed route stopped in round 9 with 8,219 violations
     - -104.9 (placement); -284.1 (after the first route)
     - -45,322.5 (placement); -133,230.3 (after the first route)
     - -11.6 (after the first route)
     - 0
     - 8,219 (stopped)
     -
     - :doc:`route-7`
   * - place-9, route-8
     - 7d87fcb RTL, scripts of 7222b71, THREADS=14
     - global placer padded again, enable trees; first route 379 violations after 8 rounds; second route still running at 192 violations after round 15 when landed
     - -262.3 (placement); -298.6 (global route); -307.8 (after the first route)
     - -122,889.2 (placement); -228,231.6 (global route); -240,609.4 (after the first route)
     - -15.7 (after the first route)
     - 0
     - 379 (first route)
     -
     - :doc:`route-8`
   * - route-9
     - 7d87fcb RTL, route-8's first route, scripts of 29bf321, THREADS=7
     - hot block spread (``HOT_STRETCH`` 0.8), incremental global route of 16,233 nets; second route stopped in round 1 after 123,273 violations in round 0
     - -127.4 (repair stage, after the SLVT swap)
     - -32,112.7 (same)
     -
     - 0
     - 123,273 (round 0, stopped)
     -
     - :doc:`route-9`
   * - route-10
     - 7d87fcb RTL, route-8's first route, scripts of 29bf321, THREADS=7, ``HOT_PAD`` 2
     - hot block padded, incremental global route of 8,471 nets; second route stopped in round 4 after 20,917 violations in round 3
     - -127.4 (same)
     - -32,112.7 (same)
     -
     - 0
     - 20,917 (round 3, stopped)
     -
     - :doc:`route-9`
   * - route-11
     - 7d87fcb RTL, route-8's first route, scripts of e2dc0ca, THREADS=8, ``HOT_PAD`` 2
     - hot block padded, fresh global route of the whole lane; second route stopped in round 16 at 165 violations after round 15
     - -127.4 (same)
     - -32,112.7 (same)
     -
     - 0
     - 165 (round 15, stopped)
     -
     - :doc:`route-9`
   * - place-10, route-12
     - 1f86d2e RTL, scripts of 053e791, THREADS=6, from an empty folder
     - registered end-of-beat flag; global route without overflow; first route 25 violations after 8 rounds; repair stage at 14 threads, -15.7 ps after its SLVT swap; second route at 13,821 violations after round 1 (route-8: 19,394), running when landed
     - -71.4 (placement); -134.6 (clock tree); -166.5 (global route); -156.8 (after the first route); -15.7 (repair stage, after the SLVT swap)
     - -23,506.3 (placement); -64,064.7 (clock tree); -87,274.7 (global route); -84,445.4 (after the first route); -68.0 (after the SLVT swap)
     - -14.2 (placement); +0.2 (clock tree); +9.6 (global route); -35.2 (after the first route)
     - 0
     - 25 (first route)
     -
     - :doc:`route-9`
   * - route-12 (finished)
     - 1f86d2e RTL, scripts of 27e0a61 from the repair stage (THREADS=14), final stage of 815883d
     - second route clean in 13 rounds; Vt stage; GDS; full sign-off ``SIGNOFF OPEN``, 25 passed; open: shift hold on ``rst_n`` (-2.7 ps at FF), 2 clock pins at 112 ps, 30 signal pins over 320 ps
     - +0.03 (sign-off)
     - 0 (sign-off)
     - +2.7 (func FF); -2.7 (shift FF, 1 endpoint); +12.4 (func TT); +23.3 (func SS)
     - 0
     - 0
     - 13,276
     - :doc:`route-12`
   * - route-12p
     - 1f86d2e RTL, route-12's Vt stage, patch stage and second Vt pass of a1ba27f, THREADS=14
     - patch stage: 5 clock-sink buffers, 12 far-load buffers, 2 delay cells on ``rst_n``, lane routed again clean in 14 rounds; second Vt pass; GDS; full sign-off ``SIGNOFF OPEN``, only the port-register spread of ``u_clk_reset.stage2`` open (59.5 ps at SS against 50)
     - +0.8 (sign-off)
     - 0 (sign-off)
     - +0.06 (func and shift FF); +9.5 (TT); +20.5 (SS)
     - 0
     - 0
     - 13,279
     - :doc:`route-12`
   * - route-12q (first try)
     - 1f86d2e RTL, route-12p's second Vt pass, a port stage that moved ``u_clk_reset.stage2`` onto a nearby clock net (never committed), THREADS=14
     - the two changed clock nets routed over all other wires; one short with ``read_data[5]`` on M3 held through four detailed routes, with up to 1,077 nets freed around it; stopped
     - +0.8 (before routing)
     - 0
     - +0.06 (before routing)
     - 0
     - 1
     - 13,279
     - :doc:`route-12`
   * - route-12q
     - 1f86d2e RTL, route-12p's second Vt pass, port stage of 3a0ec8a, THREADS=14
     - four clock buffers above ``u_clk_reset.stage2`` swapped to SLVT, no wire changed; GDS; full sign-off ``SIGNOFF PASS``, 28 passed; port registers within 38.7 ps
     - +0.8 (sign-off)
     - 0 (sign-off)
     - +0.06 (func and shift FF); +9.5 (TT); +15.0 (SS)
     - 0
     - 0
     - 13,279
     - :doc:`route-12`
   * - route-13
     - 7bf0045 RTL, flow of 12a0d89 (pinned threads, 5 ps margins)
     - repair stage routed clean (0 markers, 29 rounds); Vt stage; the patch stage's route held 1 M3 spacing marker at a VSS via pad from round 13, through routing its 397 nearby nets again (33d67c0) and moving the load beside it (4162004); stopped
     - +6.9 (Vt stage, fresh timing)
     - 0
     - +6.3 (FF), +11.7 (SS)
     - 0
     - 1 (patch stage)
     - 13,739 (after the repair stage)
     - :doc:`route-13`
   * - clean-1
     - 7bf0045 RTL; ``make signoff`` from an empty folder on 4162004 (checkout at 0ac8db7 before the patch stage), carried on by ``make gds`` on 77bd3d3 (patch stage) and bf5001a (port stage)
     - GDS; byte-identical to route-13 through the Vt stage; the patch stage's marker cured in a fresh session; the port stage trimmed two hold cells; ``signoff run --record``: ``SIGNOFF PASS``; floorplan check misses utilization (55.2%)
     - +7.4 (sign-off, SS)
     - 0
     - +6.4 (FF), +11.4 (TT), +10.8 (SS)
     - 0
     - 0
     - 13,743 (55.2% with macros)
     - :doc:`clean-1`
   * - release-1.0
     - 7bf0045 RTL; ``make release`` from an empty folder at 3dd910c, no argument
     - GDS, ``signoff run``: ``SIGNOFF PASS`` with ``record`` and ``goals``; all 9 project checks pass; hand-off views built and checked; ``signoff run --release``: ``SIGNOFF PASS``; every database byte-identical to clean-1's
     - +7.4 (sign-off, SS)
     - 0
     - +6.4 (FF), +11.4 (TT), +10.8 (SS)
     - 0
     - 0
     - 13,743 (55.2% with macros)
     - :doc:`release-1.0`
   * - release-1.0-repeat
     - 7bf0045 RTL; ``make release`` from an empty folder at 14ab138 (tag ``v1.0``, the flow of 3dd910c), no argument
     - the patch stage's cure session when recorded (not finished); the first route, repair, Vt and patch-marker databases byte-identical to release-1.0's; the Vt stage's -1,096.6 ps traced to a required time of 0 left at one SRAM input by the timer's incremental update
     - -1,096.6 as the Vt stage reports it; +6.9 after a full search
     - -10,270.3 as reported
     - +6.3 (FF), +11.7 (SS)
     - 0
     - 0 (repair stage)
     - not read
     - :doc:`release-1.0-repeat`
   * - epc-probe
     - f5e86ad RTL at ``EVENTS_PER_CYCLE`` 3 and 4 (scratch clone; the testbench's instance line passed the setting)
     - RTL simulation, ``test=dotload`` with three loads of 8-beat URIs in place of its case; not a layout run
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - :doc:`epc-probe`
