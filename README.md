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

![Routed layout of route-5 before its ECO](runs/layout_route-5_drt.png)

The picture is the detailed route of run route-5 (the RTL of 32aa4cf),
before its ECO: the tag macros (narrow) and vector macros (wide) of ways 0
to 3 in the west arm and of ways 4 to 7 along the south edge, in blue, over
the cell rows in grey; the signal wires of M6 (orange) and M7 (red), where
the clock trunks run, the lighter M4 and M5 wires, and the M9 power mesh.
The compare, merge, queue and victim logic sit in the corner square.

## State

**The block is not signed off, and release 1.0 has not been made.** No
`make signoff` from a clean checkout has yet run to its end: the one of run
route-5 (`runs/route-5.rst`) reached detailed route with 0 router violations
and stopped twice in the ECO stage, on faults of the stage that are now
mended. Its ECO's first pass, tried again by hand with the last mend,
routed from 8,686 to 30 markers in its first round, all at the notch's
inner corner, and was still in its second round when this README was
written; its fill, GDS and sign-off did not follow. The release needs that
run to end, then `signoff run --release`.

The RTL is frozen at commit 32aa4cf (`doc/plan.rst`, RTL freeze), moved from
55e9331 for route-2's sign-off setup miss on the victim select (design review
P-8). The flow's timing equals sign-off's on the same routed database (0.0
ps apart at the worst 20 setup and hold endpoints on route-3,
`runs/correlation_route-3.txt`; route-5 before its ECO: -44.0 ps in both).

The table gives the latest figure of each target and the run it comes
from. "route-5 sign-off" is the whole `signoff run` on route-5's detailed
route before the ECO (RTL 32aa4cf, stages to detailed route as at commit
25a4b59, sign-off from commit b39fff6; `runs/signoff_route-5_drt.txt`):
**SIGNOFF FAIL**, with clocks, electrical and record failed and slack open.
"route-3 sign-off" is the run on route-3's first ECO (RTL 55e9331, flow
9d11d2b), the only sign-off run after an ECO so far. The function checks
(bench, coverage, mutants) were run again on the RTL of 32aa4cf with the
bench of commit 754e119.

