route-5: rebuild from an empty build folder, repair with slews of new nets and Vt passes for hold and slew
=========================================================================================================

route-5 rebuilt the lane from an empty build folder with the committed flow at 14 threads: the
stages from synthesis to the first detailed route ran on the scripts of 3640f0d, and the repair,
Vt, final and GDS stages on those of 412ef89 (``make route``, then ``make gds``).
``signoff run signoff/urc_lane.toml -j 12 --record`` then ran in full, beside
``scripts/project_checks.sh``.

Rebuild of the routed base
--------------------------

Synthesis, floorplan, placement, the tree, global route and the first detailed route repeat
route-2 figure for figure at 14 threads::

    5_2_grt setup at slow: WNS -159.2 ps, TNS -75480.1 ps
    5_2_grt hold at fast: WNS -25.1 ps, TNS -25.1 ps
    [INFO DRT-0199]   Number of violations = 52616.          (round 0, as route-2)
    5_3_route DRC markers: 0                                  (after 16 rounds, as route-2)
    5_4_eco_routed setup at slow: WNS -209.9 ps, TNS -108529.9 ps
    5_4_eco_routed hold at fast: WNS -20.8 ps, TNS -51.2 ps
    5_4_eco_routed electrical violations: 446

The routed base took 2 h 54 min from synthesis (20:12 to 23:06), 1 h 45 min of it in detailed
routing.

What changed against route-4 (scripts df65706 and 412ef89)
----------------------------------------------------------

- The climb of late port registers is judged at the slow and the fast corner: a group moves
  when it is late at either and stays inside the window at both (route-4 left 21 port
  registers outside it at FF). A clock net driven by a placement repeater (``max_length*``), or
  with an edge over 70 ps at SS, takes no climbing register (the three registers of route-3
  and route-4).
- After the repair's incremental global route, every net is estimated from its placed pins,
  the extracted wires are read again over the nets that they still match, and ``repair_design``
  mends the slew of the nets that the repair made (route-4: 161 pins over the limit from
  buffers sized without wires). An estimate from the global routes stopped on a rerouted net
  in a trial on the global-route database (``RSZ-0074 ... found route to 1 pins, expected 3``),
  so the placed pins serve.
- The Vt stage reads the RVT views and, after the SLVT setup pass, swaps the drivers of nets
  over the slew limit to SLVT and slows the cells of failing hold paths by one Vt step (SLVT to
  LVT, LVT to RVT) where their setup slack keeps 25 ps. All of it is metal-free.

Repair stage
------------

::

    vt swap: 5618 cells swapped, SLVT 5630 of 86251 cells (6.5%)      (WNS -209.9 to -35.4 ps)
    23 clock inputs of late port registers moved up the clk tree, 23 buffers removed
    7 clock gates upsized to ICGx5_ASAP7_75t_L
    ctrl_clk against clk: -2.8 ps slow, -12.0 ps fast  ->  +5.0 ps slow, -4.2 ps fast
    [INFO RSZ-0046] Found 3345 endpoints with hold violations.
    ECO placement: 3222 new or resized cells legalized, 86212 held
    [INFO RSZ-0034] Found 248 slew violations.                        (new nets, placed-pin estimates)
    [INFO RSZ-0038] Inserted 220 buffers in 237 nets.
    slew repair on global routes: 198 pins over the limit before, 105 after
    ECO routing: 84414 signal wires destroyed

The second detailed route converged more slowly than the first: 73 violations after 18 rounds,
49 after 19, and none after 33 (``5_4_eco DRC markers: 0``); the first route reached 0 after 16.
The repair stage took 2 h 31 min (23:07 to 01:38), 2 h 23 min of it in detailed routing::

    5_4_eco utilization: 54.3% (89654 cells, 13266 um2, macros 12968 um2, core 48351 um2)

Trials of the Vt procedures
---------------------------

Both Vt procedures were run once on the routed base with its extracted wires, outside the flow
(one thread), to see that they run and what they reach there:

