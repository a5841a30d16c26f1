route-9 to route-11: relief of the hot block, and place-10 on the registered end-of-beat flag
=============================================================================================

route-9, route-10 and route-11 repeat route-8's repair stage on route-8's first route (RTL of
7d87fcb, databases up to ``5_3_route`` copied from route-8), each with one way of relieving the
block where route-8's second route spent its last rounds. place-10 is the flow's placement of the
RTL of 1f86d2e, whose segment stage registers its end-of-beat flag (``runs/function.rst``).

The hot block
-------------

route-8's first route left 379 violations, and its second route 192 after round 15. Both gather
in one block above the abutment of banks 5 and 6. The repair stage now bins the first route's
markers into 10 um windows and prints the windows with 20 or more:

::

    Hot windows of .../5_3_route_drc.rpt: 5 of 10 um with 20 or more of its 379 markers
      140 70 150 80: 49 markers
      160 70 170 80: 23 markers
      150 80 160 90: 27 markers
      150 70 160 80: 201 markers
      140 80 150 90: 22 markers

Queries of route-8's first-route database, made by hand and not kept in the repository, showed
what the block holds. Its logic is mostly OA222x2 (199 cells in x 146 to 160 um, y 68 to 88 um),
OA22x2 (103) and OR4x1 (80): a wide write-side mux whose select nets each come from an OR4x1 and
reach eight OA222 cells over about 20 um of one or two rows (``_27336_``, ``_27344_``,
``_27334_`` and ``_27347_`` among the nets in violation). Its cell area, at about 39% of the
window, is no higher than that of the windows around it, and the global route's M2 guides are as
full from x 110 to 175 um as in the block. The block is set apart by its many multi-pin nets in a
few rows, not by density.

Three ways of relief
--------------------

The repair stage (29bf321) takes the hot windows and, before the second route, either pushes the
logic cells around them apart (``HOT_STRETCH``: offsets from the markers' centre grow by up to
80%; 9,429 cells moved, at most 4.7 um) or pads the logic cells within 5 um of them by two sites a
side for the detailed placer (``HOT_PAD``: 4,052 cells). Every run here is at 7 or 8 threads, so
its counts do not repeat route-8's 14-thread run exactly. The counts are the router's own
end-of-round figures (``DRT-0199 Number of violations``); the figures for route-9 to route-11 first
landed here were the ``Completing 100%`` lines, which are read before the round's last check and
came out lower.

.. list-table::
   :header-rows: 1

   * - Run
     - Relief
     - Global route of the moved cells' nets
     - Second route, violations by round
   * - route-8
     - none
     - incremental, 354 nets
     - 58,638, 19,394, 18,217, 3,558, 1,862, 1,116; 192 after round 15
   * - route-9
     - spread, ``HOT_STRETCH`` 0.8
     - incremental, 16,233 nets
     - 123,273; stopped in round 1
   * - route-10
     - padding, ``HOT_PAD`` 2
     - incremental, 8,471 nets
     - 73,782, 34,867, 33,671, 20,917; stopped in round 4
   * - route-11
     - padding, ``HOT_PAD`` 2
     - afresh for the whole lane (e2dc0ca)
     - 56,383, 19,236, 18,301, 4,052, 1,876, 1,266; 345 after round 10, 165 after round 15; stopped in round 16

route-9 and route-10 began far behind route-8. The incremental global router lays the nets of
moved cells around the first route's wires, which are still in place at that point, and their
guides then lead the detailed router into those wires' old places. With a few hundred nets, as in
route-8, that costs little; with thousands it doubled the violations of the first rounds. From
e2dc0ca the repair stage therefore destroys every wire and routes the whole lane globally afresh
whenever it moved the hot block:

