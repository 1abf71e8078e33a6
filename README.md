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

![Routed layout of route-16](runs/layout_route-16.png)

The picture is the final layout of run route-16 (the RTL of 3f1ec20, flow
and commit 065038a): the tag macros (narrow) and vector macros (wide) of
ways 0 to 3 in the west arm and of ways 4 to 7 along the south edge, in
blue, over the cell rows in grey; the signal wires of M6 (orange) and M7
(red), where the clock trunks run, the lighter M4 and M5 wires, and the
M9 power mesh. The compare, merge, queue and victim logic sit in the
corner square.

## State

**The latest clean-checkout run gives SIGNOFF PASS; two of the project's
own checks fail, so the block is not signed off.** The latest run is
route-16 (`runs/route-16.rst`): `make signoff` from a clean clone with an
empty build folder, in CI's emptied environment, every stage from
synthesis to the own checks. The clone was started at 37d2ec8 and moved
to c886f97 before the ECO passes and to 065038a before the last pass,
each time before any stage whose inputs the new commit changed; by the
build's content stamps its stages are those of a clean clone of 065038a.
Its sign-off gave **SIGNOFF PASS**, 27 checks: setup at every corner
(+0.2 ps at SS, on the input path from `wb_ready`), hold at every corner
in both modes (+10.8 ps at FF), data slew (0 pins over 100 ps, worst
93.8 ps at SS), register clock pin slew (worst 46.1 ps at TT), port
register skew (22.0 ps against 55.6 ps) and routing (0 markers). Lock was
not applicable in the clone, which has no locked limits beside it;
`signoff run --only lock` on this repository passes.

Route-16 is the first run with two changes of issue 25. The APB side now
gives up an access in flight only on two core reset samples in a row,
the first taken at the edge at which its request rose (design review
P-10, `rtl/drt_apb.v`, 3f1ec20): before, a short core reset could make it
answer PSLVERR for a write the core had performed, when the request and
reset level crossings together took more than one clk period, which the
constraints allow. `make bench-crossing` runs the reset sweeps with the
crossing paths delayed to their bounds and fails on the old rule. And the
flow's clock repair is aimed at the grade's 60 ps clock transition at
every pin of a clock net at the slow corner (3f1ec20, c886f97, 065038a),
where it was aimed at register and macro clock pins at TT and at 80 ps
for clock buffer inputs. The project's own check
(`scripts/clock_transition.tcl`, in `make measures`) measures every pin
of the clock nets at SS, TT and FF in both modes: **0 of 12,021 pins over
60 ps** at every corner, worst 54.6 ps at SS. Sign-off measures clock
pins against 60 ps only at register clock pins at TT, and this check
stands in for the rest.

Of the project's own checks, two fail and stay open with pending rows:
the clock layer report, **60 trunk nets with 81.0 um** of wire below M6
beyond pin access (route-15: 39 nets, 47.8 um; the clock repair's twins
made more trunk nets), and one Liberty read-back of the hand-off views:
the SS view's clock-to-output of `wb_addr[35]` is 16.73 ps above flat
timing, where the check allows 15 ps (the view is the higher, so it is
pessimistic for the top). The clk skew is 58.9 ps at SS against the
project's 100 ps. Utilization (54.6%), clk skew, clock transition, the
router marker check, the scan shift through every chain, the derated SS
setup report, the integration figures, the SLVT share and the layout
picture pass, each with its bad input where it has one. Release 1.0 is
commit 8ea7ffb (git tag `release-1.0`; `runs/release-1.0.rst`, run
route-6); no release has been made since.

What closed hold: a last ECO pass that repairs hold alone and routes only
the nets it touched, keeping every other wire, clock nets included
(`flow/eco_touch.tcl`, c6527f0; from 3b7751a it also repairs the clock
drivers whose pins the fourth pass's route left over the limit, from
3f1ec20 every clock net pin over 55 ps at SS, and from 065038a it sizes a
listed clock gate). Before it, each pass took every wire
off and routed the whole design again, so the last pass's route moved
clock slews and hold by a few picoseconds and no pass judged it (route-8,
route-9, route-10 and scratch run dev24 each ended on a different miss
of that kind). In route-11 the last pass put in 5 hold cells on 10 nets;
a net-by-net compare of the routed DEFs before and after it (scratch run
dev25, whose layout route-11 repeats exactly) shows every other net's
wiring unchanged. What closed the clk skew: a clock trunk net that no
driver size can repair gets a twin of its driver on the driver's own
input net, not a repeater that adds a stage to a branch the tree builder
had balanced (08cc7df; route-13's first pass made two twins where route-12
had made repeaters).

