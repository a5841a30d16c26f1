route-8: placement padded again and enable trees (place-9)
==========================================================

route-8 is the second physical run of the RTL of 7d87fcb. It starts from route-7's synthesis,
floorplan and grid (the same content, so the flow's content stamps kept them) and runs the
scripts of 7222b71 from placement on, at 14 threads.

Why route-7 packed the write side
---------------------------------

route-7's placement (place-8) asked for its padding through ``set_placement_padding`` only. The
global placer does not read that setting: its own log gave the movable area without any padding.

::

    place-7 (global_placement -pad_left 1 -pad_right 1)
    [INFO GPL-0036] Movable instances area:      11661.463 um^2
    place-8 (set_placement_padding -global 1, segment stage 2)
    [INFO GPL-0036] Movable instances area:       9851.006 um^2

The difference, 1,810 um2, is two sites on each of the 62,087 cells. So place-8 was a global
placement with no padding at all, and the padding only reached the legaliser. A count of signal
pins in 10 um windows, by cell centre, shows what that did:

.. list-table::
   :header-rows: 1

   * - Placement
     - Densest window (pins/um2)
     - Cell area in it
     - Windows at 16 pins/um2 or more
   * - route-5 (RTL of e6b2887, -pad 1)
     - 15.3
     - 36%
     - 0
   * - place-8, route-7 (no padding in the global placer)
     - 18.7
     - 45%
     - 49
   * - place-9, route-8 (-pad 1)
     - 15.3
     - 37%
     - 0

route-5's placement routed clean; route-7's stalled in its second detailed route.

Enable trees
------------

All placements of this RTL fail setup on one path, from ``u_segment.later`` to the enable of the
segment stage's list clock gate. After the gate split, that enable reaches 128 clones along x 38
to 410 um. Slew repair had laid it as one chain of 13 buffers, each also driving the clones beside
it (about 390 ps in place-7). The placement stage now gives each split gate's enable a buffer tree
(leaves of eight clones, branches of four) before repair; 29 enables got one, with 372 buffers.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup at SS before repair (ps)
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - place-7 (chain)
     - -573.8
     - -300.6
     - -90,192.5
     - -15.9
   * - place-9 (trees)
     - -411.7
     - -262.3
     - -122,889.2
     - -15.9

place-7 and place-9 differ only by the trees, both at 14 threads. The worst slack gained 38 ps,
but TNS lost 32.7 ns. The worst path now reads::

    u_segment.later$_SDFF_PP0_/QN        73.3   (x 356 um)
    ... 16 logic levels ...
    _95985_/Y (NAND2x2)                 774.4   (x 378 um)
    wire15737, wire15736, load_slew15735 880.5
    enable_entree2_1/Y (BUFx16f)        1027.3  (x 106 um)
    enable_entree1_4/Y (BUFx12f)        1114.6
    u_icg_split24/ENA                   1119.8  required 857.5, slack -262.3

The enable's logic sits at the lane's east end, next to its start register, so the farthest clone
is about 340 um away whatever shape the tree has; the logic alone takes 774 ps of the 857 ps that
the gate allows. In route-5's placement the same path took 664 ps of logic and 225 ps of
distribution (measured on route-5's placement database with the same constraints, without the
gates' 70 ps lead).

What limits it: the enable is ``list_load = hold_valid && list_ready`` with
``list_ready = !list_valid || tab_ready``, a ready that runs back from the tab register through
the list register to the hold register in one cycle. A registered-ready skid there, as e6b2887
put between the decode and segment stages, would cut it; that is an RTL change and was not made
in this run.

Clock tree, global route and first route
----------------------------------------

::

    5_1_cts setup at slow: WNS -297.5 ps, TNS -167464.8 ps
    5_1_cts hold at fast: WNS -15.9 ps, TNS -81.2 ps
    5_2_grt setup at slow: WNS -298.6 ps, TNS -228231.6 ps
    5_2_grt hold at fast: WNS -10.5 ps, TNS -18.7 ps
    Total          7088215       1713949           24.18%             0 /  0 /  0
    5_3_route DRC markers: 379

The global route ended without overflow. The first route stops after its eighth round by design
(FIRST_ROUTE_ROUNDS); route-8's ended there with 379 violations, where route-5's had 683 and
route-7's 5,609.

At global route, the 2,235 failing endpoints at SS group as follows (sum of negative slack):
``split_slot_data`` registers 292 endpoints and -65.0 ns; ``u_rotate.s_data`` 244 and -22.5 ns;
the enables of the segment stage's hold, tab and list gates 128, 249 and 128 endpoints and -19.7,
-19.1 and -11.2 ns; ``u_readout.u_queue`` 70 and -11.6 ns; the rest under 10 ns each.

Second detailed route
---------------------

The repair stage swapped 6,535 cells to SLVT on the extracted wires of the first route (setup
-307.8 ps before, -127.4 ps after the swap), moved 24 late port registers' clock inputs, and
repaired slew, setup and hold; then it laid every wire again. Violations by round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - route-5
     - 55,086
     - 18,361
     - 16,874
     - 3,939
     - 1,727
     - 1,118
   * - route-7
     - 74,477
     - 35,175
     - 32,192
     - 15,844
     - 12,331
     - 11,191
   * - route-8
     - 58,638
     - 19,394
     - 18,217
     - 3,558
     - 1,862
     - 1,116

Rounds 6 to 15 read 776, 676, 476, 434, 296, 323, 232, 207, 200 and 192, the later rounds about
ten minutes each. Round 16 read 191 after 35 minutes, and round 17, which widens the rip-up,
893. route-5's second route needed 33 rounds to end clean.

The padding, not the T1 fix, had made most of route-7's difference: with the global placer's
padding restored, the new netlist followed route-5's counts for the first six rounds. The last
violations still sit in one place. Of the 192 after round 15, 186 lie in x 140 to 160 um,
y 60 to 100 um, the block that stalled route-7, route-6, route-5c and route-5d:

::

    violation type      count        layer   count
    Lef58EolKeepOut        81        M2         93
    Short                  59        M3         41
    Lef58SpacingEndOfLine  20        M4         29
    Metal Spacing          19        M6         10
    Lef58CutSpacingTable   11        M5          6

Pin density alone does not single the block out: place-9's windows at x 140 to 160 um, y 70 to
80 um hold 14.9 and 15.1 pins per um2, and its densest, at x 340 to 360 um, y 90 to 100 um
(15.3), routes. No run here measured what else the block holds (wire demand through it, pin
access of its cell types).

State at this record
--------------------

The second route was still running at round 18 when the session's work was landed, so route-8
has no repaired, routed or streamed database yet, and no sign-off. Its flow continues with the Vt
stage, the final stage, GDS, ``signoff run`` and the project's checks.

What limits it
--------------

- **Routing:** the block at x 140 to 160 um, y 60 to 100 um still takes the router tens of rounds.
  A partial placement blockage or extra padding for the cells there, both judged at the first
  route's count, is the next change to try.
- **Setup:** the list-gate enable (above) sets the worst slack; the repair stage's SLVT swap took the worst
  slack from -307.8 ps to -127.4 ps, and sign-off figures await the finished run.
