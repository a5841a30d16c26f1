route-13: the RTL of 7bf0045 from synthesis, at pinned thread counts and 5 ps margins
======================================================================================

route-13 builds the frozen RTL of 7bf0045 (design review row A1 and two timing changes of the
write stage) with the flow of 12a0d89: every stage at the thread count that ``flow/flow.mk`` fixes
for it, and the repair, Vt, patch and port stages aiming at 5 ps of setup and hold margin. It is
the closure run ahead of the rebuild that ``make signoff`` makes from an empty folder, and it ran
in a fresh clone of 7bf0045. Its stages up to placement were copied from a ``make place`` of the
same commit in another clone, whose stamps matched, so ``make gds`` went on from the clock tree.

Two earlier starts of this run were stopped and are not kept. On 71193fd the placement's repair
ended at -84.5 ps at SS, worst at the clock-gate enables of the new prefetch entries. On 403a67f,
with those gates opened on early terms, it ended at -159.0 ps (TNS -46.1 ns) and the tree stage
at -180.6 ps (TNS -113.9 ns), worst at the gate enables of the write stage's request register
and of its copy. That path ran from the write's base through the adder and the shifter that give
its banks, to ``write_go`` and its fanout along the lane. 7bf0045 registers those figures in the
pack stage.

Stage figures
-------------

Setup at SS and hold at FF, as each stage's script reports them, against route-12's stages on
1f86d2e (scripts of 053e791, 6 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-13 setup WNS / TNS (ps)
     - route-13 hold (ps)
     - route-12 setup WNS / TNS (ps)
     - route-12 hold (ps)
     - route-13 cells, utilization
   * - synthesis
     - 
     - 
     - 
     - 
     - 64,202 (14,383 flops, 129 clock gates)
   * - placement
     - -49.5 / -858
     - -13.6
     - -71.4 / -23,506
     - -14.2
     - 74,361, 51.1%
   * - clock tree
     - -83.2 / -20,096
     - -4.7
     - -134.6 / -64,065
     - +0.2
     - 88,405, 54.3%
   * - global route
     - -118.7 / -25,175
     - +6.1
     - -166.5 / -87,275
     - +9.6
     - 89,040, 54.5%
   * - first route, extracted
     - -141.7 / -29,932
     - -15.0
     - -156.8 / -84,445
     - -35.2
     - 89,040, 71 markers after 8 rounds
   * - repair stage, second route
     - 
     - 
     - 
     - 
     - 92,474, 55.2%, 0 markers after 29 rounds
   * - Vt stage, fresh timing
     - +6.9 / 0
     - +6.3 (SS +11.7)
     - 0.0 / 0
     - +2.7
     - 92,474, SLVT 3,811 (4.1%)

The global route ended without overflow on any layer (23.7% of the resource used, 1,147,923 um of
wire), against 22.7% on route-12::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1022892        421954           41.25%             0 /  0 /  0
    M3             1328504        340259           25.61%             0 /  0 /  0
    M4             1234227        464152           37.61%             0 /  0 /  0
    M5             1347277        109030            8.09%             0 /  0 /  0
    M6             1070248        334626           31.27%             0 /  0 /  0
    M7             1083241          6183            0.57%             0 /  0 /  0
    Total          7086389       1676204           23.65%             0 /  0 /  0

Routing and repair
------------------

The first route, 8 rounds at 12 threads, took 38 minutes and left 71 markers, which only feed the
repair stage's extraction (``DRT-0199`` counts: 50,938, 14,630, 13,032, 1,228, 327, 188, 114, 102,
71). The repair stage swapped 3,629 cells to SLVT in 8 passes (from -141.7 ps to -7.9 ps), and its
``repair_timing`` took the last 5 endpoints to +5.2 ps. Its hold repair, which aims at the hold
margin plus 10 ps, inserted 3,322 hold buffers (+1.3% of area) for 3,488 endpoints under 15 ps,
and the lane then routed clean in 29 rounds and 46 minutes::

    [INFO RSZ-0032] Inserted 3322 hold buffers.
    [INFO DRT-0267] cpu time = 06:29:06, elapsed time = 00:46:10, memory = 20060.75 (MB), peak = 23131.32 (MB)
    5_4_eco DRC markers: 0
    5_4_eco utilization: 55.2% (92474 cells, 13739 um2, macros 12968 um2, core 48351 um2)

The Vt stage reads setup -72.3 ps and hold -8.7 ps on the extracted wires of the second route,
swaps 165 cells and 2 flops to SLVT (+6.9 ps), and slows 8 cells by one Vt step for hold (+6.3 ps
at FF). Its last report reads setup -1,096.6 ps at SS after the second hold pass, which slowed one
cell, and that pass undid nothing. The same database read in a fresh session with the same
parasitics gives +6.9 ps, its worst path ending at ``u_decode.u_escape.classify_held[6]``, and the
patch stage's own first report agrees (+6.9 ps setup, +6.3 ps hold at FF, +11.7 ps at SS). The
timer's incremental update after that swap is wrong, as it is after a swap to the RVT views of
XOR2, XNOR2 and HAxp5 (see ``flow/eco.tcl``). The cells slowed were INVx2, three OA21x2 and four
SDFHx1 flops, all to RVT. The stage's last report, and any decision after the second hold pass
(the clock-delay swap found no candidate), rest on that wrong update.