The RTL is frozen at commit 3f1ec20 (`doc/plan.rst`, RTL freeze), moved
from 32aa4cf for the APB side's rule of design review P-10 (issue 25), and
before that from 55e9331 for route-2's sign-off setup miss on the victim
select (design review P-8). The ECO on the routed database runs four passes, each a make stage
of its own. Each repairs on the extracted wires (the drivers of clock net
pins over 55 ps at SS a size up or split with a twin, a larger driver or a twin of it on long clock trunk
nets (a repeater up to 7b65ca6), a buffer beside
each output driven from afar, slew, setup, hold), routes every net again
globally, repairs slew and setup on that route's estimates, and routes
every net in detail with the clock trunks' guides moved up to M6 and M7
(`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/clock_slew.tcl`,
`flow/trunk_guides.tcl`). A last pass after them repairs data slew (from
c908d93, by sizing drivers, `flow/data_slew.tcl`) and hold (with hold
cells), on the extracted wires of the fourth pass, and routes only the
nets it touched (`flow/eco_touch.tcl`): among the clock nets only those
of the drivers whose clock net pins the fourth pass's route left over
55 ps at SS change (3b7751a, 3f1ec20), and every untouched wire stays as
the fourth pass routed it.

Every figure below is from route-16 unless the row names another run: the
whole `signoff run` of `make signoff` (`runs/signoff_route-16.txt`,
figures in `runs/signoff.csv`) and the own checks that `make signoff` runs
after it (excerpts under `runs/`). The function checks ran in the same
sign-off run.