::

    [INFO GRT-0014] Routed nets: 90250        (route-11's fresh global route)
    Total          7088218       1712478           24.16%             0 /  0 /  0

route-11 then followed route-8's counts, a little below them from round 12 on (rounds 6 to 14:
834, 687, 585, 522, 345, 302, 202, 187, 194 and 165; route-8 had 192 after round 15). Padding alone did
not clear the block. After round 10, 138 of route-11's 345 markers lay in x 150 to 160 um, y 70
to 80 um (route-8: 199 of 296), and 113 in the window west of it above (route-8: none there).
The block's difficulty comes with the mux's nets, which the padding does not change.

place-10: the registered end-of-beat flag
-----------------------------------------

place-10 places the RTL of 1f86d2e (synthesis 62,121 cells, 14,162 flops) with the flow of
053e791 at 6 threads, from an empty folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - place-9, route-8 (7d87fcb)
     - place-10 (1f86d2e)
   * - placement, setup at SS
     - -262.3 ps, TNS -122.9 ns
     - -71.4 ps, TNS -23.5 ns
   * - placement, hold at FF
     - -15.9 ps
     - -14.2 ps
   * - clock tree, setup at SS
     - -297.5 ps, TNS -167.5 ns
     - -134.6 ps, TNS -64.1 ns
   * - clock tree, hold at FF
     - -15.9 ps
     - +0.2 ps

The worst path no longer ends at a clock-gate enable. It runs from the rotate stage's lane
register to the read-out's head register, through 27 cells of which four are buffers::

    u_rotate.lane[1]$_DFFE_PP_/QN (SDFHx1)     66.7
    ...
    _82368_/Y (AOI211x1)                     1018.3
    u_readout.head_uri[6]$_SDFFE_PP0P_/D     required 946.8, slack -71.4

``signoff run --early`` and ``scripts/check_floorplan.py`` pass on place-10's database.

route-12 continues place-10 with the same scripts. Its global route ended without overflow,
with setup at -166.5 ps (TNS -87.3 ns) and hold at +9.6 ps at FF, against route-8's -298.6 ps
(TNS -228.2 ns) and -10.5 ps. Its first route ended with 25 violations after its eight rounds
(48,350, 13,953, 11,335, 1,252, 500, 161, 99, 33, then 25), against 379 for route-8. None of
them lies in the mux block above banks 5 and 6: 19 are in x 80 to 90 um, y 70 to 90 um. With no
10 um window at 20 markers, the repair stage finds no hot block and pads nothing, so route-12's
repair stage runs as route-8's did. It runs at 14 threads:

::

    5_4_eco_routed setup at slow: WNS -156.8 ps, TNS -84445.4 ps
    5_4_eco_routed hold at fast: WNS -35.2 ps, TNS -162.2 ps
    vt swap pass 8: 16 failing endpoints, 4 cells swapped, WNS -15.7 ps, TNS -68.0 ps
    vt swap: 3921 cells swapped, SLVT 3933 of 85012 cells (4.6%)
    [INFO RSZ-0032] Inserted 752 hold buffers.

On the first route's extracted wires the SLVT swap takes setup from -156.8 to -15.7 ps, with
3,921 cells swapped. On 7d87fcb the same swap stopped at -127.4 ps with 6,535.

State at this record
--------------------

route-11 was stopped in round 16 of its second route, at 165 violations, so that route-12 could
have the machine. Its RTL of 7d87fcb is superseded, and its setup missed by about 130 ps after the
SLVT swap. route-12's second route read 49,968 and 13,821 violations in its first two rounds (route-8:
58,638 and 19,394), and was in round 2 when this record was first landed; it was run again from
the repair stage in the next session (``runs/route-12.rst``).

What limits it
--------------

- **Routing:** on 7d87fcb the write-side mux above banks 5 and 6 took the second route tens of
  rounds whether its cells were padded or not. On 1f86d2e the first route left none there, and
  whether its second route stalls is not known yet. Moving the mux's logic or the bank pair apart in the
  floorplan, or giving its select nets a buffer per row, are the changes not yet tried.
- **Setup:** on 1f86d2e the worst path runs from the rotate stage's lane register to the
  read-out's head register, as at placement (``u_readout.head_uri[12]``, -166.5 ps at global
  route before any SLVT swap).
