release-1.0-repeat: the release rebuilt from an empty folder again, and the Vt stage's figure traced
=====================================================================================================

``make release`` ran again from an empty build folder, in a fresh clone at 14ab138 (tag ``v1.0``),
on a machine (15 cores, 47 GB) whose cache held none of the earlier build folders. Between 3dd910c,
which release-1.0 built, and 14ab138 only ``runs/``, ``doc/`` and the README changed, so the run
builds the same lane with the same flow. It started at 17:42 with no argument on the command
line. Beside it ran CI on a fresh clone of f5e86ad (17:43 to 18:16) and the two scratch sessions
described below, each on 3 threads.

The run had not ended when this record was written (22:55, in the patch stage's cure session).
What it had reached is below; its final database, the sign-off run, the project checks and the
hand-off views were not reached, and nothing here stands in for them. Release 1.0's verdicts are those of release-1.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Minutes (release-1.0)
     - Figures
   * - synthesis, floorplan, grid
     - 17:48
     - 6 (3)
     -
   * - placement
     - 18:00
     - 12 (7)
     - setup WNS -49.5 ps, TNS -858.2 ps; hold at FF -13.6 ps
   * - clock tree
     - 18:46
     - 46 (27)
     - -83.2 / -20,095.8 ps; hold -4.7 ps
   * - global route
     - 19:30
     - 44 (25)
     - -118.7 / -25,174.7 ps; hold +6.1 ps
   * - first route, extracted
     - 20:23
     - 53 (36)
     - 71 markers; -141.7 / -29,932.1 ps; hold -15.0 ps
   * - repair stage, second route
     - 21:40
     - 77 (60)
     - 0 markers
   * - Vt stage
     - 21:44
     - 4 (4)
     - last report setup -1,096.6 ps (traced below), hold +6.3 ps at FF
   * - patch stage: own route, to the database kept for the cure session
     - 22:54
     - 70 (not recorded)
     - 1 marker left for the cure sessions, as on release-1.0; the cure session started at 22:54

Every figure equals release-1.0's. CI shared the machine until 18:16, through placement and the
start of the clock tree; the later stages were still 1.3 to 1.8 times slower than on release-1.0.

Repeatability
-------------

The databases of the first route, the repair stage and the Vt stage are byte-identical to
route-13's, clean-1's and release-1.0's (MD5 e6280eb9847c, 800920ba6908 and 8f497e03bdf7 for their
first 48 bits). So is the patch stage's database with its one marker, which the stage keeps for the
cure session (``5_6_patch_markers.odb``, MD5 60a372b6f8c1, as saved by route-13 and clean-1). The flow therefore repeats exactly here too, at the thread counts that ``flow/flow.mk`` fixes,
as far as this run went.

The Vt stage's worst-slack figure
---------------------------------

The Vt stage's log on this run reads, as on release-1.0::

    hold vt pass 1: 6 endpoints under the margin, 7 cells slowed, 0 undone, hold WNS 3.0 ps fast, 11.7 ps slow, setup WNS 6.9 ps
    hold vt pass 2: 1 endpoints under the margin, 1 cells slowed, 0 undone, hold WNS 6.3 ps fast, 11.7 ps slow, setup WNS -1096.6 ps
    5_5_vt setup at slow: WNS -1096.6 ps, TNS -10270.3 ps

A scratch session outside the repository ran the stage's own steps on a copy of this run's repair
database, with the hold swap copied and its passes instrumented. It reads, after each pass, the
timer's worst vertex (``sta::worst_slack_vertex``) and that vertex's worst path:

- After pass 1 the worst vertex is ``u_decode.u_escape.classify_held[6]$_DFF_P_/D`` at +6.9 ps,
  the path that ``report_checks`` lists.
- Pass 2 slows one cell, ``_081051_`` (OA21x2 from LVT to RVT). After it, the worst vertex is
  the SRAM pin ``u_banks.g_bank[11].u_bank.u_macro/addr_in[1]`` at -1,096.6 ps. Its path arrives
  at 1,096.6 ps, so the timer holds a required time of 0 there: the slack is the arrival with its
  sign changed. ``report_checks -to`` the same pin times the same path with a required time of
  1,426.7 ps and a slack of +330.0 ps. The swapped cell lies in that pin's fan-in.
- After ``sta::arrivals_invalid``, which makes the timer search every arrival and required time
  again, the worst vertex is ``classify_held[6]`` at +6.9 ps again.

So the figure is a required time at one SRAM input that the timer's incremental update leaves at
0 after the swap, and that a full search mends. In a first scratch session, whose probes read the
worst vertex before the undo step read its pins' slack, the figure did not appear at all: it
depends on the order of the timer's queries.

What it means for the stage: ``sta::worst_slack_scene`` reads -1,096.6 ps from pass 2 to the end
of the stage. The clock delay pass guards each swap with that figure (``setup_after < min(setup,
setup_floor)``), and with both readings held at -1,096.6 ps that guard lets any swap through; on
this run, as on release-1.0, the pass had no candidates, so nothing was judged by it. The flow is
unchanged: a fix (for example ``sta::arrivals_invalid`` ahead of each reading that a guard uses)
changes a stage of the signed-off flow, and it stands only with a full rebuild and sign-off.
