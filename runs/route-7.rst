route-7: the RTL frozen again after the T1 fix, stopped in the second detailed route
===================================================================================

route-7 is the first physical run of the RTL of 7d87fcb, which fixes design review row T1 (tail
words from the last two writes, and the read-out's bank claim). It ran ``make gds`` at 14 threads
in a build folder of its own, from synthesis, with the scripts of 4068ace. Placement was tried
three ways first (place-6 to place-8). The second detailed route did not converge and the run was
stopped in its tenth round, so nothing after the repair stage ran and there is no sign-off of this
RTL yet. The latest sign-off stays route-5e, on the RTL of e6b2887.

Synthesis
---------

The outline stays the one computed from the synthesis of e6b2887.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Clock gates
     - Standard-cell area (um2)
   * - e6b2887
     - 60,358
     - 13,851
     - 126
     - 8,636.8
   * - 7d87fcb
     - 62,087
     - 14,161
     - 127
     - 8,819.6

The copy of the write before the last one adds 310 flops and one clock gate.

Placement
---------

All three placements use the same synthesis, floorplan and grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - place-6
     - timing-driven and routability-driven
     - -341.6
     - -172,729.9
     - -14.1
   * - place-7
     - timing-driven
     - -300.6
     - -90,192.5
     - -15.9
   * - place-8
     - timing-driven, segment stage's cells padded two sites a side
     - -104.9
     - -45,322.5
     - -13.6

route-5's placement, on the RTL of e6b2887, had read -53.3 ps. In all three runs here the
worst path is the enable of the segment stage's list clock gate, from ``u_segment.later``
through about 16 logic levels (790 ps at SS) to 128 gate clones whose registers lie along
x 38 to 410 um. In place-6 the enable crossed the lane through 13 wire buffers. place-8 gave
the same figures at 4 and at 14 threads, and the run went on from it.

Clock tree, global route and first route
----------------------------------------

::

    5_1_cts setup at slow: WNS -139.3 ps, TNS -88687.9 ps
    5_1_cts hold at fast: WNS 0.6 ps, TNS 0.0 ps
    5_2_grt setup at slow: WNS -167.9 ps, TNS -105959.4 ps
    5_2_grt hold at fast: WNS -5.6 ps, TNS -8.2 ps
    5_2_grt electrical violations: 72
    5_3_route DRC markers: 5609                                (8 rounds, FIRST_ROUTE_ROUNDS)
    5_4_eco_routed setup at slow: WNS -284.1 ps, TNS -133230.3 ps
    5_4_eco_routed hold at fast: WNS -11.6 ps, TNS -165.5 ps
    5_4_eco_routed electrical violations: 541

The global route ended without overflow, after extra iterations. The first route stops after
eight rounds by design, since the repair stage lays every wire again. route-5's first route had
683 violations after eight rounds; this one had 5,609. Against route-5 after the first route,
setup reads -284.1 ps against -209.9 ps, and hold -11.6 ps against -20.8 ps.

Second detailed route
---------------------

The repair stage moved the late port groups onto nearby clock nets within their setup room, as
written (for example ``event_uri_out`` 74.5 ps earlier at SS, with 212.3 ps of setup room). It
then laid every wire again.

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - route-5
     - 55,086
     - 18,361
     - 16,874
     - 3,939
     - 1,727
     - 1,118
     -
     -
     -
   * - route-7
     - 74,477
     - 35,175
     - 32,192
     - 15,844
     - 12,331
     - 11,191
     - 9,958
     - 8,998
     - 8,219

route-7 was stopped in round 9. At its pace it could not reach zero within the session;
route-5's second route was at 1,118 violations after round 5, where this one was at 11,191.

Where the violations are
------------------------

The DRC reports give the violations by 20 um tile (x, y of the tile's corner):

.. list-table::
   :header-rows: 1

   * - Report
     - Violations
     - Worst tiles
   * - first route, after 8 rounds
     - 5,609
     - (160, 60) 1,581; (180, 60) 1,116; (160, 80) 1,064; (180, 80) 666; (140, 60) 527
   * - second route, after round 5
     - 11,191
     - (160, 80) 3,590; (160, 60) 2,233; (180, 80) 2,159; (180, 60) 1,304; (140, 80) 921

Most are end-of-line keep-out (4,866), shorts (3,432), end-of-line spacing and metal spacing
on the lower layers. It is the same block as in route-6, route-5c and route-5d: x 140 to 200 um,
y 60 to 100 um. The global route sees no overflow there, so the router's trouble is pin access
and local wiring inside the block, below the global route's resolution.

What the block holds
--------------------

A count on place-8's database (``4_place.odb``) of the cells whose origin lies in x 140 to
200 um, y 60 to 100 um, fill and taps left out:

::

    block cells 9293 pins 55963 area 1171.0 um2 (block 2400 um2)
    pins per um2: 23.3 in the block, 8.7 over the whole core
    logic 7210, placement buffers 1176, u_rotate 173, u_segment 126, u_decode 112, u_pack 72,
    u_write_skid 72, u_banks 70, u_decode_skid 49

The cells fill 49% of the block, but its pin density is 2.7 times the core's. The named
registers there are mostly the write stage's, the pack stage's and the write skid's, and only
126 are the segment stage's. A second count followed each unnamed logic cell of the block forward,
up to eight levels, to the first register that carries a stage's name:

::

    u_banks 1776, u_write_skid 1551, u_decode_skid 1411, u_rotate 1386, u_segment 1103,
    u_pack 499, u_decode 377, none found 288, u_context 38, u_readout 5, u_ingress 2, u_resolve 1

About 5,200 of the 8,417 logic cells feed the write side: the pack stage's compaction into the
write skid, and the write stage's rotation and merge into the bank request registers (named
``u_banks``). The T1 fix adds to that merge (a select from the copy of the write before the last),
so it may be part of why this route is worse than route-5's; no run has checked that.

Diagnosis
---------

- Padding the segment stage's cells did not give the block room for wires. Few of the block's
  named registers are the segment stage's, so the padding missed most of its cells, and the
  first route left eight times route-5's violations at the same round. Whether the padding or the new netlist made it worse was not
  separated: no run placed the new netlist without padding and routed it.
- The list clock-gate enable is the worst path at placement in every run. It spans the whole
  strip and has little slack to start with (790 ps of logic before its wire).

Next
----

1. Lower the pin density of the write side in this block: pad the cells that feed the write
   skid and the bank request registers instead of the segment stage's, or give the block a
   placement blockage at partial density.
2. Route place-7's placement of this netlist, without padding, to separate the two causes.
3. Rebuild and sign off the RTL of 7d87fcb.
