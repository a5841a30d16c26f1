release-1.0: make release from an empty build folder
=====================================================

release-1.0 is the run that makes release 1.0. It is ``make release`` at commit 3dd910c, in a
fresh clone of the repository, with ``build/`` linked to an empty folder outside the checkout. It
was started at 04:20 with no argument on the command line, and the checkout did not change while
it ran. ``make release`` runs ``make signoff`` (which empties ``build/urc_lane``, rebuilds it to
GDS, runs ``signoff run signoff/urc_lane.toml`` and then ``scripts/project_checks.sh``), then
``make handoff`` and ``make check-handoff``. Every stage ran at the thread count that
``flow/flow.mk`` fixes for it: 12 for the route, repair and patch stages (``ROUTE_THREADS``,
``ECO_THREADS``, ``PATCH_THREADS``), 8 for the others, and Yosys on one. The project checks ran
at the Makefile's default of 4 threads.

The RTL is that of the freeze at 7bf0045. Between clean-1's flow (bf5001a) and 3dd910c, no input
of a flow stage changed. 3dd910c changed the floorplan check and the list of project checks
(``doc/plan.rst``, floorplan section): the starting utilization is judged on the placed database,
and the routed lane's cells against the placer's target density.

Stages
------

Setup at SS and hold at FF as each stage's script reports them, with the wall-clock time at which
each stage wrote its database. Beside the flow ran only CI on a fresh clone of 3dd910c (at a nice level of 5, until 04:39)
and short jobs of a few minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Setup WNS / TNS (ps)
     - Hold at FF (ps)
     - Cells, utilization, markers
   * - synthesis, floorplan, grid
     - 04:23
     -
     -
     - 64,202 cells as synthesized; core 438.912 x 110.160 um, 47.8%
   * - placement
     - 04:30
     - -49.5 / -858.2
     - -13.6
     - 74,361, 51.1%
   * - clock tree
     - 04:57
     - -83.2 / -20,095.8
     - -4.7
     - 88,405, 54.3%
   * - global route
     - 05:22
     - -118.7 / -25,174.7
     - +6.1
     - 89,040, 54.5%, no overflow on any layer
   * - first route (8 rounds), extracted
     - 05:58
     - -141.7 / -29,932.1
     - -15.0
     - 71 markers
   * - repair stage, second route
     - 06:58
     -
     -
     - 92,474, 55.2%, 0 markers
   * - Vt stage
     - 07:02
     - -1,096.6 / -10,270.3 (see below)
     - +6.3
     -
   * - patch stage: own route, then cure session 1 (blockages of 0.1 um)
     - 08:19
     - +6.9 / 0 before its edits
     - +6.3
     - 1 marker after its own route, 0 after the cure; 92,502, 55.2%
   * - second Vt pass (14 cells to SLVT)
     - 08:22
     - -4.7 / -31.9
     - +6.4
     -
   * - port stage (two hold cells trimmed), final stage
     - 08:39
     - +7.4 / 0
     - +6.4
     - 92,502, 55.2%, 0 markers
   * - GDS
     - 08:41
     -
     -
     -

The tool's own lines where the run turned::

    5_3_route DRC markers: 71
    5_4_eco DRC markers: 0
    5_6_patch: 1 markers left for the cure sessions
    Marker cure: 1 layers blocked 0.1 um around 1 markers, 397 nets freed
    trim: hold33780 from HB4xp67_ASAP7_75t_SL to BUFx2_ASAP7_75t_SL, setup through it -4.7 ps to 91.7 ps, hold 48.7 ps
    trim: hold32993 from HB4xp67_ASAP7_75t_L to BUFx2_ASAP7_75t_L, setup through it 6.5 ps to 74.2 ps, hold 22.7 ps
    5_8_port DRC markers: 0
    6_final setup at slow: WNS 7.4 ps, TNS 0.0 ps
    6_final hold at fast: WNS 6.4 ps, TNS 0.0 ps

