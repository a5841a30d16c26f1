# urc_lane

`urc_lane` is the URI canonicalizer lane of an intrusion-prevention content processor. It takes
the URI bytes of up to 64 suspended flows from the HTTP parser on a 256-bit valid/ready stream,
decodes escapes and overlong UTF-8, folds case, collapses slashes, removes `.` and `..`
segments against a 24-entry stack for each flow, and writes the surviving bytes into a 32 KB
buffer of 16 SRAM banks. When a URI ends, its normalized bytes stream to the pattern matcher
with anomaly flags. The lane is a long, narrow strip between the parser cluster (north) and the
matcher array (south), implemented flat in ASAP7 at 1.0 GHz with 19 SRAM macros, 64,202 standard
cells as synthesized and 92,502 in the final layout.

![Routed lane of release 1.0, run release-1.0 on 3dd910c](runs/layout.png)

## Release 1.0

**Release 1.0 is the lane built from commit 3dd910c** (tag `v1.0` marks the commit that adds its records; the commits between change only `runs/`, `doc/` and this README). The lane is signed off: one `make release` from an empty build folder at this commit ended `make release passes`, with `SIGNOFF PASS urc_lane` from `signoff run`, every project check passing, every hand-off view built and both view checks passing, and `signoff run --release` passed on the same database.

The release run is `make release` in a fresh clone of 3dd910c, with `build/` linked to an empty
folder outside the checkout and no argument on the command line (`runs/release-1.0.rst`). It
rebuilds the lane from synthesis to GDS, runs `signoff run signoff/urc_lane.toml` (whose `record`
check compares the layout with `runs/signoff.csv`), the project's checks, `make handoff` and
`make check-handoff`. `signoff run signoff/urc_lane.toml --release` ran on the same database,
beside the project checks.

- `signoff run signoff/urc_lane.toml`: `SIGNOFF PASS urc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
- `signoff run signoff/urc_lane.toml --release`: `SIGNOFF PASS urc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
- project checks (`scripts/project_checks.sh`): `Every project check passes` (9 of 9: scan shift, four-state reset, floorplan on the placed and the routed database, Vt mix, clock balance, read-out latency on the RTL and the final netlist, throughput), then `make signoff passes`
- hand-off views (`make handoff`): GDS, LEF abstract, Liberty at SS and FF (each in a session with
  one corner loaded, from constraints without `set_driving_cell`), netlist, SPEF for each corner,
  and the SDC of `func` and `shift`, in `build/urc_lane/handoff/`; `make check-handoff`: `LEF PASS` (9 of 9 items) and `LIBERTY PASS` (every interface within its port budget at SS and FF), then `make release passes`

**Closed:** setup and hold at SS, TT and FF in func and shift, the port window, clock slew, IR drop, DRC, LVS (as `signoff` runs it on ASAP7, which has no LVS deck: the GDS's metal and vias traced to the cells' pins, no device extracted), the function (bench, coverage, mutants, gate-level simulation, equivalence), the locked goals (`die_area_um2` = 50,741.2 um2), the record against `runs/signoff.csv`, the throughput bound, the read-out latency, scan, the Vt mix and the clock balance; the hand-off views and their checks; the design review's rows, each with its test (`doc/design_review.rst`).

**Open:** nothing is in `signoff/pending`. What is not measured or is weak:
  - The SRAM figures (the banks' internal timing, power, IR drop) rest on the macros' typical-only
    views and are estimates; the SRAM GDS cells are empty, since the kit has no layout for them.
  - No Liberty view is written at TT, IR drop is computed at TT power only, and the lane has not
    been timed flat inside a chip.
  - The margins are small at the binding corners: setup +7.4 ps at SS, hold +6.4 ps at FF.
  - The Vt stage's last report reads setup -1,096.6 ps while `report_checks` in the same session,
    and fresh timing of its database, read +6.9 ps. Traced in
    [release-1.0-repeat](runs/release-1.0-repeat.rst): after the second hold swap the timer's
    incremental update leaves a required time of 0 at one SRAM input
    (`u_banks.g_bank[11].u_bank.u_macro/addr_in[1]`), and a full search (`sta::arrivals_invalid`)
    mends it. The stage's clock delay guard reads that figure and would let any swap through; on
    release-1.0 it had no candidates, and every later stage times the database afresh. The flow is
    not changed, since a fix alters a stage of the signed-off flow and needs a full rebuild.
  - The throughput bound holds only with `EVENTS_PER_CYCLE` at 2, the setting built. It is
    measured on the testbench's loads, not proven; at 3 and 4 loads within the setting's segment
    ends took up to 22 and 28 cycles a URI ([epc-probe](runs/epc-probe.rst)).
  - The cell count, 64,202 as synthesized, is above the requirements' plan of about 50,000 (see
    below); nothing was cut to reach it.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | met by 7.4 ps at SS in func, TNS 0 (`signoff run`); +176.8 ps at TT and +250.3 ps at FF; over 3 ns in shift | release-1.0, 3dd910c |