| Target | Specification | Latest figure | Run, commit |
|---|---|---|---|
| Read throughput | 1 per cycle | 1 | bench `+test=throughput`, 754e119 |
| New-bit write throughput | 1 per 2 cycles | 2 | bench `+test=throughput`, 754e119 |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | bench, all runs, 754e119 |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | bench `+test=overflow`, 754e119 |
| Coverage | 90% lines and branches | 100% lines (636), 100% branches (234) | route-5 sign-off; `signoff run --only ...`, 754e119 |
| Mutants | 85% of all, 70% of control | default draw 27 of 30, 19 of 20; seeds 1 to 3: 30/30 18/20, 30/30 20/20, 27/30 19/20 (survivors in `doc/design_review.rst`) | `signoff run --only mutants`, 754e119 |
| Gate-level simulation | every run on both netlists | 24 of 24 | route-5 sign-off |
| Equivalence, RTL to layout | proved | equiv and rtl pass (scan_en = 0) | route-5 sign-off |
| Crossings | every crossing listed | 7 of 7 | route-5 sign-off |
| Size | about 48,000 cells | 34,021 synthesized; 51,274 placed with tree, repair, hold, fill and tap cells; 16 macros | route-5 sign-off |
| Setup at SS, 1111 ps, all derates | met | **-44.0 ps** on 84 endpoints before the ECO (route-5); **-2.4 ps** on 2 endpoints after route-3's first ECO | route-5 sign-off; route-3 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met at every corner, both modes (worst +20.6 ps at FF) | route-5 sign-off |
| Transition | 100 ps data, 60 ps clock | **314 data pins** over at SS (worst 207 ps), 28 at TT, 13 at FF; **42 clock pins** over 60 ps at TT (worst 88.2 ps), before the ECO | route-5 sign-off |
| Port buffers | a buffer beside every switching port | pass | route-5 sign-off |
| Clock trunk on M6/M7 | no trunk wire below M6 beyond pin access | **78 trunk nets** fail before the ECO, which routes them again | route-5, `scripts/clock_layers.tcl` |
| Clock skew and insertion | port registers within 5% of the period | clk: 324.2 ps mean insertion at SS, skew **105.2 ps** against the project's 100 ps, port registers within +52.0 ps (sign-off's clocks check passes this item); pclk 2.1 ps | route-5, `scripts/clock_skew.tcl`; route-5 sign-off |
| Static IR drop | at most 2% per rail | 1.85% (12.9 mV) | route-5 sign-off |
| Power | reported | 107.3 mW (93.5 mW the macros' stated power) | route-5 sign-off |
| Routing, DRC, LVS | clean | router 0 violations; routing, drc (92 of 460 windows) and lvs (metal traced to cell pins; no device deck for ASAP7) pass | route-5 sign-off |
| DRC coverage | every window drawn once | 156 of 460 windows over three draws | route-5, `runs/drc_coverage.rst` |
| Global route | no overflow | 0 on every layer | route-5 |
| Scan | 8 chains, full scan, chain flush on the final netlist | 7 chains of 1081-1082 flops on clk, 1 of 86 on pclk; shift checked on route-2's netlist | route-5 scan stage; route-2, `make scan-shift` |
| SLVT share | at most 35% | 19.2% of placed cells | route-2, `make measure-slvt` |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad`, CI |

Closed:
- Correlation of the flow's timing with sign-off's (issue 8, item 1).
- Hold at every corner, both modes, with port hold cells at the inputs
  (route-5 and route-3 sign-off).
- Port buffers (route-5 sign-off: the pending row has nothing under it).
- Routing of the P-8 RTL to detailed route with 0 violations, from a clean
  clone, repeating route-4c's global route exactly on a new machine.
- Mutant survivors of the current RTL: each has its test or its reason
  (`doc/design_review.rst`); seed 1's new mutant 28 is killed by
  `+test=registers`.
- P-6: the model's trace check covers every bench run (`make model-check`).

Open (`signoff/pending` holds those that sign-off judges):
- The ECO on route-5: its first two tries stopped on faults now mended
  (a port net made by the repair; a pin with no access point, now met by
  starting the router again in a new session). On placement estimates for
  the nets it touched it took setup from -44.0 to -1.9 ps with hold met;
  its router then left markers at the notch's inner corner over many
  passes. The incremental global route gives new guides only to nets the
  repair made, not to the 1,083 older nets whose wires the ECO takes off.
  Setup, slew and clock slew after an ECO of the P-8 RTL are therefore not
  measured; route-3's first ECO (old RTL) reached -2.4 ps setup and 45 slew
  pins. The ECO now runs in two passes, the second on the first pass's
  routed database; the second pass has not yet run.
- Clock trunk nets below M6 (78 on route-5 before the ECO) and clk skew of
  105.2 ps (route-5 before the ECO).
- DRC coverage: 156 of 460 windows drawn over three draws; the draw favours
  the dense parts of the die (`runs/drc_coverage.rst`).
- The record check fails until a whole run with `--record` on the release
  database renews `runs/signoff.csv` (still route-2's figures).
- Views, grade reports and integration figures from the release database;
  `doc/integration.rst` keeps its `[final: ...]` places until then.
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
checks, and `signoff run --early` on the placed database. It took 22 minutes
on a clean clone of commit 754e119 (CI's environment, this machine).

The whole sign-off, from a clean checkout:

    make signoff

It runs every stage to GDS, the whole `signoff run signoff/gauge_drt.toml
--record` (which renews `runs/signoff.csv`, to be committed after the run),
and the project's own checks, each group even when one before it fails:
scan shift through every chain of the final netlist and its bad inputs, the
clock layer report and its bad input, the derated SS setup report, the own
measures and their bad inputs, the hand-off views with their read-backs and
bad inputs, the integration figures, the picture of the routed layout, and
the router marker check (`make check-route`, no marker left by the ECO's
router). On route-5, synthesis to detailed route took 87 minutes on this
machine (15 cores); the ECO, fill, GDS, sign-off and own checks have not yet
run end to end.

Other targets:

| Target | What it does |
|---|---|
| `make place` | Grade, synthesis and every stage through detailed placement; each stage reruns only when its inputs' checksum changes |
| `make cts`, `make route-global`, `make route`, `make eco`, `make final`, `make gds` | Clock tree and repair, global route, detailed route, ECO on the routed database (two passes), fill, GDS stream |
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
