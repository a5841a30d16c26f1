# urc_lane

`urc_lane` is the URI canonicalizer lane of an intrusion-prevention content processor. It takes
the URI bytes of up to 64 suspended flows from the HTTP parser on a 256-bit valid/ready stream,
decodes escapes and overlong UTF-8, folds case, collapses slashes, removes `.` and `..`
segments against a 24-entry stack for each flow, and writes the surviving bytes into a 32 KB
buffer of 16 SRAM banks. When a URI ends, its normalized bytes stream to the pattern matcher
with anomaly flags. The lane is a long, narrow strip between the parser cluster (north) and the
matcher array (south), implemented flat in ASAP7 at 1.0 GHz with 19 SRAM macros and about 64,000
standard cells.

![Routed lane of the RTL of 7bf0045, run clean-1 (scripts bf5001a)](runs/layout.png)

**Status: `SIGNOFF PASS` on the frozen RTL's layout, not yet from one clean rebuild.** clean-1
is `make signoff` from an empty folder on the RTL of 7bf0045. It stopped at the patch stage, and
its build was carried on from there by `make gds` on 77bd3d3 and from the port stage on bf5001a
(`runs/clean-1.rst`). `signoff run signoff/urc_lane.toml --record` on that layout ends in
`SIGNOFF PASS urc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`, and `runs/signoff.csv` holds its figures. The requirements sign the lane off only when
one `make signoff` from an empty folder passes, so it is not signed off until that run is made on
bf5001a or later. The project's floorplan check misses on this layout (utilization 55.2% of the
core against its bound of 55%, `signoff/pending`).

The RTL was frozen at e6b2887, changed after that freeze to fix a throughput miss (design review
row T1, 7d87fcb), then to register the segment stage's end-of-beat flag for timing (1f86d2e), and
last after a review of those changes found a far rewind that cost the write stage 4 cycles (design
review row A1, 71193fd), with two timing changes of the write stage after it. It is frozen at
7bf0045. The outline stays the one computed at the first freeze. The flow runs from synthesis to
GDS at full size, with full scan, clock gates split into clones of eight registers on ICGx4, SRAMs
clocked from the register tree, and repair stages on the extracted wires of the routed lane: they
swap failing logic to SLVT, move late port registers up the clock tree or onto a nearby clock
net, repair slew, setup and hold, route the lane again, swap Vt for setup, slew and hold, and
then patch slow clock sinks and slow signal nets on the routed lane before a last Vt pass. A
marker that the patch stage's route leaves is routed again in a fresh session with its layer
blocked around it. A last stage swaps to SLVT the clock buffers above any register on a port
path near the edge of the port window, and swaps hold delay cells that cost setup for faster
ones where hold keeps its margin. Every stage runs at a thread count fixed in `flow/flow.mk` (12
for the three stages that route in detail, 8 for the others), and the repair, Vt, patch and port
stages aim at 5 ps of setup and hold margin.

clean-1's sign-off, on the layout of bf5001a:

- **slack:** setup +7.4 ps at SS, +176.8 ps at TT and +250.3 ps at FF in func; hold +6.4 ps at
  FF, +11.4 ps at TT and +10.8 ps at SS in func and shift.
- **clocks:** port registers within 31.5 ps of the mean arrival at SS (50 ps allowed), clock-pin
  slew 44.3 ps at TT (60 ps allowed).
- **electrical, drc, lvs, ir, routing, power, gatesim, equiv, bench, coverage, mutants:** pass;
  no router violation. IR drop 2.1% on VDD and VSS (an estimate, from SRAM power in Liberty).

The project's checks on the same layout: scan shift, four-state reset, Vt mix (4.1% SLVT), clock
balance (+6.3 ps at SS, -0.7 ps at FF), read-out latency and the throughput on the final netlist
(18 cycles a URI) pass. The floorplan check misses the final utilization as above, so 1 of the 8
project checks fails.

## Throughput fixes after the freezes

Back-to-back 256-byte URIs whose beats each end a written segment and then `..` took 35 cycles
each on the RTL of e6b2887, against the bound of 18. On 7d87fcb the write stage takes a rewind's
tail word from the last two writes, and a read-out beat that the writes blocked for a cycle claims
its banks for the next (design review T1). A later review found that a `..` removing a segment
begun more than two writes back still made the write stage fetch its tail word and hold for 4
cycles: `test=dotreach`, which sweeps the removed length from 1 to 200 bytes and the byte of the
word that a rewind lands on, gave 25 cycles on 1f86d2e. On 71193fd the resolver flags each such
rewind and the write stage reads the word ahead into one of two prefetch entries, and an end mark
that finds the read-out idle goes straight into its head. `scripts/dot_throughput.sh` passes at
18 cycles (dotreach 18 on the same context, dotload 16), see `runs/function.rst`.

## RTL freeze and outline