| Control clock | 500 MHz, derived 2:1 | met; trees +6.3 ps (SS) and -0.7 ps (FF) apart at the crossing registers on the final wires, within the 10 ps target (`scripts/clock_balance_check.tcl`) | release-1.0, 3dd910c |
| Hold | 8 ps at FF | met in func and shift: +6.4 ps at FF, +11.4 ps at TT, +10.8 ps at SS (`signoff run`, with the 8 ps of hold uncertainty in the constraints) | release-1.0, 3dd910c |
| Sign-off | one `make signoff` from an empty folder ends in `SIGNOFF PASS` and the project's checks pass | met: `SIGNOFF PASS urc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with `record` and `goals` passing, and all 9 project checks passing; `signoff run --release` passes | release-1.0, 3dd910c |
| Port registers | within 50 ps (5% of the period) of the mean register arrival at every corner (`signoff` clocks) | worst 31.5 ps at SS, 23.1 ps at TT and 20.4 ps at FF on `clk`, 3.8 ps on `ctrl_clk` | release-1.0, 3dd910c |
| Port budgets | 600 ps inside the lane on the long edges, 900 ps on AXI4-Lite | met in the Liberty views at SS and FF (`scripts/check_liberty.py`, table in the [integration notes](doc/integration.rst)) | release-1.0, 3dd910c |
| Throughput | back-to-back 256-byte URIs at most 18 cycles each, a rate (the k-th URI after the first ends at most 18k + 7 cycles after it) | at `EVENTS_PER_CYCLE` = 2, the only setting at which the bound holds ([lane plan](doc/plan.rst), Segment events), the longest interval between successive end marks: 15 cycles on the workload, which has no dot segments (`bench_uri_cycles`); 16 when most beats end a written segment and then `..` (`test=dotload`); 18 over the sweep of removed lengths and rewind positions (`test=dotreach`); both in `scripts/dot_throughput.sh` on the RTL | release-1.0, 3dd910c |
| Read-out latency | at most 5 cycles from request register, equal for every bank | 3 cycles on all 16 banks, 476 reads, on the RTL and the final netlist (`scripts/readout_latency.sh`) | release-1.0, 3dd910c |
| Cells | about 62,000 as synthesized at `EVENTS_PER_CYCLE` = 2 (at most 124,000); the requirements plan about 50,000 | 64,202 after synthesis; 92,502 in the final layout, with scan, split gates, clock tree, 3,324 hold buffers and repair | release-1.0, 3dd910c |
| Outline | about 4:1, starting utilization 47%, fixed at RTL freeze | die 443.232 x 114.480 um (50,741.2 um2, the locked goal), core 3.98:1; 47.8% at the floorplan, 51.1% placed (42 to 55%), 55.2% in the final layout, where the cells fill 41.0% of the area open to them against the placer's density of 0.60 (`scripts/check_floorplan.py`) | release-1.0, 3dd910c |
| Vt mix | SLVT at most 35% of cells | 4.1% (3,825 SLVT cells of 92,502; `scripts/vt_mix.py`) | release-1.0, 3dd910c |
| Signal layers | M1 to M7, M8 and M9 power | global route on M2 to M7 (clocks on M4 to M7) without overflow; every detailed route ends with no violation, the patch stage's after a cure session in which the marker's layer is blocked; `signoff` routing, drc and lvs pass | release-1.0, 3dd910c |
| Static IR drop | within 3% per rail | 2.1% on VDD and VSS in `signoff` ir (static, supplies over the M9 pins; SRAM power from Liberty only, an estimate) | release-1.0, 3dd910c |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | pass; 99.7% and 99.5%; 29 of 30 mutants, 20 of 20 control mutants; the one survivor is proved equivalent on valid data by k-induction (`make formal`, `runs/function.rst`) | release-1.0, 3dd910c |
| Scan | full scan, 8 chains, never mixing clocks | 7 chains on `clk` and 1 on `ctrl_clk`; the shift simulation passes through all 8 chains (14,379 flops) on the final netlist | release-1.0, 3dd910c |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from the signed-off database, with the pin order of both long edges | built by `make handoff`; LEF check 9 of 9, Liberty check passes at SS and FF (`make check-handoff`) | release-1.0, 3dd910c |

Figures that involve the SRAM macros (their internal timing, power and IR drop) rest on the
macros' typical-only timing views and are estimates.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command; only a run that ends in
`SIGNOFF PASS` signs the lane off), Yosys with `read_slang`, SymbiYosys and Yices, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`. Link `build/` to an empty folder of your choice outside the
checkout first (`ln -s /some/empty/folder build`).

The test command, which CI runs on every landing through `.ci/run`, is:

```
make ci
```

It runs the model's unit tests, `signoff run signoff/urc_lane.toml --only lock,design,bench,coverage,mutants`,
the formal proofs in `tests/formal` (SymbiYosys with Yices), the flow through placement, `signoff run --early` on
the placed database, and the floorplan check. It takes about 18 minutes.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make release` | `make signoff`, then `make handoff` and `make check-handoff`; fails if any of them fails |
| `make signoff` | empties `build/urc_lane`, rebuilds it to GDS, runs `signoff run signoff/urc_lane.toml` in full and then the project's checks |
| `make checks` | the project's checks on the current build (`scripts/project_checks.sh`) |
| `make handoff` | the hand-off views of the current build in `build/urc_lane/handoff/`, one OpenROAD session a corner; rebuilds nothing |
| `make check-handoff` | the checks of the abstract (`scripts/check_lef.py`) and of the timing views (`scripts/check_liberty.py`) |
| `make synth floorplan pdn place cts grt route eco vt patch vt2 port final gds` | the flow stages, each with a checkpoint in `build/urc_lane/` |
| `make layout-png` | the picture of the routed lane, `build/urc_lane/layout.png`, from its GDS |
| `make place-png` | the picture of the placed lane |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's unit tests |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `make formal` | the k-induction proofs behind the equivalent mutant and the registered end-of-beat flag |

