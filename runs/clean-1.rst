clean-1: make signoff from an empty build folder on the frozen RTL
==================================================================

clean-1 is the rebuild that ``make signoff`` makes of the frozen RTL of 7bf0045 from a fresh
clone, with ``build/`` linked to an empty folder outside the checkout. It was started at 20:42 on
4162004 (the clone, made at 275df8a, was fast-forwarded to it just before), as written, with no
argument. Every stage ran at the thread count that ``flow/flow.mk``
fixes for it (8, and 12 for the route, repair and patch stages; Yosys on one). A first start at
20:35 on 275df8a was stopped during placement, once the patch stage had changed, and its folder
was emptied.

The checkout did not stand still during the run. At 22:47, while the repair stage ran, it was
fast-forwarded to 0ac8db7, whose patch stage blocks the layer around a marker that the
route leaves (``runs/route-13.rst``). Between the two commits the only flow input that changed is
``flow/5_6_patch.tcl``. The Makefile's ``handoff``, ``check-handoff`` and ``release`` targets and
``flow/handoff.tcl`` changed too, and ``make signoff`` uses neither. Every stage before the patch
stage therefore ran on inputs that are the same at both commits, and the patch stage and all after
it ran on 0ac8db7. ``runs/signoff.csv`` held route-12q's figures throughout, so the ``record``
check of this run compares the new layout with the old one and cannot pass.

Stages
------

Setup at SS and hold at FF, as each stage's script reports them, with the run's wall-clock times.
The repair stage ran beside another routing job on the same 15 cores until 23:29.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Setup WNS / TNS (ps)
     - Hold at FF (ps)
     - Cells, utilization, markers
   * - synthesis
     - 20:45
     -
     -
     - 64,202 (14,383 flops, 129 clock gates)
   * - floorplan, grid
     - 20:46
     -
     -
     - 438.912 x 110.160 um core, 47.8%
   * - placement
     - 20:54
     - -49.5 / -858.2
     - -13.6
     - 74,361, 51.1%
   * - clock tree
     - 21:22
     - -83.2 / -20,095.8
     - -4.7
     - 88,405, 54.3%
   * - global route
     - 21:48
     - -118.7 / -25,174.7
     - +6.1
     - 89,040, 54.5%, no overflow
   * - first route (8 rounds), extracted
     - 22:31
     - -141.7 / -29,932.1
     - -15.0
     - 71 markers
   * - repair stage, second route
     - 23:44
     -
     -
     - 92,474, 55.2%, 0 markers after 29 rounds
   * - Vt stage, fresh timing
     - 23:45
     - +6.9 / 0
     - +6.3
     - SLVT 3,811 (4.1%)

The router's end-of-round counts::

    first route    50938  14630  13032  1228  327  188  114  102  71
    repair stage   51807  14383  12982  1565  451  183  92  90  90  13  13  8  8  4  4  4  1  1  1  0

These are route-13's figures to the digit. The databases of the first route, the repair stage and
the Vt stage are byte-identical to route-13's (MD5 e6280eb9847c, 800920ba6908 and 8f497e03bdf7
for their first 48 bits), as are the netlist of synthesis and the databases of the floorplan and
the grid. The placement databases differ in their bytes but not in any figure that the stage
reports. route-13's stages up to placement had been copied from another clone, so this also shows
that those copies were what the flow builds.

The Vt stage's last report reads -1,096.6 ps, as on route-13; fresh timing of the same database
reads +6.9 ps (``runs/route-13.rst``).

Patch stage
-----------

The patch stage of 0ac8db7 repeated route-13's route to the digit and held the same M3 marker
from round 13 to round 30. Its database at that point (``5_6_patch_markers.odb``) is
byte-identical to the one that route-13's patch stage saved on 4162004 (MD5 60a372b6f8c1). The
stage then blocked M3 0.1 um around the marker, freed the 397 nets and routed them again in the
same OpenROAD session. The router's counts were those of route-13's attempt without a blockage::

    with the blockage, same session     7243  1822  1348  643  300  183  120
    without a blockage (route-13)       7243  1822  1348  643  300  183  120  77  77  7 ... 1
    with the blockage, fresh session    7219  1809  1434  563  190   96   76  76  15 ... 2  2  0

The router builds its own copy of the design at the first ``detailed_route`` of a session and
takes only later changes to cells and nets from the database, so a blockage added after that
first route goes unseen. The run was stopped at 00:47 in its first cure attempt, since the later
attempts could only repeat it, and ``make signoff`` ended there without a GDS.

From 77bd3d3 the patch stage saves its database when markers are left, and make runs
``flow/5_6_cure.tcl`` on it in a fresh session for each blockage size (0.1, 0.2 and 0.4 um),
until one ends clean and writes the stage's database. The build folder of clean-1 was then
carried on with ``make gds`` on 77bd3d3 from the patch stage, whose stamp had changed. From that
point the build is no longer a rebuild from an empty folder in one ``make signoff``.

Cure, last stages and sign-off
------------------------------

On 77bd3d3 the patch stage's own route repeated the earlier counts, saved the marker database
(byte-identical again, MD5 60a372b6f8c1), and make ran the first cure session on it. That session
repeated the scratch session's counts exactly and ended clean::

    7219  1809  1434  563  190  96  76  76  15  15  15  2  2  0
    5_6_patch DRC markers: 0
    5_6_patch utilization: 55.2% (92502 cells, 13743 um2, macros 12968 um2, core 48351 um2)