Patch stage
-----------

The patch stage's fresh timing reads +6.9 ps setup at SS, +6.3 ps hold at FF and +11.7 ps at SS,
with 12 electrical violations. It split 6 of 5,070 long nets whose far loads saw an edge over
300 ps (21 buffers), its edits left hold at -8.1 ps at FF on the address pins of a bank, which its
hold repair took up, and it then routed the whole lane again. The router's end-of-round counts,
when this record was written::

    51557  15101  13176  1514  452  229  200  175  61  32  9  4  4  1  1  1 ... 1   (rounds 0 to 32)

One violation held from round 13 on, as a short held through four detailed routes in route-12q's
first try. It is a metal spacing between a signal wire and a VSS shape on M3::

    violation type: Metal Spacing
        srcs: net:_031975_ net:VSS
        bbox = (56.5050, 91.2430) - (56.5200, 91.2440) on Layer M3

Rounds 40 to 50 took about 1.4 minutes each, and round 53 had run for over 20 minutes when the
stage was stopped, at 19:09 (its log is kept as ``5_6_patch_stopped.log``). From 33d67c0 the patch
stage stops its detailed route at 30 rounds, then frees the wires of the nets named by each marker
left and of every signal net with a pin within 3 um of it, and routes in detail again, at most
three times. Every other wire stays, and a clean route leaves an empty report, so the step changes
nothing where the route ends clean. The patch stage was started again on 33d67c0 in the same
folder, from the Vt stage's database.

The patch stage on 33d67c0 repeated the first run's counts exactly up to round 13 (51,557, 15,101,
and so on), held the same marker to its 30th round, and then freed 397 nets, those of the marker's
net and of every instance within 3 um. Their route went from 7,243 violations to 1 in 16 rounds,
and the one left is the same marker at the same place::

    7243  1822  1348  643  300  183  120  77  77  7  4  3  3  2  2  2  1 ... 1

The marker's net ``_031975_`` is the output of an OR3x1 at (54.8, 87.8) with eight OA22, OA211 and
OA222 loads between x = 55.1 and 62.5 um. One load, ``_099352_`` (OA222x2, pin B1), lies at x =
56.32 to 56.97 um and y = 90.72 to 90.99 um, under the marker. The marker sits in a dense block of
OA222x2 cells, 0.02 um below the row edge at y = 91.26 um, where the VSS shape on M3 is. Routing
the same nets again gave the same wire, so attempts 2 and 3 can only repeat it, and the stage then
stops on its marker check.

Moving the load did not help. From 4162004 the patch stage moved each cell with a pin of a
marker's net within 1 um of the marker to the nearest free place 0.5 um aside (then 1 and 2 um),
and routed its nets and those near the marker again. Run on route-13 from the Vt stage's
database, it moved ``_099352_`` from (56.322, 90.720) to (56.862, 90.450) um. The route of 390
nets then ended at 1 violation after 30 rounds, and it was the same marker at the same place. The
second attempt moved the cell again, and the run was stopped there. The stage had saved its
database with the marker (``5_6_patch_markers.odb``), and its wires show the cause. The net comes
up M3 at x = 56.529 um, on the track just east of an M5 VSS stripe (x = 56.400 to 56.520 um),
and turns onto M2 at y = 91.215 um, just under the VSS rail. The M3 pad of the stripe's via stack
on that rail stands off the M3 tracks, and the wire's via at the turn comes within the spacing of
it. The net's global route crosses the stripe there on its way to other loads, so the wire comes
back to the same place whatever the load's position.

From 0ac8db7 the patch stage blocks the marker's layer over the marker's box grown by 0.1 um
(0.2 and 0.4 um in later attempts), frees the wires of the marker's nets and of every signal net
with a pin within 3 um, routes them again, and removes the blockages. A scratch session that ran
these steps on the saved marker database, at 12 threads, routed the 397 nets with no violation in
14 rounds::

    7219  1809  1434  563  190  96  76  76  15 ... 2  2  0
    markers left: 0

A similar marker at the next VSS pad up (56.505, 92.896) appeared in round 10 and was gone by the
end.

The patch stage of 0ac8db7 was started on route-13 from the Vt stage's database at 22:51, while
the rebuild from an empty folder (``runs/clean-1.rst``) ran its repair stage beside it. The two
detailed routes shared 15 cores and left 4 GB of 47 free, and route-13's router reached only its
third round in 38 minutes. The rebuild had by then repeated route-13's placement, tree and global
route figures exactly, so route-13 was stopped, and the rebuild carries the closure on from here.