The project's checks are the scan shift through every chain and the four-state reset simulation
on the final netlist, the floorplan check on the placed database (starting utilization, pins,
macros, chains) and on the routed one (cell density, signal layers, routing), the Vt mix, the
balance of the two clock trees at their crossings, the read-out latency of every bank on the RTL
and the final netlist, and the throughput with dot segments. Each prints one line, and a crash,
a time-out or a missing verdict fails it.

`make release` takes about 5 hours on 15 cores and peaks at about 22 GB during detailed
routing. Each stage runs at the thread count that `flow/flow.mk` fixes for it, which no command
line changes, because detailed routing repeats exactly only at a fixed count: 12 threads for the
route, repair and patch stages and 8 for the others (Yosys runs on one). Stamps hold the content
of each stage's inputs, so `make gds` after a change reruns only the stages whose inputs changed.

`$PYTHON_EXE scripts/check_liberty.py build/urc_lane/handoff --signoff build/signoff/full`
compares the worst setup, hold and clock-to-output of each interface in the two Liberty views with
the port budgets, counted from the mean register arrival in sign-off's report.
`python3 scripts/integration_tables.py --build build/urc_lane --run NAME --commit HASH` writes the
tables of the [integration notes](doc/integration.rst) from a build folder, its views and its
sign-off report.

## How the lane was closed

The RTL was frozen at e6b2887, changed after that freeze to fix a throughput miss (design review
row T1, 7d87fcb), then to register the segment stage's end-of-beat flag for timing (1f86d2e), and
last after a review of those changes found a far rewind that cost the write stage 4 cycles (design
review row A1, 71193fd), with two timing changes of the write stage after it (403a67f, 7bf0045).
It is frozen at 7bf0045, and the outline computed at the first freeze (cells and macros at 47%
of the core, about 4:1) is fixed in `flow/flow.mk`:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 443.232 | 114.480 | 50,741.2 |
| Core | 438.912 | 110.160 | 48,350.5 (3.98:1, 46.8% at the floorplan) |

The flow runs from synthesis to GDS at full size, with full scan, clock gates split into clones
of eight registers on ICGx4, SRAMs clocked from the register tree, and repair stages on the
extracted wires of the routed lane: they swap failing logic to SLVT, move late port registers up
the clock tree or onto a nearby clock net, repair slew, setup and hold, route the lane again,
swap Vt for setup, slew and hold, and then patch slow clock sinks and slow signal nets on the
routed lane before a last Vt pass. A marker that the patch stage's route leaves is routed again
in a fresh OpenROAD session with its layer blocked around it (77bd3d3). A last stage swaps to
SLVT the clock buffers above any register on a port path near the edge of the port window, and
swaps hold delay cells that cost setup for faster ones where hold keeps its margin (bf5001a).
The repair, Vt, patch and port stages aim at 5 ps of setup and hold margin.

Back-to-back 256-byte URIs whose beats each end a written segment and then `..` took 35 cycles
each on the RTL of e6b2887, against the bound of 18. On 7d87fcb the write stage takes a rewind's
tail word from the last two writes, and a read-out beat that the writes blocked for a cycle claims
its banks for the next (design review T1). On 71193fd the resolver flags each rewind that lands
inside a word and the write stage reads the word ahead into one of two prefetch entries, and an
end mark that finds the read-out idle goes straight into its head (design review A1).
`scripts/dot_throughput.sh` passes at 18 cycles (dotreach 18 on the same context, dotload 16),
see `runs/function.rst`.

The cell count is above the requirements' plan of 50,000 at every setting of `EVENTS_PER_CYCLE`.
The segment stage took about 20,000 cells to meet 1.0 GHz (see `runs/place-2.rst`), two skid
buffers cut the pipeline's ready chain, and nothing was cut to reach the plan's figure.

The runs that led here, failed ones too, are in `runs/runs.rst` and their records in `runs/`.
route-13 and clean-1 built 7bf0045 at the pinned thread counts before the release run; clean-1
reached `SIGNOFF PASS` only after it was carried on from the patch and port stages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `urc_lane` |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the reference model in Python |
| `tests/` | the model's tests, the generator of the bench cases, bad cases for the project's checks, formal tasks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` with the settings and thread counts |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the locked limits and open items (`signoff/pending`) |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst), [design review](doc/design_review.rst) |
| `runs/` | the run table, records, `signoff.csv` and the layout picture |
