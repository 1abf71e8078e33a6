# Gauge-DRT

Gauge-DRT is the dirty-region tracker of one DRAM-cache channel of a server
processor. It keeps, for the 4 KB regions that have been written, a vector of
the 64-byte lines that are dirty in the DRAM cache, so that a read whose line
is not dirty can be predicted clean and go straight to memory. A write marks
its line dirty. When a set of the tracker overflows, the evicted region goes
to a cleaning queue that writes its dirty lines back, grouped by DRAM row, and
holds coherence probes to that region until its writebacks have issued.

The block is one flat level, `gauge_drt`, on ASAP7 at 900 MHz: 8 ways of 256
sets in 16 SRAM macros, a five-stage pipeline that answers every read five
cycles after acceptance, a 20-entry cleaning queue, and an APB register port
on its own clock. It is built to the long-life grade (aging derate on the slow
corner, 100 ps data and 60 ps clock transition, clock trunks on M6 and M7) in
an L-shaped outline around the home agent.

![Routed layout of route-6, the release run](runs/layout_route-6.png)

The picture is the final layout of run route-6, release 1.0 (the RTL of
32aa4cf, flow of d5ae5fa): the tag macros (narrow) and vector macros (wide)
of ways 0 to 3 in the west arm and of ways 4 to 7 along the south edge, in
blue, over the cell rows in grey; the signal wires of M6 (orange) and M7
(red), where the clock trunks run, the lighter M4 and M5 wires, and the M9
power mesh. The compare, merge, queue and victim logic sit in the corner
square.

## State

**The block is not signed off.** Release 1.0 is commit 8ea7ffb (git tag
`release-1.0`; `runs/release-1.0.rst`); later commits add records and the
changes for the next run, listed under Open. `make signoff` from a clean
clone with an empty build folder (run route-6, `runs/route-6.rst`: its
stages at d5ae5fa, its own checks again at 664c45f, whose flow the release
keeps) gives **SIGNOFF OPEN**: every check that applies passes but three,
whose failing items stand on the pending list (`signoff/pending`): setup misses by 2.3 ps
on 2 endpoints, 73 data pins exceed 100 ps of transition at SS (14 at TT, 11
at FF), and 11 register clock pins exceed 60 ps at TT. Of the project's own
checks, the clock layer report fails (66 trunk nets with wire below M6
beyond pin access) and the utilization measure misses its band (57.0%
against 53% +/- 3); every other own check passes. `signoff run --release` at
the release commit and its verdicts, line by line against this README, are
in `runs/release-1.0.rst`.

The RTL is frozen at commit 32aa4cf (`doc/plan.rst`, RTL freeze), moved from
55e9331 for route-2's sign-off setup miss on the victim select (design review
P-8). The ECO on the routed database runs two passes; each repairs on the
extracted wires and then routes every net again, with the clock trunks'
guides moved up to M6 and M7 (`flow/eco_route.tcl`, `flow/trunk_guides.tcl`).

Every figure below is from route-6 unless the row names another run: the
whole `signoff run` of `make signoff` (`runs/signoff_route-6.txt`, figures
in `runs/signoff.csv`) and the own checks that `make signoff` runs after it
(excerpts under `runs/`). The function checks ran in the same sign-off run.