The cure session's rounds ended ``7219 1809 1434 563 190 96 76 76 15 15 15 2 2 0`` and the port
stage's ``14 0``, as in clean-1.

Repeatability
-------------

Every database of the run is byte-identical to clean-1's: the netlist of synthesis, the
floorplan, the grid, the placement, the clock tree, the first route, the repair stage, the Vt
stage, the patch stage (after its cure), the second Vt pass, the port stage, the final database
and its netlist and DEF (MD5 of the final database bc90ab997658, first 48 bits). The global
route's database differs in its bytes but in no figure that the stage reports, and the route
that follows it is byte-identical. The SPEF and the GDS differ in their bytes; the picture drawn
from the GDS (``runs/layout.png``) is byte-identical to clean-1's. clean-1 reached the same layout
only through two carried-on steps; this run reaches it in one ``make release`` from an empty
folder.

The Vt stage's last report reads setup -1,096.6 ps, as on route-13 and clean-1, while
``report_checks`` in the same session lists the worst path of ``clk`` at +6.9 ps and the next
stage, timing the same database afresh, reads +6.9 ps. The figure first appears after the second
hold Vt pass (``hold vt pass 2: ... setup WNS -1096.6 ps``): from that swap on,
``sta::worst_slack_scene``, which the stage's guards read, parts from ``report_checks``. The cause
was not traced. No later swap in the stage was judged
against it on this run (the clock delay pass had no candidates), but the weakness stands and is
not fixed. Its cause was traced later, on a repeat of this run: see :doc:`release-1.0-repeat`.

Sign-off
--------

``signoff run signoff/urc_lane.toml --out build/signoff/full``, as ``make signoff`` runs it,
ended at 09:07::

    PASS  slack        36 of 36 items passed, 309 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_uri_cycles=15 bench_dot_reach_cycles=18 synth_cells=64202 die_area_um2=50741 core_area_um2=48351 cell_area_um2=13743 wire_length_um=9.9293e+05 power_mw=149.32 period_ns=1 setup_slack_ns=0.007436 hold_slack_ns=0.006434 timed_endpoints=66082 exceptions=6 excepted_endpoints=8 max_delays_ns=1
    SIGNOFF PASS urc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the run with ``runs/signoff.csv``, which holds clean-1's figures, and every
figure is equal. ``goals`` is applicable and passes, with ``die_area_um2`` at 50,741.2 um2.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func (ps)
     - Hold, func and shift (ps)
     - Setup, shift (ns)
     - Port registers from the mean, clk (ps)
   * - SS
     - +7.4
     - +10.8
     - +3.24
     - 31.5
   * - TT
     - +176.8
     - +11.4
     - +3.41
     - 23.1
   * - FF
     - +250.3
     - +6.4
     - +3.51
     - 20.4

The worst setup path at SS ends at ``u_segment.hold_near_count[2]`` and the worst hold path at FF
at ``u_segment.tab_slot_data``. The ``ctrl_clk`` port registers are within 3.8 ps of their mean.
Static IR drop is 2.1% on VDD and 2.1% on VSS (14.7 and 14.4 mV at the 64x256 macro), an
estimate since the SRAMs' power comes from their Liberty views alone.

Project checks
--------------

``scripts/project_checks.sh`` (4 threads), as ``make signoff`` runs it, on the same database::

    scan_shift       PASS  8 chains, 14379 flops shifted
    xcheck           PASS  no unknown control output in reset, idle and traffic
    floorplan_placed PASS  every target met
    floorplan        PASS  every target met
    vt_mix           PASS  SLVT 4.1% of 92502 cells (3825), limit 35%
    clock_balance    PASS  ctrl_clk against clk +6.3 ps slow, -0.7 ps fast, limit 10.0 ps
    readout_rtl      PASS  3 cycles on all 16 banks, 476 reads
    readout_final    PASS  3 cycles on all 16 banks, 476 reads
    dot_throughput   PASS  18 cycles a URI (dotload 16, dotreach 18)
    Every project check passes
    make signoff passes

