# urc_lane

`urc_lane` is the URI canonicalizer lane of an intrusion-prevention content processor. It takes
the URI bytes of up to 64 suspended flows from the HTTP parser on a 256-bit valid/ready stream,
decodes escapes and overlong UTF-8, folds case, collapses slashes, removes `.` and `..`
segments against a 24-entry stack for each flow, and writes the surviving bytes into a 32 KB
buffer of 16 SRAM banks. When a URI ends, its normalized bytes stream to the pattern matcher
with anomaly flags. The lane is a long, narrow strip between the parser cluster (north) and the
matcher array (south), implemented flat in ASAP7 at 1.0 GHz with 19 SRAM macros and about 58,000
standard cells.

![Placed lane, run place-3](runs/layout.png)

**Status: not signed off.** The RTL, testbench, constraints and flow through placement are
complete at full size, with full scan, and placed timing at SS is within 3 ps of 1.0 GHz. The
clock tree still misses setup on clock-gating checks and hold on scan links (its skew is too
high), routing and GDS are not done yet, and no run has reached `SIGNOFF PASS`.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS -2.1 ps, TNS -2.1 ps after placement with scan and ideal clocks; -138 ps after the first clock tree (clock-gating checks); routing not run | place-4, f576e6d; cts-1 |
| Control clock | 500 MHz, derived 2:1 | met after placement; trees balanced to -9.0 ps (SS) and +7.0 ps (FF) at the crossing registers | place-4, f576e6d; cts-1 |
| Hold | 8 ps at FF | -2.1 ps after the clock tree without scan; -109.2 ps with scan, on scan links across 176 ps of skew | cts-1; cts-2 |
| Throughput | back-to-back 256-byte URIs at most 18 cycles each | 15 cycles (`bench_uri_cycles`) | signoff bench, f6ff622 |
| Read-out latency | at most 5 cycles from request register, equal for every bank | 3 cycles by design; from end mark to first beat equal for URIs of 1 to 16 beats | `test=keepalive`, f6ff622 |
| Cells | about 50,000, `EVENTS_PER_CYCLE` set within 2 to 6 to come nearest | 57,580 at 2 (55,893 before the write skid; 59,097 at 4) | place-3, f6ff622 |
| Outline | about 4:1, 47% | core 434.592 x 110.160 um (3.95:1), 46.3% at floorplan with scan; not frozen yet | place-4, f576e6d |
| Vt mix | SLVT at most 35% of cells | 0% | place-3, f6ff622 |
| Signal layers | M1 to M7, M8 and M9 power | held by `scripts/check_floorplan.py` | place-3, f6ff622 |
| Static IR drop | within 3% per rail | not run | |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | pass; pass; 26 of 30 and 18 of 20 | signoff, f6ff622 |
| Scan | full scan, 8 chains, never mixing clocks | 13,156 scan flops, 7 chains of 1,869 on `clk` and 1 of 73 on `ctrl_clk`; shift simulation passes | place-4, f576e6d |

The cell count is above the planned 50,000 at every setting of `EVENTS_PER_CYCLE`. The segment
stage took about 20,000 cells to meet 1.0 GHz (see `runs/place-2.rst`), and nothing was cut to
reach the plan's figure.

Figures that involve the SRAM macros rest on their typical-only timing views and are estimates.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command; only a run that ends in
`SIGNOFF PASS` signs the lane off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing through `.ci/run`, is:

```
make ci
```

It runs the model's unit tests, `signoff run signoff/urc_lane.toml --only lock,design,bench,mutants`,
the flow through placement, `signoff run --early` on the placed database, and the floorplan check.

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | the flow stages, each with a checkpoint in `build/urc_lane/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's unit tests |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `scripts/xcheck.sh` | four-state reset check of the synthesized netlist in Icarus |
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