| Target | Specification | Figure | Run, commit |
|---|---|---|---|
| Read throughput | 1 per cycle | 1 | route-6 sign-off (bench), d5ae5fa |
| New-bit write throughput | 1 per 2 cycles | 2 | route-6 sign-off (bench) |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | route-6 sign-off (bench) |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | route-6 sign-off (bench) |
| Coverage | 90% lines and branches | 100% lines, 100% branches | route-6 sign-off |
| Mutants | 85% of all, 70% of control | 90% and 95% (default draw: 27 of 30, 19 of 20); seeds 1 to 3: 30/30 18/20, 30/30 20/20, 27/30 19/20 (survivors in `doc/design_review.rst`) | route-6 sign-off; seeds: `signoff run --only mutants`, 754e119 |
| Gate-level simulation | every run on both netlists | pass | route-6 sign-off |
| Equivalence, RTL to layout | proved | equiv and rtl pass (scan_en = 0) | route-6 sign-off |
| Crossings | every crossing listed | pass (81 crossings) | route-6 sign-off |
| Size | about 48,000 cells | 34,021 synthesized; 52,169 placed with tree, repair, hold, fill and tap cells; 16 macros; cell area 7,759.7 um2 | route-6 sign-off |
| Setup at SS, 1111 ps, all derates | met | **-2.3 ps** on 2 endpoints (`wb_ready` to `u_probe/store[1].entries[16]`); +148.9 ps at TT, +210.0 ps at FF | route-6 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met at every corner, both modes (worst +9.3 ps at FF) | route-6 sign-off |
| Transition | 100 ps data, 60 ps clock | **73 data pins** over at SS (worst 178.7 ps), 14 at TT, 11 at FF; **11 clock pins** over 60 ps at TT (worst 68.0 ps) | route-6 sign-off |
| Port buffers | a buffer beside every switching port | pass | route-6 sign-off |
| Clock trunk on M6/M7 | no trunk wire below M6 beyond pin access | **66 trunk nets** fail, 244.2 um in all (route-5 before its ECO: 78 nets, 1,010.3 um) | route-6, `make clock-layers` |
| Clock skew and insertion | port registers within 5% of the period | clk at SS: 319.1 ps mean insertion, skew 89.3 ps against the project's 100 ps, port registers within +35.0 ps of the mean (sign-off's clocks check passes this item); at TT 236.2 ps and 70.1 ps; pclk 2.2 ps | route-6, `make measures`; route-6 sign-off |
| Static IR drop | at most 2% per rail | 1.85% (12.9 mV) | route-6 sign-off |
| Power | reported | 107.5 mW (93.5 mW the macros' stated power) | route-6 sign-off |
| Routing, DRC, LVS | clean | router 0 violations; routing, drc (one draw of 92 windows) and lvs (metal traced to cell pins; no device deck for ASAP7) pass | route-6 sign-off |
| DRC coverage | every window drawn once | 179 of the 320 windows that meet the L, over five mapped draws of seven (all seven pass drc) | route-6, `runs/drc_coverage.rst` |
| Global route | no overflow | 0 on every layer, in the flow's global route and in each ECO pass | route-6 |
| Scan | 8 chains, full scan, chain flush on the final netlist | 7 chains of 1081-1082 flops on clk, 1 of 86 on pclk; every chain flushed on the final netlist (`make scan-shift`) | route-6 |
| SLVT share | at most 35% | 16.9% of placed cells | route-6, `make measures` |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad`, CI |

Closed:
- Correlation of the flow's timing with sign-off's (issue 8, item 1): the
  grade's derated SS setup report gives -2.3 ps on route-6's final
  database, as sign-off does (`runs/setup_ss_route-6.txt`).
- Hold at every corner, both modes.
- Port buffers.
- Routing: the ECO routes every net again; the route of each pass ended
  with 0 router violations, where route-5's incremental ECO route had
  stalled at 30 markers.
- Mutant survivors of the current RTL: each has its test or its reason
  (`doc/design_review.rst`).
- P-6: the model's trace check covers every bench run (`make model-check`).
- Clock skew: 89.3 ps among the clk registers at SS against the
  project's 100 ps (route-5 before its ECO: 105.2 ps), since the trunks
  run on M6 and M7.

Open (`signoff/pending` holds those that sign-off judges):
- Setup -2.3 ps on 2 endpoints from `wb_ready` (design review P-5). The
  ECO reads the SDC before its parasitics, so the register from which the
  port budgets count was chosen on arrivals without wires: its session saw
  the `wb_ready` paths about 25 ps better than sign-off (+22.6 against
  -2.3 ps on the final database, `runs/route-6.rst`). The release keeps the
  ECO as it ran; `flow/eco.tcl` now reads the parasitics first (after the
  release; no run has used it yet).
- Transition: 73 data pins at SS, 14 at TT and 11 at FF; 11 register clock
  pins over 60 ps at TT. Each pass's full route moves wires of nets the
  repair did not touch, so pins that met before the route can miss after
  it (route-6: 314 pins at SS before the ECO, 73 after two passes).
- Clock trunk wire below M6: 66 nets. The global router puts some
  trunk guides below M6 in its overflow iterations; the ECO moves them up,
  and the detailed router still leaves short runs on M4 and M5 near pins
  (`runs/route-6.rst`).
- DRC coverage: 179 of the 320 windows that meet the L over five mapped
  draws; the draw favours the corner square, and `scripts/drc_windows.py`
  stopped on an ambiguous clip in two further draws (`runs/drc_coverage.rst`).
- Utilization over the L: 57.0% (cells and macros) on the final database,
  above the plan's band of 53% +/- 3 (`make measures` fails on it). The
  outline was sized at RTL freeze from the cell area after the clock tree;
  the repairs since (hold cells, slew and setup buffers of the route and
  ECO stages) added the rest. The block is not made larger for it.
- The planned size of 48,000 cells was not reached: 34,021 synthesized at
  `CQ_DEPTH` 20, the top of its range (`doc/plan.rst`, Size).
- Mutant 5 of the default draw is caught only by random traffic of
  `+test=registers` (`doc/design_review.rst`).
- The scan enable tree of the repair stage names buffers and nets alike;
  the extraction and the final stage rename the nets. The source fix waits
  for a run that may change the tree stage's inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and synchronizers behind `drt_sram_*`, `drt_clkgate`, `drt_sync`, `drt_reset_sync` |
| `tb/` | Self-checking testbench written from `doc/interface.rst` (twelve sign-off runs and the vector upset run) |
| `model/` | Python model at the ports and its trace checker; `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, in ps and fF |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages, floorplan to fill |
| `scripts/` | Grade derivation and check, GDS stream, reports, own measures, hand-off views, floorplan and scan checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification (`plan.rst`, `interface.rst`), design review (`design_review.rst`), integration notes |
| `runs/` | Run table, run records, layout pictures, report excerpts and the sign-off record `signoff.csv` |
| `tests/` | Inputs the project writes (`cases/`) and its own simulation models (`sim/`) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD, Yosys, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator, Icarus
Verilog, KLayout, Tcl and Python 3.11. `make model` also needs Rumur (Debian
package `rumur`).

## Commands

The test command, which CI runs on a clean clone:

    make ci

It runs the grade check and its bad input, the ECO's marker reader and the
router marker check on good and bad reports, the drc window map on a good
and a bad clip, the model checks (unit tests, the trace of every bench run
against the model, the four-state check and their bad inputs),
`signoff run --only lock,design,bench,coverage,mutants`, the vector upset run
and the bench's bad inputs, the flow through global placement with its
checks, and `signoff run --early` on the placed database. It took 17
minutes on a clean clone of commit 4d4a489 (CI's environment, this machine).

The whole sign-off, from a clean checkout:

    make signoff

It runs every stage to GDS, the whole `signoff run signoff/gauge_drt.toml
--record` (which renews `runs/signoff.csv`, to be committed after the run),
and the project's own checks, each group even when one before it fails and
each target of a group even when another fails (`make -k`):
scan shift through every chain of the final netlist and its bad inputs, the
clock layer report and its bad input, the derated SS setup report, the own
measures and their bad inputs, the hand-off views with their read-backs and
bad inputs, the integration figures, the picture of the routed layout, and
the router marker check (`make check-route`, no marker left by the ECO's
router). On route-6 (this machine, 15 cores, 47 GB) synthesis to detailed
route took 99 minutes, the two ECO passes 83 minutes (37 and 46, most
of it the detailed route of every net), fill and the GDS 1 minute, the
sign-off run 18 minutes and the own checks 25 minutes, with
other runs on the same cores for part of the time.

Other targets:

| Target | What it does |
|---|---|
| `make place` | Grade, synthesis and every stage through detailed placement; each stage reruns only when its inputs' checksum changes |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global route, detailed route, ECO on the routed database (two passes, each a stage of its own: a repair on the extracted wires, a global route of every net and a repair on its estimates, then the detailed route of every net), fill, GDS stream |
| `make clock-layers`, `make setup-report` | The two grade reports, into `build/gauge_drt/reports/` |
| `make measures`, `make test-measures` | Utilization over the L, skew and insertion per clock, SLVT share, IR report; each measure's bad input |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC into `build/gauge_drt/views/` |
| `make check-views`, `make test-views` | The abstract LEF read back against the database, and each corner's Liberty view against flat timing of that corner (`make check-liberty-timing`); each read-back's bad input |
| `make integration-figures`, `make test-integration` | Outline, pins by edge and layer, clock insertion and port slack per corner, power, IR drop and scan chains for chip integration, into `build/gauge_drt/reports/integration_figures.txt`; the collector on a fake sign-off report and failing with a figure removed |
| `make scan-shift`, `make scan-shift-bad` | Shift simulation through every scan chain of the final database; broken chains that must fail |
| `make layout-routed` | Picture of the routed layout from the final DEF, into `build/gauge_drt/reports/layout_routed.png` |
| `make check-route`, `make check-route-bad` | No marker in the ECO router's last report; the check failing on a report with markers |
| `make drc-windows`, `make test-drc-windows` | The die's windows drawn by the drc draws kept under `build/signoff/drc/*/` and those never drawn; the map on a clip in one window and failing on a clip split over two |
| `make reports` | Per-unit cells, SLVT share, utilization, placed timing, layout picture |
| `make test-checks` | Shows each flow check failing on its bad input in `tests/cases/` |
| `make check-bench-bad`, `make bench-upset` | The bench's bad inputs; the vector upset run |
| `make model` | Murphi models of the protocol and pipeline (outside CI) |

Threads are pinned to 8 so that runs repeat exactly.
