route-8: a smaller hold margin on scan shift paths; clock-wire repair that sizes before it adds a buffer
=======================================================================================================

Route-7 ended at SIGNOFF FAIL on two items that its own ECO passes had
made (a clock net into a twin at 120.7 ps, and one port register 58.6 ps
from the mean), and the project's own measures failed on utilization
(57.2% of the L against 53% +/- 3), clock skew among the clk registers
(123.4 ps against 100 ps) and trunk wire below M6. This record gives the
probes on route-7's databases, the scratch runs that decided the changes,
and the clean-checkout run with them.

Probes on route-7's databases
-----------------------------

All in sessions with one corner's views loaded (``scripts/corner_session.tcl``),
on the databases of route-7's clean-checkout build.

Clock arrivals at SS on ``final.odb`` (extracted), grouped by leaf net:

- The latest 483 registers (arrivals 360 to 380.2 ps) all sit behind
  ``clkbuf_4_7_0_clk_regs_repeater``, the repeater that pass 1 made on
  ``clknet_4_7_0_clk_regs`` for a worst clock buffer input of 81.4 ps,
  1.4 ps over the repair's 80 ps threshold and 18.6 ps inside the data
  limit. Route-6, without it, had its latest register at 354.5 ps.
- The earliest (256.9 to 263.3 ps) are the registers of the gated
  ``u_way_2/rank_one_clk`` branches, then the gated ``u_cleanq`` slot
  branches (269 to 278 ps).
- ``u_regs/access_address[4]``, the port register 58.6 ps from the mean,
  is among the 483.

Cell area by kind (``l_utilization.tcl`` and a count of masters):

