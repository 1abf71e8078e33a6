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

![Routed layout of route-11](runs/layout_route-11.png)

The picture is the final layout of run route-11 (the RTL of 32aa4cf, flow
and commit c6527f0; route-12's picture has the same pixels): the tag macros (narrow) and vector macros (wide) of
ways 0 to 3 in the west arm and of ways 4 to 7 along the south edge, in
blue, over the cell rows in grey; the signal wires of M6 (orange) and M7
(red), where the clock trunks run, the lighter M4 and M5 wires, and the
M9 power mesh. The compare, merge, queue and victim logic sit in the
corner square.

## State

**Sign-off passes; two of the project's own checks do not.** The latest
run is route-12 (`runs/route-12.rst`): `make signoff` from a clean clone
of commit 7b65ca6 with an empty build folder, in CI's emptied
environment, every stage from synthesis to the own checks. It repeated
route-11 (c6527f0, `runs/route-11.rst`) figure for figure: its
`runs/signoff.csv` is the same file. Its sign-off
gave **SIGNOFF PASS**: 27 checks pass, among them setup at every corner
(+12.4 ps at SS), hold at every corner in both modes (+10.2 ps at FF;
route-10: -3.8 ps on one endpoint), register clock pin slew (worst
45.1 ps at TT), data slew (0 pins over 100 ps), port register skew
(46.3 ps against 55.6 ps) and routing (0 markers). Lock was not applicable
in the clone, which has no locked limits beside it; `signoff run --only
lock` on this repository passes. Of the project's own checks, two fail
and stay open with pending rows: the clk skew
measure (104.5 ps at SS against the project's 100 ps, after four
attempts) and the clock layer report (67 trunk nets with wire below M6
beyond pin access, after three). So the block
is not signed off against the project's own limits. Utilization (54.7%),
the router marker check, the scan shift through every chain, the derated
SS setup report, the hand-off views and their read-backs, the
integration figures, the SLVT share and the layout picture pass, each
with its bad input where it has one. Release 1.0 is commit 8ea7ffb (git
tag `release-1.0`; `runs/release-1.0.rst`, run route-6); no release has
been made from route-11 or route-12.

**Main has a flow change that no full run has been through yet**
(08cc7df): a clock trunk net whose driver cannot be sized enough gets a
twin of the driver, fed from the driver's own input net, in place of a
repeater that added a buffer stage to the branch (`flow/clock_slew.tcl`).
On route-12's third-pass database, a fourth pass with it (scratch run
dev26) gave a clk skew of **91.2 ps at SS** against 104.5 ps, with
sign-off's clocks, electrical, slack, routing, corners and parasitics
passing; its clock layer report had 78 failing trunk nets against 67. In
a full run the first pass's two repeaters would become twins too, so the
figures of a clean-checkout run of 08cc7df are not known. The figures
below are route-12's, from the flow of 7b65ca6.

What closed hold: a last ECO pass that repairs hold alone and routes only
the nets it touched, keeping every other wire, clock nets included
(`flow/eco_touch.tcl`, c6527f0). Before it, each pass took every wire
off and routed the whole design again, so the last pass's route moved
clock slews and hold by a few picoseconds and no pass judged it (route-8,
route-9, route-10 and scratch run dev24 each ended on a different miss
of that kind). In route-11 the last pass put in 5 hold cells on 10 nets;
a net-by-net compare of the routed DEFs before and after it (scratch run
dev25, whose layout route-11 repeats exactly) shows every other net's
wiring unchanged. Commit 7b65ca6 changed only how a clock trunk
driver is sized (its sizes timed before a repeater is made), which acted
nowhere in route-12's passes that the old rule had not already covered.