The RTL was frozen at commit e6b2887, again after the T1 fix at 7d87fcb, at 1f86d2e after the
registered end-of-beat flag that route-8's worst path called for, and last at 7bf0045 after
design review row A1 (71193fd) and two timing changes of the write stage (403a67f, 7bf0045). The synthesis of
e6b2887 gave 60,358 cells and 13,851 flops, that of 7d87fcb 62,087 cells and 14,161 flops, and
that of 1f86d2e 62,121 cells and 14,162 flops. The outline computed from the first (cells and macros at 47% of the core, about 4:1) is fixed in
`flow/flow.mk` for every later run:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 443.232 | 114.480 | 50,741.2 |
| Core | 438.912 | 110.160 | 48,350.5 (3.98:1, 46.8% at the floorplan) |

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | met by 7.4 ps at SS in func, TNS 0 (`signoff run`); +176.8 ps at TT and +250.3 ps at FF. Before the port stage's trim of two hold cells: -17.5 ps at SS on `out_ready` into the egress clock gates. route-12q on 1f86d2e: +0.8 ps | clean-1, 7bf0045, scripts bf5001a |
| Control clock | 500 MHz, derived 2:1 | met; trees +6.3 ps (SS) and -0.7 ps (FF) apart at the crossing registers on the final wires, within the 10 ps target (`scripts/clock_balance_check.tcl`) | clean-1, 7bf0045, scripts bf5001a |
| Hold | 8 ps at FF | met in func and shift: +6.4 ps at FF, +11.4 ps at TT, +10.8 ps at SS (`signoff run`, with the 8 ps of hold uncertainty in the constraints); route-12q: +0.06 ps at FF | clean-1, 7bf0045, scripts bf5001a |
| Sign-off | one `make signoff` from an empty folder ends in `SIGNOFF PASS` | not met: clean-1 was carried on from the patch and port stages after the first start; `signoff run --record` on its layout gives `SIGNOFF PASS`, 28 checks passed, 6 not applicable, nothing pending | clean-1, 7bf0045, scripts bf5001a |
| Port registers | within 50 ps (5% of the period) of the mean register arrival at every corner (`signoff` clocks) | worst 31.5 ps at SS, 23.1 ps at TT and 20.4 ps at FF on `clk`, 3.8 ps on `ctrl_clk` | clean-1, 7bf0045, scripts bf5001a |
| Throughput | back-to-back 256-byte URIs at most 18 cycles each | 15 cycles on the workload, which has no dot segments (`bench_uri_cycles`); 16 when most beats end a written segment and then `..` (`test=dotload`; 35 on e6b2887, 18 on 1f86d2e); 18 over the sweep of removed lengths and rewind positions (`test=dotreach`; 25 on 1f86d2e); both in `scripts/dot_throughput.sh` | bench runs on the RTL, 71193fd |
| Read-out latency | at most 5 cycles from request register, equal for every bank | 3 cycles on all 16 banks, 476 reads, on the RTL and the final netlist (`scripts/readout_latency.sh`) | clean-1, 7bf0045, scripts bf5001a |
| Cells | about 62,000 as synthesized at `EVENTS_PER_CYCLE` = 2 (at most 124,000); the requirements plan about 50,000 | 64,202 at 2 after synthesis of 7bf0045 (62,121 on 1f86d2e, 62,087 on 7d87fcb, 60,358 on e6b2887); 92,502 in the final layout, with scan, split gates, clock tree, 3,324 hold buffers and repair; utilization 55.2% of the core, over the floorplan check's bound of 55% | clean-1, 7bf0045, scripts bf5001a |
| Outline | about 4:1, 47%, fixed at RTL freeze | see above | place-7, e6b2887 |
| Vt mix | SLVT at most 35% of cells | 4.1% (3,825 SLVT cells of 92,502; `scripts/vt_mix.py`) | clean-1, 7bf0045, scripts bf5001a |
| Signal layers | M1 to M7, M8 and M9 power | global route on M2 to M7 (clocks on M4 to M7) without overflow; every detailed route ends with no violation, the patch stage's after a cure session in which the marker's layer is blocked; `signoff` routing, drc and lvs pass | clean-1, 7bf0045, scripts bf5001a |
| Static IR drop | within 3% per rail | 2.1% on VDD and VSS in `signoff` ir (static, supplies over the M9 pins; SRAM power from Liberty only, an estimate) | clean-1, 7bf0045, scripts bf5001a |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | pass; 99.7% and 99.5%; 29 of 30 mutants, 20 of 20 control mutants; the one survivor is proved equivalent on valid data by k-induction (`make formal`, `runs/function.rst`) | `signoff run` of clean-1, bench of 8b61e1b |
| Scan | full scan, 8 chains, never mixing clocks | 7 chains on `clk` and 1 on `ctrl_clk`; the shift simulation passes through all 8 chains (14,379 flops) on the final netlist | clean-1, 7bf0045, scripts bf5001a |

