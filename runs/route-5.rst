route-5: rebuild from an empty build folder, repair with slews of new nets and Vt passes for hold and slew
=========================================================================================================

route-5 rebuilt the lane from an empty build folder with the committed flow at 14 threads: the
stages from synthesis to the first detailed route ran on the scripts of 3640f0d, and the repair,
Vt, final and GDS stages on those of 412ef89 (``make route``, then ``make gds``).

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