The RTL is frozen at commit 32aa4cf (`doc/plan.rst`, RTL freeze), moved from
55e9331 for route-2's sign-off setup miss on the victim select (design review
P-8). The ECO on the routed database runs four passes, each a make stage
of its own. Each repairs on the extracted wires (clock drivers a size up
or split with a twin, a larger driver or a twin of it on long clock trunk
nets (a repeater up to 7b65ca6), a buffer beside
each output driven from afar, slew, setup, hold), routes every net again
globally, repairs slew and setup on that route's estimates, and routes
every net in detail with the clock trunks' guides moved up to M6 and M7
(`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/clock_slew.tcl`,
`flow/trunk_guides.tcl`). A last pass after them repairs hold with hold
cells only, on the extracted wires of the fourth pass, and routes only the
nets it touched (`flow/eco_touch.tcl`): no clock net changes, and every
untouched wire stays as the fourth pass routed it.

Every figure below is from route-12 unless the row names another run: the
whole `signoff run` of `make signoff` (`runs/signoff_route-12.txt`,
figures in `runs/signoff.csv`) and the own checks that `make signoff` runs
after it (excerpts under `runs/`). The function checks ran in the same
sign-off run.

| Target | Specification | Figure | Run, commit |
|---|---|---|---|
| Read throughput | 1 per cycle | 1 | route-12 sign-off (bench), 7b65ca6 |
| New-bit write throughput | 1 per 2 cycles | 2 | route-12 sign-off (bench) |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | route-12 sign-off (bench) |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | route-12 sign-off (bench) |
| Coverage | 90% lines and branches | 100% lines, 100% branches | route-12 sign-off |
| Mutants | 85% of all, 70% of control | 90% and 95% (default draw: 27 of 30, 19 of 20); seeds 1 to 3: 30/30 18/20, 30/30 20/20, 27/30 19/20 (survivors in `doc/design_review.rst`) | route-12 sign-off; seeds: `signoff run --only mutants`, 754e119 |
| Gate-level simulation | every run on both netlists | pass | route-12 sign-off |
| Equivalence, RTL to layout | proved | equiv and rtl pass (scan_en = 0) | route-12 sign-off |
| Crossings | every crossing listed | pass | route-12 sign-off |
| Size | about 48,000 cells | 34,021 synthesized; 31,475 in sign-off's count (buffers and ties aside); 16 macros; cell area 7,107.0 um2 | route-12 sign-off |
| Setup at SS, 1111 ps, all derates | met | +12.4 ps (`u_ingress/s4_socket[3]` to `u_ctrl/vec_ce[2]`); +165.1 ps at TT, +221.2 ps at FF, both from `wb_ready` (route-10: the same) | route-12 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met in both modes: +25.2 ps at SS, +18.3 ps at TT, +10.2 ps at FF (`u_way_3/rank_one_tag[24]` to `u_way_3/rank_one_tag[10]`) (route-10: 1 of 16,558 endpoints missed at FF by 3.8 ps) | route-12 sign-off |
| Transition | 100 ps data, 60 ps clock | 0 pins over 100 ps at every corner, both modes (worst 91.6 ps at SS); register clock pins at TT: 0 of 7,658 over 60 ps, worst 45.1 ps | route-12 sign-off |
| Port buffers | a buffer beside every switching port | pass | route-12 sign-off |
| Clock trunk on M6/M7 | no trunk wire below M6 beyond pin access | **67 trunk nets** fail, 247.0 um in all, 64 of them under 10 um (route-11 and route-10: the same; route-9: 70 nets, 228.2 um) | route-12, `make clock-layers` |
| Clock skew and insertion | port registers within 5% of the period | clk at SS: 340.5 ps mean insertion, **skew 104.5 ps against the project's 100 ps** (route-11 and route-10: the same; route-9: 93.4 ps; scratch run dev26 with the twin: 91.2 ps); port registers within 46.3 ps of the mean against 55.6 ps, 0 of 481 over (sign-off); at TT 253.2 ps and 82.7 ps | route-12, `make measures`; route-12 sign-off |
| Utilization over the L | 53% +/- 3 | 54.7% (cells and macros; route-11 and route-10: 54.7%) | route-12, `make measures` |
| Static IR drop | at most 2% per rail | 1.85% (12.9 mV) VDD, 1.29% VSS | route-12 sign-off |
| Power | reported | 107.6 mW | route-12 sign-off |
| Routing, DRC, LVS | clean | routing: 0 violations, shorts and opens; drc (one draw of 92 windows) and lvs (metal traced to cell pins; no device deck for ASAP7) pass | route-12 sign-off |
| DRC coverage | every window drawn once | 219 of the 320 windows that meet the L, over thirteen placed draws of seventeen: seven of route-11's layout and six of route-12's, which repeats it by every sign-off figure and by its default draw (all seventeen pass drc) | route-11 and route-12, `runs/drc_coverage.rst`, `scripts/drc_l_coverage.py` |
| Global route | no overflow | 0 on every layer, in the flow's global route and in each ECO pass | route-12 |
| Scan | 8 chains, full scan, chain flush on the final netlist | 7 chains of 1081-1082 flops on clk, 1 of 86 on pclk, stitched clock gate by clock gate; every chain flushed on the final netlist (`make scan-shift`) | route-12 |
| SLVT share | at most 35% | 19.6% of the final cells | route-12, `make measures` |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad`, CI |

Closed:
- Sign-off: **SIGNOFF PASS** from `make signoff` on a clean clone of
  7b65ca6 (route-12), as on c6527f0 (route-11), the whole run recorded
  in `runs/signoff.csv`.
- Hold at every corner in both modes: +10.2 ps at FF in route-12 and route-11
  (route-10: -3.8 ps on one endpoint), by the last ECO pass of hold cells
  that keeps every untouched wire (`flow/eco_touch.tcl`).
- Setup at every corner: +12.4 ps at SS in route-12, route-11 and route-10
  (route-9: +4.1 ps; route-8: -6.3 ps).
- Routing: 0 markers in route-12 and route-11, in each of its four full passes' detailed
  routes and in the last pass's; the obstruction strips of 0.15 um along
  the notch's edges (7290e37) keep the router's M5 wires out of the margin
  where route-8's and route-9's markers arose.
- Transition: 0 data pins over 100 ps at every corner, and 0 register
  clock pins over 60 ps at TT (worst 45.1 ps), in route-12, route-11 and route-10.
- Port register skew: 46.3 ps at SS against 55.6 ps in route-12 and route-11.
- Utilization over the L: 54.7% in route-12, route-11, route-10 and route-9
  (route-8: 57.2%).
- Correlation of the flow's timing with sign-off's (issue 8, item 1),
  shown on route-3 and route-7 (`runs/correlation_route-3.txt`,
  `runs/route-7.rst`); on route-10's fourth-pass wires the flow read the
  same setup as sign-off (+12.4 ps) and hold 7.6 ps worse (-11.4 against
  -3.8 ps at FF), the figure the last pass's 5 ps hold margin is set from.
- Port buffers.
- Mutant survivors of the current RTL: each has its test or its reason
  (`doc/design_review.rst`); mutant 5 of the default draw has a directed
  test at the end of `+test=hazards` (a240e30).
- P-6: the model's trace check covers every bench run (`make model-check`).

Open (`signoff/pending` holds both own-check rows, each tried three
times or more):
- Clock skew among the clk registers: 104.5 ps at SS against the
  project's 100 ps in route-12 and route-11 (route-10: the same; route-9:
  93.4 ps).
  Traced on route-11's layout (`runs/route-11.rst`): the late end is the
  PLRU state registers of sets 180 and 184, behind the fourth pass's
  clock repeater `delaybuf_4_clk_repeater` on the tree builder's delay
  chain; the early end is way 0's rank-one registers; about 50 registers
  at either end make the figure. Four attempts (branch means balanced
  after the tree, no ECO repeater ahead of a register branch, early gates
  delayed, the trunk driver's sizes timed before a repeater, 7b65ca6)
  have missed it in full runs; the fourth did not act, since the late
  branch's driver was already the largest clock buffer. The fifth, a twin
  in place of that repeater (08cc7df), gave 91.2 ps in scratch run dev26
  on the fourth pass alone (`runs/route-12.rst`); a clean-checkout run of
  it has not been made.
- Clock trunk wire below M6: 67 nets, 247.0 um, 64 of them under 10 um,
  in route-12 and route-11 (route-9: 70 nets, 228.2 um; dev26: 78
  nets). The global router puts some trunk guides
  below M6 in its overflow iterations; the ECO moves them up, and the
  detailed router still leaves short runs on M4 and M5 near pins
  (`runs/route-6.rst`). Three attempts have missed it (the router's clock
  layer range, the trunk nets routed alone first, the guides moved up).
- DRC coverage: 219 of the 320 windows that meet the L over thirteen
  placed draws of route-11's and route-12's layout (seventeen draws run,
  all pass drc); the draw favours the corner square, and
  `scripts/drc_windows.py` stops on an ambiguous clip in four of the
  seventeen (`runs/drc_coverage.rst`).
- The planned size of 48,000 cells was not reached: 34,021 synthesized at
  `CQ_DEPTH` 20, the top of its range (`doc/plan.rst`, Size).
- No release has been made from route-11 or route-12; release 1.0
  (route-6) is the last release.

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
router). On route-12 (a machine of this kind, 15 cores, 47 GB) synthesis
to detailed route took 54 minutes, the four full ECO passes 31, 29, 30
and 35 minutes (most of each the detailed route of every net), the last
pass 16, fill and the GDS under one, the sign-off run 8 minutes and the
own checks 22 minutes, with a scratch run beside the last two passes
(route-11: 50 minutes, 32, 23, 19 and 18, 9, 6 and 15). A detailed route
peaks at about 22 GB; two side by side in route-12 and its scratch run
reached 44 GB of the 47 GB, too close to plan on.

Other targets:

| Target | What it does |
|---|---|
| `make place` | Grade, synthesis and every stage through detailed placement; each stage reruns only when its inputs' checksum changes |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global route, detailed route, ECO on the routed database (four passes, each a stage of its own: a repair on the extracted wires, a global route of every net and a repair on its estimates, then the detailed route of every net; then a last pass of hold cells alone, whose detailed route takes only the nets it touched), fill, GDS stream |
| `make clock-layers`, `make setup-report` | The two grade reports, into `build/gauge_drt/reports/` |
| `make measures`, `make test-measures` | Utilization over the L, skew and insertion per clock, SLVT share, IR report; each measure's bad input |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC into `build/gauge_drt/views/` |
| `make check-views`, `make test-views` | The abstract LEF read back against the database, and each corner's Liberty view against flat timing of that corner (`make check-liberty-timing`); each read-back's bad input |
| `make integration-figures`, `make test-integration` | Outline, pins by edge and layer, clock insertion and port slack per corner, power, IR drop and scan chains for chip integration, into `build/gauge_drt/reports/integration_figures.txt`; the collector on a fake sign-off report and failing with a figure removed |
| `make scan-shift`, `make scan-shift-bad` | Shift simulation through every scan chain of the final database; broken chains that must fail |
| `make layout-routed` | Picture of the routed layout from the final DEF, into `build/gauge_drt/reports/layout_routed.png` |
| `make check-route`, `make check-route-bad` | No marker in the ECO router's last report; the check failing on a report with markers |
| `make drc-windows`, `make test-drc-windows` | The die's windows drawn by the drc draws kept under `build/signoff/drc/*/` and those never drawn; the map on a clip in one window and failing on a clip split over two; the L's windows counted from such reports (`scripts/drc_l_coverage.py`) on route-11's and failing on a window beyond the grid |
| `make reports` | Per-unit cells, SLVT share, utilization, placed timing, layout picture |
| `make test-checks` | Shows each flow check failing on its bad input in `tests/cases/` |
| `make check-bench-bad`, `make bench-upset` | The bench's bad inputs; the vector upset run |
| `make model` | Murphi models of the protocol and pipeline (outside CI) |

Threads are pinned to 8 so that runs repeat exactly.