- Slew: 446 pins over the limit, 75 drivers, all swapped to SLVT; 189 pins over after it.
- Hold: 6 failing endpoints at FF; 9 cells slowed in two passes, and hold went from -20.8 to
  -18.8 ps. The worst path, ``scan_in[1]`` to ``out_data[12]/SI``, holds two HB4xp67 and a
  BUFx2, and one Vt step on each gives about 2 ps: a Vt step is too small for a miss of 20 ps on
  a path of three cells.
- The fast and slow RVT views of XOR2, XNOR2 and HAxp5 differ in their arcs (STA-1111), and the
  timer stopped on an assertion after a swap to them; the hold pass leaves them out.

Vt stage and final report
-------------------------

::

    5_5_vt_before setup at slow: WNS -33.0 ps, TNS -238.1 ps
    5_5_vt_before hold at fast: WNS -21.6 ps, TNS -92.7 ps
    5_5_vt_before hold at slow: WNS -19.7 ps, TNS -19.7 ps
    5_5_vt_before electrical violations: 144
    vt swap: 91 cells swapped, SLVT 5719 of 89654 cells (6.4%)
    slew swap: 144 pins over the limit, 12 drivers, 12 swapped to SLVT, 142 pins over after it
    hold vt swap: 2 cells slowed by one Vt step
    6_final setup at slow: WNS -24.7 ps, TNS -71.1 ps
    6_final hold at fast: WNS -19.6 ps, TNS -76.4 ps
    6_final electrical violations: 142

Sign-off
--------

::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 118 pins over; worst _70062_/B2 0.5411 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.02467 ns, split_slot_data[260]$_DFFE_PP_/QN to
                 u_segment.hold_near_count[220]$_DFF_P_/D; 9 of 31583 endpoints miss, by 0.07106 ns in all
            fail hold/func/FF: -0.019571 ns, fetch_row[0]$_SDFFE_PP0P_/QN to
                 u_banks.write_slice_data[192]$_DFF_P_/SI; 7 of 31579 endpoints miss
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row urc_lane:routing: remove the row
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.10689 ns (at most 0.05), u_counters.command_seen[0]$_DFF_P_/CLK
                 at 0.661, mean 0.5541; 30 of 572 port registers over
            fail slew/func/TT: 68.949 ps (at most 60), u_segment.x_slot_data[231]$_DFF_P_/CLK; 8 of 13851 pins over
    SIGNOFF FAIL urc_lane (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical

The routing check fails only on the pending row that route-4 needed: the lane now routes clean,
and the row is removed. ``signoff run signoff/urc_lane.toml --only routing`` on the same build,
with the row gone, reads ``PASS  routing      6 of 6 items passed``; the other checks were not
run again. Power reads 147.6 mW and IR drop 2.11%, both estimates on the
typical-only SRAM views. Every project check passes: scan shift through 8 chains (13,847
flops), the four-state reset run, floorplan, Vt mix (SLVT 6.4% of 89,654 cells), clock balance
(ctrl_clk +1.5 ps at SS and -7.2 ps at FF against clk) and read-out in 3 cycles on all 16 banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - setup at SS (sign-off)
     - -31.8 ps, 17 endpoints, TNS -155 ps
     - -24.7 ps, 9 endpoints, TNS -71 ps
   * - hold (sign-off)
     - -20.6 ps at FF, 37 and 41 endpoints
     - -19.7 ps at SS, -19.6 ps at FF, 1 / 3 / 7 endpoints at SS / TT / FF in each mode
   * - signal slew over 320 ps
     - 161 pins at SS
     - 118 / 123 / 137 pins at SS / TT / FF, worst 541 ps
   * - clock-pin slew at TT
     - 126.8 ps, 13 pins over 60 ps
     - 68.9 ps, 8 pins over
   * - port registers over 50 ps (SS, TT, FF)
     - 3, 3, 21 of 572
     - 30, 30, 30 of 572 (worst 106.9 ps at SS)
   * - router violations
     - 1
     - 0

What limits it
--------------

- **Signal slew and setup: long nets routed with more RC than the repair sees.** The worst
  slews sit on nets of placement's long-wire buffers (``wire*``, ``load_slew*``, already
  SLVT, BUFx6f to BUFx24) that drive 14 to 52 pins over 56 to 111 um and read 328 to 541 ps at
  their far pins; ``_70872_/B2`` read 495 ps in route-4 and 494 ps here, so they are not the
  repair's new buffers, and the diagnosis of route-4 (buffers sized without wires) does not
  hold for them. ``repair_design`` in the repair stage runs with no estimate (EST-0027) and so
  never reads the extracted wires, and the placed-pin estimate of the new slew pass reads these
  nets under the limit. The worst setup path crosses a long net as well: ``place11135``
  (BUFx6f) drives 41.8 fF into one OR4x1 pin, and the wire and that gate take 195 ps at SS. The next step is a scripted
  split of the nets that the extracted wires show over the limit (``insert_buffer -load_pins``
  on the far loads), in the repair stage before its route.