The cell count is above the requirements' 50,000 at every setting of `EVENTS_PER_CYCLE`. The segment
stage took about 20,000 cells to meet 1.0 GHz (see `runs/place-2.rst`), two skid buffers cut the
pipeline's ready chain, and nothing was cut to reach the plan's figure.

The physical figures in this table are those of clean-1 on the frozen RTL of 7bf0045, with the
flow of bf5001a from the port stage on. The runs on 7d87fcb (route-7 to route-11) did not finish
their second detailed route; their records are in `runs/`.

route-13 and clean-1 build 7bf0045 at the pinned thread counts and margins (`runs/route-13.rst`,
`runs/clean-1.rst`). clean-1 repeated route-13 to the byte through the Vt stage. Both runs' patch
stage left one M3 spacing marker at a VSS via pad, which a blockage of the layer around it clears
in a fresh OpenROAD session only (77bd3d3). The new wires cost the `out_ready` path 11.6 ps, and
sign-off then read -17.5 ps there, through a hold buffer with about 80 ps more delay than hold
needed. The port stage now trims such cells (bf5001a), which took setup to +7.4 ps.

Figures that involve the SRAM macros rest on their typical-only timing views and are estimates.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command; only a run that ends in
`SIGNOFF PASS` signs the lane off), Yosys with
`read_slang`, SymbiYosys and Yices, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing through `.ci/run`, is:

```
make ci
```

It runs the model's unit tests, `signoff run signoff/urc_lane.toml --only lock,design,bench,coverage,mutants`,
the formal proofs in `tests/formal` (SymbiYosys with Yices), the flow through placement, `signoff run --early` on
the placed database, and the floorplan check.

`make signoff` empties `build/urc_lane`, rebuilds it to GDS, runs `signoff run signoff/urc_lane.toml`
in full and then the project's own checks (`scripts/project_checks.sh`): the scan shift and the
four-state reset simulations on the final netlist, the floorplan and routing-layer check, the Vt
mix, the clock balance, the read-out latency on every bank and the throughput with dot segments.
It takes hours and runs outside CI. On the final databases of route-12, route-12p and route-12q every one of
these checks passed. Each stage runs at the thread count that `flow/flow.mk` fixes for it, which no
command line changes, because detailed routing repeats exactly only at a fixed count: 12 threads
for the route, repair and patch stages and 8 for the others (Yosys runs on one). The Vt stage run
twice at its count on route-12q's repair database gave byte-identical databases. Runs before
71193fd took their count from the command line: route-7 and route-8 ran at 14 threads, route-9
and route-10 at 7, route-11 at 8, and place-10 and route-12 at 6 up to the first route and at
14 from the repair stage on.
`make handoff` writes the GDS, LEF abstract, Liberty views, netlist, SPEF and SDC of the final
database in `build/urc_lane/` into `build/urc_lane/handoff/`, one OpenROAD session a corner, and
rebuilds nothing. On clean-1's final database it built every view, and `make check-handoff`
(`scripts/check_lef.py` and `scripts/check_liberty.py`) passed on them. `make release` runs
`make signoff`, then `make handoff` and `make check-handoff`, and fails if any of them fails. It
has not been run. The patch stage (`flow/5_6_patch.tcl`) and the second Vt pass (`5_7_vt`) are part
of the default flow from da788bb; an earlier patch stage, with repeaters and gate splits, did
not converge in the router (route-5c, route-5d). The port stage (`flow/5_8_port.tcl`) follows
from 3a0ec8a. route-12q was made by `make gds THREADS=14` in route-12's build folder, where the
stamps of every earlier stage held, so only the port stage and the final stage ran; the whole
chain has not been rebuilt from an empty folder at 3a0ec8a.

`$PYTHON_EXE scripts/check_liberty.py build/urc_lane/handoff` compares the worst setup, hold and
clock-to-output of each interface in the two Liberty views with the port budgets, counted from the
mean register arrival in sign-off's report. On clean-1's views every interface passes at SS and
FF. `scripts/integration_tables.py` writes the tables of the
[integration notes](doc/integration.rst) from a build folder, its views and its sign-off report.

| Command | What it does |
|---|---|
| `make synth floorplan pdn place cts grt route eco vt patch vt2 port final gds` | the flow stages, each with a checkpoint in `build/urc_lane/` |
| `make signoff` | the full rebuild, the sign-off command and the project's checks |
| `make checks` | the project's checks on the current build |
| `make handoff` | the hand-off views of the current build |
| `make check-handoff` | the checks of the abstract and the timing views |
| `make release` | `make signoff`, then the hand-off views and their checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's unit tests |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `make formal` | the k-induction proofs behind the equivalent mutant and the registered end-of-beat flag |
| `make place-png` | the placement picture |

`build/` is a link to a folder of your choice outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `urc_lane` |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the reference model in Python |
| `tests/` | the model's tests and the generator of the bench cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration](doc/integration.rst), [design review](doc/design_review.rst) |
| `runs/` | the run table and records |