The GDS was written at 02:13. The new wires cost the egress port's path to the clock gates of
the read-out 11.6 ps, and the second Vt pass found nothing to swap on it, since every cell of the
path is already SLVT:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
   * - patch stage, before its edits
     - +6.9 / 0
     - +6.3
     - +11.7
   * - second Vt pass (14 cells to SLVT)
     - -4.7 / -31.9
     - +6.4
     - +10.8
   * - port stage, final stage
     - -4.7 / -31.9
     - +6.4
     - +10.8

``signoff run signoff/urc_lane.toml --record`` on this database fails ``slack``::

    FAIL  slack        35 of 36 items passed, 385 s
            fail setup/func/SS: -0.017464 ns (at least 0), out_ready to u_readout.u_egress_gate.u_icg_split12/ENA; 26 of 32719 endpoints miss, by 0.2386 ns in all

Sign-off reads the same path 12.8 ps worse than the flow does. All 26 endpoints are enables of the
read-out's egress clock gates, reached from ``out_ready`` through the hold buffer ``hold33780``
(HB4xp67, 162.9 ps at SS). In the flow's timing the paths through that buffer have 87.8 ps of hold
slack at FF, of which the buffer gives 84.4 ps, so it holds far more delay than hold needs. The
fix to try is a scripted step that sizes such hold buffers down where setup fails through them
and hold keeps its margin. It was not written in this session. Because this database is not
closed, its recorded figures were not copied to ``runs/signoff.csv``, which still holds
route-12q's.

Trimmed hold cells
------------------

From bf5001a the port stage swaps each hold delay cell on a path within 15 ps of the setup margin
(20 ps in all) for the fastest narrower cell that keeps the hold slack through it 15 ps over the
hold margin. The cell keeps its origin, and its two nets are routed again over all other wires,
in the stage's own session before any other route. On clean-1 it swapped two cells::

    trim: hold33780 from HB4xp67_ASAP7_75t_SL to BUFx2_ASAP7_75t_SL, setup through it -4.7 ps to 91.7 ps, hold 48.7 ps
    trim: hold32993 from HB4xp67_ASAP7_75t_L to BUFx2_ASAP7_75t_L, setup through it 6.5 ps to 74.2 ps, hold 22.7 ps
    5_8_port DRC markers: 0

The route took 9 minutes at 8 threads (14 violations after the first round, none after the
second), and 4 one-site fillers closed the gaps. ``make gds`` on bf5001a ran the port stage, the
final stage and the GDS again:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Cells, utilization
   * - port stage, before the trim
     - -4.7 / -31.9
     - +6.4
     - +10.8
     - 92,502, 55.2%
   * - port stage and final stage
     - +7.4 / 0
     - +6.4
     - +10.8
     - 92,502, 55.2%

The first sign-off run was stopped during its ``mutants`` check once the port stage began to
rewrite the files it reads, and the project checks of that database were stopped during the
throughput check. Their scan shift, reset and read-out checks had passed.

Sign-off of the trimmed layout
------------------------------

A second ``signoff run --record`` failed only because ``signoff/pending`` still held the setup
row, under which nothing failed any more, and was stopped. With the row removed,
``signoff run signoff/urc_lane.toml --record --out build/signoff/full`` on the layout of bf5001a
ends::

    PASS  slack        36 of 36 items passed, 357 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_uri_cycles=15 bench_dot_reach_cycles=18 synth_cells=64202 die_area_um2=50741 core_area_um2=48351 cell_area_um2=13743 wire_length_um=9.9293e+05 power_mw=149.32 period_ns=1 setup_slack_ns=0.007436 hold_slack_ns=0.006434 timed_endpoints=66082 exceptions=6 excepted_endpoints=8 max_delays_ns=1
    SIGNOFF PASS urc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func (ps)
     - Hold, func and shift (ps)
     - Port registers from the mean, clk (ps)
   * - SS
     - +7.4
     - +10.8
     - 31.5
   * - TT
     - +176.8
     - +11.4
     - 23.1
   * - FF
     - +250.3
     - +6.4
     - 20.4

Setup in shift is over 3 ns at every corner. IR drop is 2.1% on VDD and VSS, an estimate since
the SRAMs' power comes from their Liberty alone. ``runs/signoff.csv`` now holds these figures.

The project's checks (``scripts/project_checks.sh``, 3 threads) on the same layout: scan shift
through all 8 chains (14,379 flops), the four-state reset check, the Vt mix (4.1% SLVT), the
clock balance (+6.3 ps at SS, -0.7 ps at FF) and the read-out latency (3 cycles on all 16 banks)
pass. The floorplan check misses one item::

    MISS  utilization placed: 55.2% of cells and macros over the core, expected 42 to 55%

route-12q's final layout was at 54.3%. This layout carries 3,859 more cells, 2,081 of them from
the synthesis of the new RTL. The miss stands in ``signoff/pending``. A full rerun of the project
checks at 8 threads ended ``1 of 8 project checks fail``, the floorplan's utilization, with the
throughput check on the final netlist passing at 18 cycles a URI (dotload 16, dotreach 18).

Because the layout was carried on from the patch and the port stages, this is not the single
``make signoff`` from an empty folder that signs the lane off. That run, on bf5001a or later, is
still to be made. It must give these figures, since every stage repeats exactly at its thread
count.

release-1.0 (``runs/release-1.0.rst``) is that run: one ``make release`` from an empty folder at 3dd910c
built the same layout, byte for byte, and passed.
