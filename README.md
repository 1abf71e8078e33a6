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

![Routed layout of route-8](runs/layout_route-8.png)

The picture is the final layout of run route-8 (the RTL of 32aa4cf, flow
of b33ab60): the tag macros (narrow) and vector macros (wide)
of ways 0 to 3 in the west arm and of ways 4 to 7 along the south edge, in
blue, over the cell rows in grey; the signal wires of M6 (orange) and M7
(red), where the clock trunks run, the lighter M4 and M5 wires, and the M9
power mesh. The compare, merge, queue and victim logic sit in the corner
square.

## State

**The block is not signed off.** Release 1.0 is commit 8ea7ffb (git tag
`release-1.0`; `runs/release-1.0.rst`, run route-6). The latest run is
route-8 (`runs/route-8.rst`): `make signoff` from a clean clone of commit
b33ab60 with an empty build folder, in CI's emptied environment, every
stage from synthesis to the own checks. Its sign-off gave **SIGNOFF
FAIL**: 23 checks pass; it failed on setup at SS (-6.3 ps on 3 endpoints,
TNS -8.7 ps, from the queue slots' region registers into
`u_cleanq/work`; route-7 had +13.5 ps) and on one router marker (M4
spacing against the notch's edge); clocks and electrical are open on
their pending rows (port register skew 57.1 ps against 55.6 ps at SS, 10
of 480 registers; 2 data pins at SS over 100 ps by 1.3 and 3.9 ps). Hold
is met at every corner in both modes, and register clock pins at TT are
at 49.5 ps (route-7: 58.7). Of the project's own checks, the clock layer
report fails (69 trunk nets with wire below M6 beyond pin access), the own
measures fail on utilization (57.2% against 53% +/- 3) and on clk skew
(124.8 ps at SS against the project's 100 ps), and the router marker check
fails on the same marker; the scan shift through every chain, the derated
SS setup report, the hand-off views and their read-backs, the integration
figures and the layout picture pass, each with its bad input where it has
one.

The flow has changed since route-8 in two stages (commit 768d65d): the
scan chains are stitched clock gate by clock gate, and shift paths get a
10 ps hold margin before routing. Route-8's scratch runs found that about
7,000 of the tree stage's 8,271 hold cells go to shift paths, and that
the shift paths under 10 ps of hold slack lie almost all between flops of
different clock gates, whose branches the tree builder balances only
coarsely; with both changes the tree stage made 1,223 hold cells and
global route ended with 757 um2 less cell area (2.6 points of the L). That flow has
been judged at global route only (dev13 and dev14 in `runs/route-8.rst`);
no routed run or sign-off of it exists yet.

The RTL is frozen at commit 32aa4cf (`doc/plan.rst`, RTL freeze), moved from
55e9331 for route-2's sign-off setup miss on the victim select (design review
P-8). The ECO on the routed database runs three passes, each a make stage
of its own. Each repairs on the extracted wires (clock drivers a size up
or split with a twin, a repeater on long clock trunk nets, a buffer beside
each output driven from afar, slew, setup, hold), routes every net again
globally, repairs slew and setup on that route's estimates, and routes
every net in detail with the clock trunks' guides moved up to M6 and M7
(`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/clock_slew.tcl`,
`flow/trunk_guides.tcl`).

Every figure below is from route-8 unless the row names another run: the
whole `signoff run` of `make signoff` (`runs/signoff_route-8.txt`, figures
in `runs/signoff.csv`) and the own checks that `make signoff` runs after it
(excerpts under `runs/`). The function checks ran in the same sign-off run.

| Target | Specification | Figure | Run, commit |
|---|---|---|---|
| Read throughput | 1 per cycle | 1 | route-8 sign-off (bench), b33ab60 |
| New-bit write throughput | 1 per 2 cycles | 2 | route-8 sign-off (bench) |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | route-8 sign-off (bench) |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | route-8 sign-off (bench) |
| Coverage | 90% lines and branches | 100% lines, 100% branches | route-8 sign-off |
| Mutants | 85% of all, 70% of control | 90% and 95% (default draw: 27 of 30, 19 of 20); seeds 1 to 3: 30/30 18/20, 30/30 20/20, 27/30 19/20 (survivors in `doc/design_review.rst`) | route-8 sign-off; seeds: `signoff run --only mutants`, 754e119 |
| Gate-level simulation | every run on both netlists | pass | route-8 sign-off |
| Equivalence, RTL to layout | proved | equiv and rtl pass (scan_en = 0) | route-8 sign-off |
| Crossings | every crossing listed | pass | route-8 sign-off |
| Size | about 48,000 cells | 34,021 synthesized; 31,475 in sign-off's count (buffers and ties aside); 16 macros; cell area 7,823.8 um2 | route-8 sign-off |
| Setup at SS, 1111 ps, all derates | met | **-6.3 ps**, 3 endpoints, TNS -8.7 ps (`u_cleanq/slot[3].u_entry/region[24]` to `u_cleanq/work[61]`); +176.2 ps at TT, +230.3 ps at FF (route-7: +13.5 ps at SS) | route-8 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met at every corner, both modes (worst +10.9 ps at FF) | route-8 sign-off |
| Transition | 100 ps data, 60 ps clock | **2 pins** over 100 ps at SS (`place12842/A` 103.9 ps, `u_merge/wire27427/A` 101.3 ps), 0 at TT and FF (route-7: 4, 3 and 3 pins on one clock net; route-6: 73, 14 and 11); register clock pins met at TT (worst 49.5 ps; route-7: 58.7 ps) | route-8 sign-off |
| Port buffers | a buffer beside every switching port | pass | route-8 sign-off |
| Clock trunk on M6/M7 | no trunk wire below M6 beyond pin access | **69 trunk nets** fail, 234.9 um in all, 66 of them under 10 um (route-7: 63 nets, 288.3 um; route-6: 66 nets, 244.2 um) | route-8, `make clock-layers` |
| Clock skew and insertion | port registers within 5% of the period | clk at SS: 328.0 ps mean insertion, **skew 124.8 ps** against the project's 100 ps; **port register `u_cleanq/wb_addr[28]` +57.1 ps** from the mean against 55.6 ps, 10 of 480 over (sign-off); at TT 243.3 ps and 92.4 ps, port registers within +44.9 ps (route-7: skew 123.4 ps, +58.6 ps; route-6: 89.3 ps, +35.0 ps) | route-8, `make measures`; route-8 sign-off |
| Static IR drop | at most 2% per rail | 1.85% (12.9 mV) | route-8 sign-off |
| Power | reported | 107.6 mW | route-8 sign-off |
| Routing, DRC, LVS | clean | **routing fails on 1 marker** (M4 spacing, net10530 against the notch's edge at (87.25, 100.85) um; the third ECO pass's router ended with it); drc (one draw of 92 windows) and lvs (metal traced to cell pins; no device deck for ASAP7) pass | route-8 sign-off |
| DRC coverage | every window drawn once | 179 of the 320 windows that meet the L, over five mapped draws of seven (all seven pass drc) | route-6, `runs/drc_coverage.rst` |
| Global route | no overflow | 0 on every layer, in the flow's global route and in each ECO pass | route-8 |
| Scan | 8 chains, full scan, chain flush on the final netlist | 7 chains of 1081-1082 flops on clk, 1 of 86 on pclk; every chain flushed on the final netlist (`make scan-shift`) | route-8 |
| SLVT share | at most 35% | 16.8% of placed cells | route-8, `make measures` |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad`, CI |

Closed:
- Register clock pins at TT: worst 49.5 ps against 60 ps (route-7: 58.7
  ps; route-6: 11 pins over, 68.0 ps).
- Slew on clock nets: no data pin on a clock net is over 100 ps at any
  corner (route-7: 4, 3 and 3 pins on the net into one twin buffer); the
  ECO sizes a clock driver up where its worst input is within the data
  limit, and places a twin half way to its loads (`flow/clock_slew.tcl`).
- Correlation of the flow's timing with sign-off's (issue 8, item 1),
  shown on route-3 and route-7 (`runs/correlation_route-3.txt`,
  `runs/route-7.rst`).
- Hold at every corner, both modes (+10.9 ps at FF in route-8).
- Port buffers.
- Mutant survivors of the current RTL: each has its test or its reason
  (`doc/design_review.rst`).
- P-6: the model's trace check covers every bench run (`make model-check`).

Open (`signoff/pending` holds those that sign-off judges and that have
been tried three times; setup and routing have no row and fail):
- Setup at SS: -6.3 ps on 3 endpoints in route-8, from the queue slots'
  region registers into `u_cleanq/work` (route-7: +13.5 ps with the same
  stages before the ECO). The third ECO pass began at +3.0 ps and its
  estimate read +16.7 ps; its detailed route ended 6.3 ps short. All
  three start at `u_cleanq/slot[3].u_entry/region[24]` and carry two
  HB4xp67 hold cells (136.4 and 112.4 ps at SS in sign-off's report). P-5 (`wb_ready`): met at every corner (+176.2 ps at
  TT; it is not among the SS misses).
- Routing: one M4 spacing marker against the notch's edge, left by the
  third ECO pass's router (passes 1 and 3 each ended with one marker,
  pass 2 with none).
- Port register skew: 57.1 ps from the mean at SS against 55.6 ps, 10 of
  480 port registers over by at most 1.6 ps (route-7: 58.6 ps, 1 over;
  route-6: 35.0 ps). The ECO does not judge port skew.
- Transition: 2 data pins at SS over 100 ps by 1.3 and 3.9 ps, made by the
  third pass's detailed route after its repair; 0 at TT and FF.
- Clock skew among the clk registers: 124.8 ps at SS against the project's
  100 ps (route-7: 123.4 ps; route-6: 89.3 ps), 92.4 ps at TT. The spread
  lies between the branches of the 303 clock gates and the root's
  registers; `flow/cts.tcl` balances only the means of the gated and the
  free registers.
- Clock trunk wire below M6: 69 nets, 234.9 um, 66 of them under 10 um
  (route-7: 63 nets, 288.3 um). The global router puts some trunk guides
  below M6 in its overflow iterations; the ECO moves them up, and the
  detailed router still leaves short runs on M4 and M5 near pins
  (`runs/route-6.rst`). Three attempts have missed it (the router's clock
  layer range, the trunk nets routed alone first, the guides moved up).
- DRC coverage: 179 of the 320 windows that meet the L over five mapped
  draws; the draw favours the corner square, and `scripts/drc_windows.py`
  stopped on an ambiguous clip in two further draws (`runs/drc_coverage.rst`).
- Utilization over the L: 57.2% (cells and macros) on route-8's final
  database, above the plan's band of 53% +/- 3 (`make measures` fails on
  it; 55.1% placed). The excess is hold cells: 8,271 at the tree stage,
  about 7,000 of them on scan shift paths.
  Stitching the chains gate by gate with a 10 ps shift-path margin (flow
  of 768d65d) took 757 um2 (2.6 points) off at global route in a scratch
  run; it has not been routed. The block is not made larger for it.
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
checks, and `signoff run --early` on the placed database. It took 14
minutes on a clean clone of commit d0eb40c (CI's environment, this machine,
with a route-7 run on the same cores).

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
router). On route-8 (this machine, 15 cores, 47 GB) synthesis to detailed
route took 83 minutes, the three ECO passes 54, 46 and 62 minutes (most of
each the detailed route of every net; fill and the GDS within the last),
the sign-off run 15 minutes and the own checks 29 minutes, with
scratch runs of 4 threads and a CI run on the same cores for part of the
time (route-7, less loaded: 71 minutes, 40, 36 and 39, 11 and 29).

Other targets:

| Target | What it does |
|---|---|
| `make place` | Grade, synthesis and every stage through detailed placement; each stage reruns only when its inputs' checksum changes |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global route, detailed route, ECO on the routed database (three passes, each a stage of its own: a repair on the extracted wires, a global route of every net and a repair on its estimates, then the detailed route of every net), fill, GDS stream |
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