| Item | Requirement | Result | Run |
|---|---|---|---|
| Read throughput | 1 per cycle | 1 | route-16 sign-off (bench), 065038a |
| New-bit write throughput | 1 per 2 cycles | 2 | route-16 sign-off (bench) |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | route-16 sign-off (bench) |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | route-16 sign-off (bench) |
| Coverage | 90% lines and branches | 100% lines, 100% branches | route-16 sign-off |
| Mutants | 85% of all, 70% of control | 90% and 95% (default draw: 27 of 30, 19 of 20); seeds 1 to 3 on the RTL of 3f1ec20: 30/30 18/20, 30/30 20/20 (after 79f7397's test for mutant 10), 27/30 19/20 (survivors in `doc/design_review.rst`) | route-16 sign-off; seeds: `signoff run --only mutants` |
| Gate-level simulation | every run on both netlists | pass | route-16 sign-off |
| Equivalence, RTL to layout | proved | equiv and rtl pass (scan_en = 0) | route-16 sign-off |
| Crossings | every crossing listed | pass | route-16 sign-off |
| APB crossing under delay | PSLVERR exactly when an access is not performed | the reset sweeps pass with the request, reset level and acknowledge paths delayed to 1.1 ns; the rule before 3f1ec20 fails them | `make bench-crossing`, `make check-bench-bad`, CI |
| Size | about 48,000 cells | 34,025 synthesized; 31,483 in sign-off's count (buffers and ties aside); 16 macros; cell area 7,094.53 um2 | route-16 sign-off |
| Setup at SS, 1111 ps, all derates | met | +0.2 ps (`wb_ready` to `u_cleanq/current_region[2]`; route-15: +15.3 ps); +140.8 ps at TT, +192.5 ps at FF, from the same port; worst internal path at SS +1.4 ps | route-16 sign-off, `make setup-report` |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met in both modes: +28.8 ps at SS, +18.1 ps at TT, +10.8 ps at FF (`u_merge/corner_owned[2]` to `corner_parity_error[2]`, a shift path) | route-16 sign-off |
| Transition | 100 ps data, 60 ps clock | data: 0 pins over 100 ps at every corner in both modes, worst 93.8 ps at SS (`place13349/A`), 81.5 ps at TT, 84.3 ps at FF. Clock: every pin of the clock nets (12,021 pins on 1,946 nets), 0 over 60 ps at every corner in both modes; worst 54.6 ps at SS (`way4_ram_clock_buffer/Y`), 49.2 ps at TT and 49.5 ps at FF (`clkbuf_3_7_0_u_way_3/rank_one_clk_twin_2/A`); register clock pins 49.2, 46.1 and 45.4 ps | route-16 sign-off (data, register clock pins at TT), `make measures` (`scripts/clock_transition.tcl`, every clock pin) |
| Port buffers | a buffer beside every switching port | pass | route-16 sign-off |
| Clock trunk on M6/M7 | no trunk wire below M6 beyond pin access | **60 trunk nets** fail, 81.0 um in all, 32 of them under 1 um, the longest 9.0 um (route-15: 39 nets, 47.8 um; route-14 and route-13: 71 nets, 226.6 um) | route-16, `make clock-layers` |
| Clock skew and insertion | port registers within 5% of the period | clk at SS: 345.4 ps mean insertion, skew 58.9 ps against the project's 100 ps (route-15: 61.5 ps); port registers within 22.0 ps of the mean against 55.6 ps, 0 of 479 over (sign-off); at TT 251.8 ps and 50.6 ps; at FF 204.4 ps and 46.8 ps | route-16, `make measures` and sign-off |
| Utilization over the L | 53% +/- 3 | 54.6% (cells and macros; route-15: 54.7%) | route-16, `make measures` |
| Static IR drop | at most 2% per rail | 1.85% (12.9 mV) VDD, 1.29% VSS | route-16 sign-off |
| Power | reported | 107.9 mW | route-16 sign-off |
| Routing, DRC, LVS | clean | routing: 0 violations, shorts and opens; drc (one draw) and lvs (metal traced to cell pins; no device deck for ASAP7) pass | route-16 sign-off |
| DRC coverage | every window drawn once | 206 of the 320 windows that meet the L, over thirteen draws of route-15's layout (the default and seeds 40 to 51, all pass drc, all placed); route-16's layout: the default draw only, which passes | route-15, `runs/drc_coverage.rst`, `scripts/drc_l_coverage.py`; route-16 sign-off |
| Hand-off views | each corner's Liberty view within its bounds of flat timing | **fails** at SS on `wb_addr[35]`: rising clock-to-output 538.58 ps in the view, 521.85 ps flat, +16.73 ps against the +15 ps allowed (TT: +10.39 ps); the abstract's read-back passes | route-16, `make check-views` |
| Global route | no overflow | 0 on every layer, in the flow's global route and in each ECO pass | route-16 |
| Scan | 8 chains, full scan, chain flush on the final netlist | 7 chains of 1081-1082 flops on clk, 1 of 88 on pclk, stitched clock gate by clock gate; every chain flushed on the final netlist (`make scan-shift`) | route-16 |
| SLVT share | at most 35% | 20.0% of the final cells (route-15: 19.8%) | route-16, `make measures` |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad`, CI |

Closed:
- Issue 25, item 1: PSLVERR is given exactly when an APB access is not
  performed, for any crossing delays within their bounds (design review
  P-10, 3f1ec20); `make bench-crossing` shows it with the three crossing
  paths delayed to 1.1 ns, and the rule before fails it.
- Issue 25, item 2: the grade's 60 ps clock transition at every pin of
  the clock nets, at SS, TT and FF in both modes: 0 of 12,021 pins over in
  route-16, worst 54.6 ps at SS (`scripts/clock_transition.tcl`); route-15
  and earlier were measured at register clock pins at TT only.
- Sign-off from a clean checkout: route-16 (`make signoff` from a clean
  clone, at 065038a by the content stamps) gave **SIGNOFF PASS**, 27
  checks, as route-15 (3b7751a) and route-14 (4f89b3b) did.
- Data slew: 0 pins over 100 ps at every corner in route-16, worst 93.8
  ps at SS (route-15: 94.4 ps), by the last pass's driver sizing
  (`flow/data_slew.tcl`, c908d93).
- Clock skew among the clk registers: 58.9 ps at SS in route-16 (route-15:
  61.5 ps; route-12: 104.5 ps) against the project's 100 ps.
- Hold at every corner in both modes: +10.8 ps at FF in route-16, by the
  last ECO pass that keeps every untouched wire (`flow/eco_touch.tcl`).
- Setup at every corner: +0.2 ps at SS in route-16 (route-15: +15.3 ps),
  on the input path from `wb_ready`; a thin margin that the next layout
  change can lose.
- Routing: 0 markers in route-16, in each of its four full passes'
  detailed routes and in its last pass.
- Port register skew: 22.0 ps at SS against 55.6 ps in route-16.
- Utilization over the L: 54.6% in route-16 (route-9 to route-15: 54.7%).
- Correlation of the flow's timing with sign-off's (issue 8, item 1),
  shown on route-3 and route-7 (`runs/correlation_route-3.txt`,
  `runs/route-7.rst`); in route-16 the flow's clock transition listing
  after the last pass (0 pins over 60 ps at SS) and the own check agree,
  and the own check's 46.1 ps at TT on register clock pins equals
  sign-off's.
- Port buffers.
- Mutant survivors of the current RTL: each has its test or its reason
  (`doc/design_review.rst`); mutant 10 of seed 2 on the RTL of 3f1ec20
  has a test at the end of `+test=registers` (79f7397).
- P-6: the model's trace check covers every bench run (`make model-check`).

Open (`signoff/pending` holds the clock layer row and the views row); the
block is not signed off while they fail:
- Clock trunk wire below M6: **60 nets, 81.0 um** in route-16, 32 of
  them under 1 um, the longest 9.0 um (route-15: 39 nets, 47.8 um). The
  clock repair at SS gave more drivers twins, so there are more trunk
  nets (843 against 836), and the fourth and last passes' routes added
  failing nets (58 and 60 after 48 to 51). The guide steps of every full
  pass (82ec21f) stand; probe dev38 (`runs/route-15.rst`) showed that a
  hard M6-M7 layer range leaves the pins on M1 unreachable. Not yet tried:
  placing the buffers of one trunk net so that their pins are within the
  2 um pin access reach of each other, or far enough apart that the
  router goes up.
- Hand-off views: the SS Liberty view gives `wb_addr[35]` a rising
  clock-to-output 16.73 ps above flat timing without derates, beyond the
  +15 ps that `scripts/check_liberty_timing.tcl` allows. The view is the
  higher, so a top timed with it errs on the safe side for setup; the
  port's driver is an INVx2 (RVT) 3 um from its pin. Why the difference
  grew past route-15's was not found this session.
- DRC coverage: 206 of the 320 windows that meet the L over thirteen draws
  of route-15's layout (all pass drc); route-16's layout has only its
  default draw. The draw favours the corner square and the west arm, and
  most of the windows never drawn lie at the east end of the south arm
  (`runs/drc_coverage.rst`).
- The planned size of 48,000 cells was not reached: 34,025 synthesized at
  `CQ_DEPTH` 20, the top of its range (`doc/plan.rst`, Size).
- No release has been made since release 1.0 (route-6).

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
clip and two bad ones, the model checks (unit tests, the trace of every bench run
against the model, the four-state check and their bad inputs),
`signoff run --only lock,design,bench,coverage,mutants`, the vector upset run
and the bench's bad inputs, the reset sweeps with delayed crossing paths
(`make bench-crossing`), the flow through global placement with its
checks, and `signoff run --early` on the placed database. It took 21
minutes on a clean clone of commit c886f97 (CI's environment, this
machine, with route-16 on the same cores).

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
router). On route-16 (a machine of this kind, 15 cores, 47 GB) synthesis
to detailed route took 40 minutes, the four full ECO passes 28, 31, 33
and 30 minutes (most of each the detailed route of every net), the last
pass (three clock drivers twinned and the two listings of clock net pins
at SS) 23 minutes, fill and the GDS 2, the sign-off run 9 minutes and the
own checks 26 minutes, of which the six clock transition sessions took 4
(route-15: 54 minutes, 30, 26, 33 and 34, 17, 11 and 21). A detailed
route peaks at about 22 GB; two side by side reached 44 GB of the 47 GB,
too close to plan on, so no scratch route ran beside route-16.

Other targets:

| Target | What it does |
|---|---|
| `make place` | Grade, synthesis and every stage through detailed placement; each stage reruns only when its inputs' checksum changes |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global route, detailed route, ECO on the routed database (four passes, each a stage of its own: a repair on the extracted wires, a global route of every net and a repair on its estimates, then the detailed route of every net; then a last pass of hold cells alone, whose detailed route takes only the nets it touched), fill, GDS stream |
| `make clock-layers`, `make setup-report` | The two grade reports, into `build/gauge_drt/reports/` |
| `make measures`, `make test-measures` | Utilization over the L, skew and insertion per clock, clock transition at every clock net pin per corner and mode, SLVT share, IR report; each measure's bad input |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC into `build/gauge_drt/views/` |
| `make check-views`, `make test-views` | The abstract LEF read back against the database, and each corner's Liberty view against flat timing of that corner (`make check-liberty-timing`); each read-back's bad input |
| `make integration-figures`, `make test-integration` | Outline, pins by edge and layer, clock insertion and port slack per corner, power, IR drop and scan chains for chip integration, into `build/gauge_drt/reports/integration_figures.txt`; the collector on a fake sign-off report and failing with a figure removed |
| `make scan-shift`, `make scan-shift-bad` | Shift simulation through every scan chain of the final database; broken chains that must fail |
| `make layout-routed` | Picture of the routed layout from the final DEF, into `build/gauge_drt/reports/layout_routed.png` |
| `make check-route`, `make check-route-bad` | No marker in the ECO router's last report; the check failing on a report with markers |
| `make drc-windows`, `make test-drc-windows` | The die's windows drawn by the drc draws kept under `build/signoff/drc/*/` and those never drawn; the map on a clip in one window and failing on a clip split over two; the L's windows counted from such reports (`scripts/drc_l_coverage.py`) on route-11's and failing on a window beyond the grid |
| `make reports` | Per-unit cells, SLVT share, utilization, placed timing, layout picture |
| `make test-checks` | Shows each flow check failing on its bad input in `tests/cases/` |
| `make check-bench-bad`, `make bench-upset`, `make bench-crossing` | The bench's bad inputs; the vector upset run; the reset sweeps with the three crossing paths delayed and the performed writes counted |
| `make model` | Murphi models of the protocol and pipeline (outside CI) |

Threads are pinned to 8 so that runs repeat exactly.
