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

![Placed design](runs/layout_placed.png)

The picture is the detailed placement of run place-4 (commit 55e9331): tag macros (narrow) and
vector macros (wide) of ways 0 to 3 in the west arm and ways 4 to 7 along the
south edge, with the compare, merge and victim logic in the corner square.

## State

This is the trial netlist: RTL, testbench, constraints and the flow through
detailed placement. The design is **not signed off**. Clock tree, routing,
GDS and the hand-off views are not built yet, so `make signoff` cannot run and
no whole `signoff run` has been made. Figures below come from the runs named
in their rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read throughput | 1 per cycle | FIGURE read_interval_cycles 1 | bench `+test=throughput` |
| New-bit write throughput | 1 per 2 cycles | FIGURE newbit_write_interval_cycles 2 | bench `+test=throughput` |
| Prediction latency | at most 5 cycles | 5 (every prediction exactly 5) | bench, all runs |
| Overflows absorbed | as many as queue entries | 20 absorbed, queue depth 20 | bench `+test=overflow` |
| Coverage | 90% lines and branches | 100% lines (620), 100% branches (224) | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 19 of 20 (95%) | `signoff --only mutants` |
| Size | about 48,000 cells | 34,599 standard cells + 16 macros at CQ_DEPTH 20, 28% under plan (32,189 at 16) | synthesis of place-4 |
| Utilization over the L | 53% | 55.1% (box to be resized at RTL freeze) | place-4 |
| Setup at SS, 1111 ps, all derates | met (trial: -55 ps or better at placement) | +5.8 ps worst, no failing endpoint | place-4, ideal clocks |
| S3 group (macro to corner registers) | reported apart | +198.1 ps | place-4 |
| SLVT share | at most 35% | 31.0% synthesized, 22.3% placed | place-4 |
| Grade only tightens the kit | script check | pass; fails on `tests/cases/grade_loose.tcl` | `make check-grade check-grade-bad` |
| Constraints, both modes | `signoff --early` clean | SIGNOFF PARTIAL (lock, placement taps, constrained, exceptions, sdc pass) | `make ci-early` |
| Scan | 8 chains, full scan | 7 chains of 1081-1082 flops on clk, 1 of 86 on pclk; every chain shifts its pattern | place-4, `make -f mk/scan.mk scan-shift` |

Figures are from commit 55e9331 (bench, coverage and mutants from
`signoff run --only lock,design,bench,coverage,mutants` on that RTL; the flow
from run place-4, recorded in `runs/`).

Open items:
- Clock tree, routing, hold, IR drop, DRC, LVS, gate-level simulation,
  equivalence, crossings and power have not been run, and there is no GDS.
- The design is about 28% under the planned 48,000 cells with `CQ_DEPTH` at
  20, the top of its range; `doc/plan.rst` (Size) corrects the planned size.
- The `wb_ready` paths meet by a few picoseconds only: variants of the same
  RTL placed between -18 and +9 ps. The next fix is a module boundary around
  the flops that `wb_ready` selects (`runs/place-4.rst`).
- Utilization over the L is 55.1% against 53%; the box is resized at RTL
  freeze.
- Eight mutant survivors across three draws have no port-level test; each
  has its reason in `doc/design_review.rst`. The PLRU tree's reset value cannot be
  seen at the ports.
- The model's trace check covers the workload run only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and synchronizers behind `drt_sram_*`, `drt_clkgate`, `drt_sync`, `drt_reset_sync` |
| `tb/` | Self-checking testbench written from `doc/interface.rst` (twelve runs, and `+test=vector_upset` under `tb/gauge_drt_upset_tb.sv`) |
| `model/` | Python model at the ports and its trace checker; `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, in ps and fF |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | Grade derivation and check, reports, floorplan and scan checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification (`plan.rst`, `interface.rst`), review table, integration notes |
| `runs/` | Run table, run records, layout picture and report excerpts |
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

It runs the grade check and its bad input, the model checks (unit tests, a
bench trace against the model, the four-state check and their bad inputs),
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement with its checks, and `signoff run --early` on the placed
database. It takes about 20 minutes on 8 threads.

Other targets:

| Target | What it does |
|---|---|
| `make place` | Grade, synthesis and every stage through detailed placement; each stage reruns only when its inputs' checksum changes |
| `make reports` | Per-unit cells, SLVT share, utilization over the L, placed timing, layout picture |
| `make test-checks` | Shows each flow check failing on its bad input in `tests/cases/` |
| `make -f mk/scan.mk scan-shift` | Shift simulation through every scan chain of the placed database |
| `make check-bench-bad` | Shows the bench failing on a design that answers one cycle late |
| `make model` | Murphi models of the protocol and pipeline (outside CI) |

Threads are pinned to 8 so that runs repeat exactly.