- **Hold: the second route moves the clock tree after hold repair.** ``unroute_all_nets``
  destroys the clock nets' wires too, so the tree's arrivals after the second route differ from
  those that the hold repair saw. The worst path has no cell at all: ``fetch_row[0]`` (on the
  register subtree, clock at 494.5 ps at SS) drives ``write_slice_data[192]/SI`` directly
  (clock at 594.0 ps behind a gate clone). The Vt pass left launching flops out. With them
  taken in (commit fcf0935), the Vt stage alone, rerun on this run's repair-stage database in a
  build folder of its own, reads hold -9.6 ps at FF and +7.6 ps at SS in the flow's own report,
  setup unchanged; that figure is not signed off. Keeping the wires of the clock nets that the
  edits did not touch is the next change.
- **Port window: the climb guard was too strict.** Refusing clock nets with an edge over 70 ps
  at SS cleared the worst clock-pin slews (126.8 to 68.9 ps) but left 30 port registers late at
  every corner, ``u_counters.command_seen[0]`` by 107 ps. Those registers need a clock net of
  their own from an earlier stage, not a climb onto an existing one.

route-5b: the Vt stage of fcf0935 on route-5's repair-stage database
--------------------------------------------------------------------

The Vt stage of fcf0935, whose hold pass also takes the launching flop, ran on route-5's
``5_4_eco.odb`` and its SPEF in a build folder of its own, followed by ``6_final.tcl`` and
``6_gds.py`` (14 threads), stage by stage and not through make. Its final database and GDS then
took the place of route-5's in ``build/urc_lane``, and ``signoff run signoff/urc_lane.toml -j 12
--record`` ran in full, beside ``scripts/project_checks.sh``. The metal is route-5's: the stage
only swaps Vt::

    hold vt pass 1: 7 failing endpoints, 9 cells slowed, 0 undone, hold WNS -9.6 ps fast, 7.6 ps slow, setup WNS -24.7 ps
    6_final setup at slow: WNS -24.7 ps, TNS -71.1 ps
    6_final hold at fast: WNS 2.9 ps, TNS 0.0 ps
    6_final hold at slow: WNS 17.4 ps, TNS 0.0 ps

    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.02467 ns ... 9 of 31583 endpoints miss, by 0.07106 ns in all
            fail hold/func/TT: -0.002172 ns, fetch_row[0]$_SDFFE_PP0P_/QN to
                 u_banks.write_slice_data[192]$_DFF_P_/SI; 1 of 31579 endpoints miss
            fail hold/func/FF: -0.00962 ns, fetch_row[0]$_SDFFE_PP0P_/QN to
                 u_banks.write_slice_data[192]$_DFF_P_/SI; 5 of 31579 endpoints miss, by 0.01943 ns in all
    SIGNOFF OPEN urc_lane (not signed off): 25 passed; open: slack, clocks, electrical

Hold at SS is met, and hold at FF goes from -19.6 to -9.6 ps (7 to 5 endpoints, in func and
shift alike); setup, slew, clocks and every project check read as in route-5. The flow's own
final report reads +2.9 ps at FF where sign-off reads -9.6 ps on the same path: the flow times
one SDC with both corners loaded, and this gap is not yet explained. With no check failing, the
verdict moves from FAIL to OPEN. ``runs/signoff.csv`` holds route-5b's figures.
