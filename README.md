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

![Routed layout of route-9](runs/layout_route-9.png)

The picture is the final layout of run route-9 (the RTL of 32aa4cf, flow
of 768d65d, run from commit 6968eaa): the tag macros (narrow) and vector
macros (wide) of ways 0 to 3 in the west arm and of ways 4 to 7 along the
south edge, in blue, over the cell rows in grey; the signal wires of M6
(orange) and M7 (red), where the clock trunks run, the lighter M4 and M5
wires, and the M9 power mesh. The compare, merge, queue and victim logic
sit in the corner square.

## State

**The block is not signed off.** Release 1.0 is commit 8ea7ffb (git tag
`release-1.0`; `runs/release-1.0.rst`, run route-6). The latest run is
route-9 (`runs/route-9.rst`): `make signoff` from a clean clone of commit
6968eaa with an empty build folder, in CI's emptied environment, every
stage from synthesis to the own checks. Its sign-off gave **SIGNOFF
FAIL**: 24 checks pass; it failed on one router marker (M4 spacing
against the notch's west edge, left by the third ECO pass, by the same
mechanism as route-8's) and on register clock pin slew at TT (10 of 7,658
pins over 60 ps, worst 71.6 ps, behind one leaf driver of way 3's
rank-one branch); electrical is open on its pending rows (5 pins over 100
ps at SS, all inputs of clock buffers in way 2's rank-one branch). Setup
is met at every corner (+4.1 ps at SS; route-8: -6.3 ps), hold at every
corner in both modes (+9.0 ps at FF), and the port register skew (30.5 ps
against 55.6 ps; route-8: 57.1 ps), so its pending row is gone. Of the
project's own checks, utilization (54.7% of the L; route-8: 57.2%) and
clk skew (93.4 ps at SS against 100 ps; route-8: 124.8 ps) now pass; the
clock layer report fails (70 trunk nets with wire below M6 beyond pin
access) and the router marker check fails on the same marker; the scan
shift through every chain, the derated SS setup report, the hand-off
views and their read-backs, the integration figures, the SLVT share and
the layout picture pass, each with its bad input where it has one.

The flow has changed since route-9 (`runs/route-9.rst`, "Flow for the
next run"), each change judged at global route only; no routed run or
sign-off of it exists yet:
- obstruction strips of 0.15 um along the notch's two edges on the
  routing layers parallel to each (7290e37), for the router marker:
  route-8's and route-9's markers were both vias from an M5 wire that the
  detailed router ran along the empty margin beside the notch's west
  edge;
- the global-route stage's hold repair holds the data inputs' paths out
  and repairs them at their ports (ccf3089): in two scratch runs it had
  put a 60 ps cell on wb_ready's shared path and 65 to 75 paths missed
  setup;
- clock gates that lead the mean register arrival by over 20 ps get
  clock buffers on their clock input (fa81ae2): the tree's arrival spread
  fell from 122.5 to 80.5 ps, and with the two changes above global route
  read -29.3 ps setup against route-9's -44.5 ps;
- scan enable nets named apart from their buffers at the source
  (68e176f), and a synthesis stamp that no longer names the checkout's
  folder (389f8f7);
- four ECO passes instead of three (`mk/route.mk`): a fourth pass run by
  hand on route-9's third-pass database (scratch run dev23) took the
  register clock pins at TT to a worst of 45.5 ps and the data slew to 0
  pins, with setup +6.3 ps and hold +4.6 ps in sign-off's own checks; its
  router left one marker at the notch's edge, the same mechanism again.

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

Every figure below is from route-9 unless the row names another run: the
whole `signoff run` of `make signoff` (`runs/signoff_route-9.txt`, figures
in `runs/signoff.csv`) and the own checks that `make signoff` runs after it
(excerpts under `runs/`). The function checks ran in the same sign-off run.

| Target | Specification | Figure | Run, commit |
|---|---|---|---|
| Read throughput | 1 per cycle | 1 | route-9 sign-off (bench), 6968eaa |
| New-bit write throughput | 1 per 2 cycles | 2 | route-9 sign-off (bench) |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | route-9 sign-off (bench) |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | route-9 sign-off (bench) |
| Coverage | 90% lines and branches | 100% lines, 100% branches | route-9 sign-off |
| Mutants | 85% of all, 70% of control | 90% and 95% (default draw: 27 of 30, 19 of 20); seeds 1 to 3: 30/30 18/20, 30/30 20/20, 27/30 19/20 (survivors in `doc/design_review.rst`) | route-9 sign-off; seeds: `signoff run --only mutants`, 754e119 |
| Gate-level simulation | every run on both netlists | pass | route-9 sign-off |
| Equivalence, RTL to layout | proved | equiv and rtl pass (scan_en = 0) | route-9 sign-off |
| Crossings | every crossing listed | pass | route-9 sign-off |
| Size | about 48,000 cells | 34,021 synthesized; 31,475 in sign-off's count (buffers and ties aside); 16 macros; cell area 7,097.8 um2 | route-9 sign-off |
| Setup at SS, 1111 ps, all derates | met | +4.1 ps (`u_cleanq/current_region[8]` to `u_cleanq/current_region[0]`); +155.2 ps at TT, +209.9 ps at FF (route-8: -6.3 ps at SS, 3 endpoints) | route-9 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met at every corner, both modes (worst +9.0 ps at FF) | route-9 sign-off |
| Transition | 100 ps data, 60 ps clock | **5 pins** over 100 ps at SS, 4 at TT and at FF, all clock buffer inputs (worst `clkbuf_3_2_0_u_way_2/rank_one_clk_twin/A` 113.3 ps at SS; route-8: 2, 0 and 0 data pins); **register clock pins at TT: 10 of 7,658 over 60 ps**, worst 71.6 ps at `u_way_3/rank_one_vector[38]` (route-8: worst 49.5 ps) | route-9 sign-off |
| Port buffers | a buffer beside every switching port | pass | route-9 sign-off |
| Clock trunk on M6/M7 | no trunk wire below M6 beyond pin access | **70 trunk nets** fail, 228.2 um in all, 67 of them under 10 um (route-8: 69 nets, 234.9 um; route-7: 63 nets, 288.3 um) | route-9, `make clock-layers` |
| Clock skew and insertion | port registers within 5% of the period | clk at SS: 332.1 ps mean insertion, skew 93.4 ps against the project's 100 ps; port registers within 30.5 ps of the mean against 55.6 ps, 0 of 481 over (sign-off); at TT 247.3 ps and 67.9 ps (route-8: skew 124.8 ps, port register +57.1 ps) | route-9, `make measures`; route-9 sign-off |
| Utilization over the L | 53% +/- 3 | 54.7% (cells and macros; route-8: 57.2%) | route-9, `make measures` |
| Static IR drop | at most 2% per rail | 1.85% (12.9 mV) | route-9 sign-off |
| Power | reported | 107.6 mW | route-9 sign-off |
| Routing, DRC, LVS | clean | **routing fails on 1 marker** (M4 spacing, `u_way_3/net12076` against the notch's west edge at (87.285, 116.844) um; the third ECO pass's router ended with it); drc (one draw of 92 windows) and lvs (metal traced to cell pins; no device deck for ASAP7) pass | route-9 sign-off |
| DRC coverage | every window drawn once | 179 of the 320 windows that meet the L, over five mapped draws of seven (all seven pass drc) | route-6, `runs/drc_coverage.rst` |
| Global route | no overflow | 0 on every layer, in the flow's global route and in each ECO pass | route-9 |
| Scan | 8 chains, full scan, chain flush on the final netlist | 7 chains of 1081-1082 flops on clk, 1 of 86 on pclk, stitched clock gate by clock gate; every chain flushed on the final netlist (`make scan-shift`) | route-9 |
| SLVT share | at most 35% | 19.6% of the final cells | route-9, `make measures` |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad`, CI |

Closed:
- Setup at every corner: +4.1 ps at SS in route-9 (route-8: -6.3 ps; the
  misses' two HB4xp67 hold cells on queue slot outputs went with the
  shift-path hold cells, 768d65d).
- Hold at every corner, both modes (+9.0 ps at FF in route-9).
- Port register skew: 30.5 ps at SS against 55.6 ps (route-8: 57.1 ps).
- Utilization over the L: 54.7% (route-8: 57.2%), from 1,223 hold cells
  at the tree stage against 8,271 once the scan chains were stitched
  clock gate by clock gate.
- Clock skew among the clk registers: 93.4 ps at SS against the project's
  100 ps (route-8: 124.8 ps). Why it fell was not traced.
- Correlation of the flow's timing with sign-off's (issue 8, item 1),
  shown on route-3 and route-7 (`runs/correlation_route-3.txt`,
  `runs/route-7.rst`).
- Port buffers.
- Mutant survivors of the current RTL: each has its test or its reason
  (`doc/design_review.rst`).
- Mutant 5 of the default draw (the second slot's socket-equal flag),
  caught before only by random traffic, now has a directed test at the end
  of `+test=hazards` (a240e30), which fails on the mutant made by hand
  (`tb/check_bench_fails.sh`); sign-off's bench, coverage and mutants
  checks passed on a240e30 with the same survivors.
- P-6: the model's trace check covers every bench run (`make model-check`).
- Scan enable nets named apart from their buffers at the source (68e176f;
  the repair stage's database was compared with route-9's, not routed).

Open (`signoff/pending` holds those that sign-off judges and that have
been tried three times; routing and register clock pin slew have no row
and fail):
- Routing: one M4 spacing marker against the notch's west edge, left by
  the third ECO pass's router, as in route-8 (passes 1 and 2 ended with
  none). The notch strips of 7290e37 are the change for it; not routed
  yet.
- Register clock pins at TT: 10 of 7,658 over 60 ps (worst 71.6 ps),
  behind one leaf driver of `u_way_3/rank_one_clk`. The third ECO pass's
  route made them slow; no pass after it judges that route (route-8: 0
  over, worst 49.5 ps). A fourth pass by hand (dev23) cleared them; the
  flow now runs four.
- Transition: 5 pins at SS over 100 ps (4 at TT and FF), all inputs of
  clock buffers: four hang on `clknet_0_u_way_2/rank_one_clk`, to which
  the second and third ECO passes each added a twin after the net had
  been judged; one on `clkbuf_leaf_50_clk` (101.0 ps). Pending rows. The
  fourth pass of dev23 left 0 pins over.
- Clock trunk wire below M6: 70 nets, 228.2 um, 67 of them under 10 um
  (route-8: 69 nets, 234.9 um). The global router puts some trunk guides
  below M6 in its overflow iterations; the ECO moves them up, and the
  detailed router still leaves short runs on M4 and M5 near pins
  (`runs/route-6.rst`). Three attempts have missed it (the router's clock
  layer range, the trunk nets routed alone first, the guides moved up).
- DRC coverage: 179 of the 320 windows that meet the L over five mapped
  draws; the draw favours the corner square, and `scripts/drc_windows.py`
  stopped on an ambiguous clip in two further draws (`runs/drc_coverage.rst`).
- The planned size of 48,000 cells was not reached: 34,021 synthesized at
  `CQ_DEPTH` 20, the top of its range (`doc/plan.rst`, Size).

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
router). On route-9 (this machine, 15 cores, 47 GB) synthesis to detailed
route took 75 minutes, the three ECO passes 50, 45 and 33 minutes (most of
each the detailed route of every net), fill and the GDS one, the sign-off
run 8 minutes and the own checks about 48 minutes, with scratch runs of 8
threads and a CI run on the same cores for part of the time (route-8: 83
minutes, 54, 46 and 62, 15 and 29). A detailed route peaks at about 23 GB,
so two cannot run side by side on this machine.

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