.. list-table::
   :header-rows: 1

   * - Database
     - Cells (um2)
     - Of the L
     - Hold cells
   * - ``7_tree.odb`` (after the tree)
     - 6,520
     - (not measured)
     - 1
   * - ``7_cts.odb`` (after the tree stage's repair)
     - 7,445
     - 55.9%
     - 8,512 (859 um2; 8,214 of them HB4xp67)
   * - ``8_grt.odb``
     - 7,661
     - 56.6%
     - 10,171 (1,029 um2)
   * - ``final.odb``
     - 7,822
     - 57.2%
     - 10,123 (1,021 um2)

Hold slack at FF of the 7,658 scan flops' SI pins, with scan_en free as
the flow repairs it (``gauge_drt.func.sdc`` with ``GAUGE_SCAN_EN_FREE=1``;
the shift SDC holds scan_en at 1, and OpenSTA then passes no clock through
the clock gates, so it times only 1,248 of them):

- Before the tree stage's repair (``7_tree.odb``, placement estimates):
  mostly -20 to +25 ps; 3,650 pins at 10 ps or more, 4,633 under 10 ps.
- After it (``7_cts.odb``): 25 to 80 ps, median about 55 ps. One HB4xp67
  gives about 40 ps at FF where most pins lacked 5 to 15 ps of the 25 ps
  margin.
- From ``7_cts.odb`` to ``final.odb`` (routed, extracted as sign-off
  extracts, after the global-route and ECO repairs), pin by pin: -2 to +4
  ps at 80% of the pins; 2.6% lost more than 20 ps (worst -46.7 ps).

Changes
-------

- ``flow/hold_repair.tcl``, ``flow/margins.tcl`` (a3840b8, 11b1f64; taken
  out again in b33ab60, below): at the tree stage and at global route,
  every hold endpoint but the SI pins is repaired to 25 ps as before; then
  the SI pins are repaired to 10 ps (``::shift_hold_margin``) with
  HB1xp67, the smallest hold cell, alone.
- ``flow/clock_slew.tcl``, ``flow/eco.tcl`` (a3840b8): a trunk net whose
  wire takes a clock buffer input past 80 ps at SS but not past the data
  limit (100 ps) gets its driver a size up, not a repeater; beyond the
  limit, or with a driver already BUFx24, a repeater as before. A clock
  driver's twin stands half way between the driver and the centre of the
  loads it takes, not at that centre.
- ``flow/eco_route.tcl``: unchanged in the end (a05ddd2); the clock-wire
  repair on the ECO's global route that a3840b8 added was taken out again
  after scratch run dev9 (below).

Scratch runs at the tree stage: dev8 and dev8b
----------------------------------------------

``flow/repair_timing.tcl`` on route-7's ``7_tree.odb``, 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Hold cells
     - Cells (um2), of the L
     - Setup at SS, hold at FF (estimates)
   * - route-7
     - 25 ps everywhere, HB1xp67 to HB4xp67
     - 8,512
     - 7,445, 55.9%
     - -62.3 ps, +24.6 ps
   * - dev8
     - 25 ps, then SI pins to 10 ps, HB1xp67 to HB4xp67
     - 1,208 + 4,799 (6,115 HB4xp67)
     - 7,219, 55.1%
     - -41.1 ps, +9.9 ps
   * - dev8b (route-8's setting)
     - 25 ps, then SI pins to 10 ps with HB1xp67 alone
     - 1,208 + 7,342
     - 7,158, 54.9%
     - -36.2 ps, +9.8 ps

Both repairs left no SI pin under 10 ps. HB1xp67 alone took more cells
(7,342 for 4,654 endpoints) but less area (+2.8% against +3.2%) and less
setup.

Scratch run dev9: the ECO's first pass on route-7's 9_drt
---------------------------------------------------------

``flow/eco.tcl`` of a3840b8 on route-7's ``9_drt.odb``: 5 clock drivers a
size up (clock pins over 55 ps at TT), repeaters on ``delaynet_26_clk``
(168.5 ps) and ``clknet_3_7_0_clk`` (105.5 ps), and
``clkbuf_4_7_0_clk_regs`` from BUFx12f to BUFx16f for its 81.4 ps, where
route-7 had made the repeater.

``flow/eco_route.tcl`` of a3840b8 then repaired clock wires on the new
global route's estimate too, after its setup repair. It sized two drivers
and put repeaters on ``delaybuf_26_clk_repeater_net`` (101.3 ps; the trunk
into ``clkbuf_regs_0_clk`` and two way macros' clock buffers) and
``clkbuf_3_7_0_clk_repeater_net`` (114.4 ps). The estimate after the
repair read setup -26.1 ps (TNS -1,702.6 ps) and hold -41.1 ps at FF,
where route-7's same stage had read +15.0 ps and -22.6 ps: the trunk
repeater clocked every register later against the way macros, and this
stage repairs no hold. The run was stopped. A second try sized the drivers
alone, ahead of the setup repair, in an incremental global route of its
own; ``estimate_parasitics -global_routing`` after it stopped on EST-0104
(inconsistent parasitics state). The clock-wire repair on the global
route was taken out (a05ddd2); ``flow/eco.tcl`` repairs clock wires on
the extracted wires, ahead of its setup and hold repair.

The clean-checkout run with the shift-path hold margin (stopped)
----------------------------------------------------------------

``make signoff`` from a clean clone of a3840b8 with an empty build folder,
in CI's emptied environment (``env -i``), threads pinned at 8 (detailed
route 12), started at 09:21; a05ddd2 was pulled in at 10:01, before any
ECO pass.

- First try. The tree stage gave exactly dev8b's figures. At global route
  the first repair (every endpoint but SI to 25 ps, setup margin 30 ps)
  could not take every functional endpoint to 25 ps (RSZ-0064, worst -15.9
  ps at ``u_cleanq/work[26]``; 51 cells), and the second (to 10 ps) took
  979 endpoints, among them those functional ones, to 10 ps (1,257
  cells). Setup on the route after the repair read **-103.8 ps** (TNS
  -6,485.3 ps) on ``wb_ready`` to ``u_cleanq/current_region[7]``, where
  route-7 had read -32.6 ps; the stage's floor (5% of the period) stopped
  the run before detailed routing.
- The path carried three hold cells made at global route: two BUFx2 after
  the port buffers (48.6 and 67.3 ps at SS) and an HB4xp67 between an OR4
  and the register's input (114.3 ps). 11b1f64 held the second repair to
  the SI pins (a false path on the 61 other endpoints that the first left
  under 10 ps), and make was started again in the clone (10:34; the tree
  stage ran again, its input script having changed).
- Scratch run dev10, the global-route stage of 11b1f64 on the first try's
  tree-stage database (6 threads): the same three cells on the same path,
  setup **-103.4 ps**. The damage is done by the first repair, which keeps
  a 30 ps setup margin on paper, and not by the SI repair. The run was
  stopped at 11:08: with the cause not found, a full run from synthesis
  could not end within the session.

Scratch run dev11 ran route-7's global-route stage on the same tree-stage
database, to tell whether the tree stage's new hold cells or the split
repair make the difference. Its result was lost with the machine (below)
before it was read, so that question is open.

Route-8: route-7's stages before the ECO, and the ECO of b33ab60
----------------------------------------------------------------

b33ab60 takes the stages before the ECO back to route-7's scripts. The
ECO's clock changes stay.

A first try reused route-7's databases up to detailed route with their
content stamps (same inputs file for file) and ran only the ECO. Its first
pass, on the extracted wires: setup -44.0 ps and hold at FF +18.5 ps
before; five clock drivers sized up and two clock repeaters
(``delaynet_26_clk``, 168.5 ps, and ``clknet_3_7_0_clk``, 105.5 ps);
``clkbuf_4_7_0_clk_regs`` sized up (81.4 ps) with no repeater, as
intended; 35 far-port buffers; 2,249 nets touched; setup +13.9 ps and
hold at FF -22.9 ps on the global route's estimate after the repair. The
machine was replaced during its second pass and its build folder was
lost, so that try has no result.

The run recorded here is therefore ``make signoff`` from a clean clone of
b33ab60 with an empty build folder, in CI's emptied environment
(``env -i``, empty HOME), started at 12:14 on 2026-12-21.

(Results below when it ends.)