The floorplan checks read 51.1% of the core covered by cells and macros on the placed database
(42 to 55%) and, on the routed one, 13,743 um2 of cells over the 33,538 um2 open to them, 41.0%,
against the placer's density of 0.60 (utilization 55.2%). Until 3dd910c the routed database was
held to the placed database's span, which clean-1 missed at 55.2% (``doc/plan.rst``, floorplan
section, gives the reason for the change). The routed check misses on
``tests/cases/floorplan_dense_flow.mk``, whose density of 0.40 is under the lane's 41.0%.

Hand-off views
--------------

``make handoff`` wrote every view into ``build/urc_lane/handoff/``: ``urc_lane.gds``,
``urc_lane.lef``, ``urc_lane_slow.lib`` and ``urc_lane_fast.lib`` (each in an OpenROAD session of
its own with one corner loaded, from ``urc_lane_model.sdc``, which has no ``set_driving_cell``),
``urc_lane.v``, ``urc_lane_slow.spef`` and ``urc_lane_fast.spef`` (both the final stage's
extraction, since ASAP7 has one set of RC rules), ``urc_lane_func.sdc`` and
``urc_lane_shift.sdc``. ``make check-handoff`` then passed::

    LEF PASS: 680 signal pins on their edges in order, supplies on M8 and M9, SIZE 443.232 x 114.48 um as the GDS
    LIBERTY PASS
    make release passes

The port timing of the views against the budgets (setup and clock-to-output inside the lane, from
the mean register arrival, with the clock uncertainty added; hold at or below 0 ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
     - Budget (ps)
   * - ingress
     - SS
     - 464.1
     - -119.1
     - 379.7
     - 600
   * - egress
     - SS
     - 479.9
     - -176.5
     - 352.4
     - 600
   * - AXI4-Lite
     - SS
     - 647.7
     - -111.4
     - 363.9
     - 900
   * - ingress
     - FF
     - 293.6
     - -61.9
     - 250.5
     - 600
   * - egress
     - FF
     - 304.6
     - -89.5
     - 220.7
     - 600
   * - AXI4-Lite
     - FF
     - 358.8
     - -56.3
     - 199.9
     - 900

``python3 scripts/integration_tables.py --build build/urc_lane --run release-1.0 --commit 3dd910c``
wrote the tables of ``doc/integration_tables.rst`` from this build; they differ from clean-1's
only in the run and commit that label them.

Release sign-off
----------------

``signoff run signoff/urc_lane.toml --release --out build/signoff/release`` on the same database,
started at 09:07 beside the project checks, ended at 09:35 with the same figures::

    figures: bench_uri_cycles=15 bench_dot_reach_cycles=18 synth_cells=64202 die_area_um2=50741 core_area_um2=48351 cell_area_um2=13743 wire_length_um=9.9293e+05 power_mw=149.32 period_ns=1 setup_slack_ns=0.007436 hold_slack_ns=0.006434 timed_endpoints=66082 exceptions=6 excepted_endpoints=8 max_delays_ns=1
    SIGNOFF PASS urc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, as the release bars ask.

Not run or open
---------------

- The SRAM figures (the banks' internal timing, power and IR drop) rest on typical-only views and
  are estimates. The SRAMs' GDS cells are empty.
- No timing view at TT; IR drop at TT power only; no flat timing inside a chip.
- LVS as ``signoff`` runs it on ASAP7: metal and vias traced to the cells' pins, no device
  extracted, since the kit has no LVS deck.
- The Vt stage's incremental worst-slack figure (above) is not fixed.
- The run took 5 hours 13 minutes to ``make release passes``, with the ``--release`` sign-off run
  beside the project checks and the hand-off steps.


