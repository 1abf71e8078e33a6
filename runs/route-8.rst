route-8: clock-wire repair that sizes before it adds a buffer; shift-path hold cells traced to chains that cross clock gates
============================================================================================================================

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
repair make the difference. Its first try was lost with the machine
(below); it was run again on route-8's tree (``7_tree.odb`` of the
clean-checkout run, 4 threads) (hold cells in these tables are
``repair_timing``'s own count, RSZ-0032): a3840b8's tree-stage repair, then
27599aa's global-route stage (one hold repair to 25 ps for every
endpoint, SI pins included).

=============================  ==============  ==============
figure                         route-8         dev11
=============================  ==============  ==============
hold cells at the tree stage   8,271           1,208 + 7,342
design area after the tree     16,132 um2      15,845 um2
setup after the tree           -62.3 ps        -36.2 ps
at global route, before
repair: setup (TNS)            -55.9 (-470.6)  -53.1 (-1,069.0)
hold at FF, before repair      -15.0 ps        -31.7 ps
=============================  ==============  ==============

The functional hold endpoints come to global route worse after the
shift-margin tree stage (worst ``u_cleanq/work[26]``, as in the first
try's RSZ-0064), whichever global-route code follows: the tree stage's
result is the cause, not the split repair at global route. dev11's hold
repair then took the SI pins back to 25 ps and was at +3.7% of design
area, hold still -9.4 ps at ``u_cleanq/work[51]``, after 5,800 iterations,
when it was stopped: with the SI pins repaired to 25 ps again at global
route, the tree stage's saving is lost, so this pairing cannot serve
utilization either.

Both tree stages put an HB4xp67 (126 ps at SS) between ``_14008_`` and
``_14015_`` on the setup path into ``u_cleanq/work[26]`` (route-8:
-55.4 ps there after the tree, on the placement estimate): the tree
stage's hold repair keeps no setup margin, and took setup from +29.8 to
-62.3 ps on route-8. Scratch run dev12 repeated route-8's tree and
global-route stages with ``-setup_margin 30`` on that repair (4 threads):

=============================  ==============  ==============
figure                         route-8         dev12
=============================  ==============  ==============
hold cells at the tree stage   8,271           8,267
setup after the tree           -62.3 ps        -38.9 ps
at global route, before
repair: setup (TNS)            -55.9 (-470.6)  -38.4 (-139.7)
hold at FF, before repair      -15.0 ps        -16.1 ps
after the repair: setup (TNS)  -32.6 (-639.8)  -59.1 (-1,550.0)
hold at FF, after the repair   +21.7 ps        +19.9 ps
design area after the repair   16,348 um2      16,345 um2
=============================  ==============  ==============

The setup margin on the tree stage's hold repair gave 23 ps at the tree
and 17 ps at global route before its repair, and the global-route
stage's own hold repair (1,644 cells, with its setup margin) then took
setup to -59.1 ps, past the stage's floor (-55.6 ps). The worst path,
``u_cleanq/slot[14].u_entry/region[4]`` to ``u_cleanq/work[29]``, carries
two HB4xp67 hold cells, 126.3 and 119.6 ps at SS: one on the register's
output, ahead of all its loads, and one ahead of the last OR4. The margin
alone does not keep hold cells off setup paths once the moved cells are
legalized and routed again, so it was not taken into the flow.

Where the hold misses come from
-------------------------------

A timing session at FF on route-8's tree (``7_tree.odb``, placement
estimate, before any hold repair) sorted the 7,658 scan shift paths, QN
of one flop to SI of the next, by the clock nets of their two flops:

- 1,334 paths join two flops on the same leaf clock net: 2 of them have
  under 10 ps of hold slack;
- 6,324 join flops on different leaf nets: 4,001 have under 10 ps.

The worst, ``u_way_2/rank_one_vector[7]`` to ``u_ingress/s4_socket_eq1``
(-50.6 ps), runs from a flop behind the way's rank-one clock gate,
clocked at 136.2 ps, to one on the ungated register tree, at 206.6 ps.
The chains are stitched by location before the tree is built
(``flow/scan_stitch.tcl``), so a chain steps between leaf nets, and
between gated and ungated branches, thousands of times. Nearly every
shift path under 10 ps crosses between clock gates (below); the 25 ps
margin also takes the shift paths with 10 to 25 ps, which lie within one
gate as often as across (dev13, below). Of route-8's 8,271 hold cells at
the tree stage, about 7,000 are on shift paths (dev11's split: 1,208
cells for the other endpoints).
This session loads the FF views alone, with the functional SDC as
sign-off reads it; the flow's repair session, with every corner loaded and
scan_en free, counted 4,633 SI pins under 10 ps on the same tree. The
split by clock gate below is from this session.

Sorted by the clock net each flop had before the tree (the root ``clk``
or ``pclk``, or one of the 303 clock gates' outputs):

==============================  =========  ================
shift path between              paths      under 10 ps
==============================  =========  ================
flops of one gate               1,202      5
flops on the root               1,248      38
flops of two different gates    4,405      3,389
a gated flop and a root flop    402        400
a root flop and a gated flop    401        171
==============================  =========  ================

Branches of different clock gates are balanced only coarsely (the tree
builder's known behaviour), and the chains cross between them about
5,200 times.

Scratch run dev13 stitched the chains gate by gate (each domain's flops
grouped by their clock net, the groups in serpentine order of their
centres, each group's flops in serpentine order; the same eight chains of
1,081 to 1,082 and 86 flops) and ran global placement to the tree stage's
repair from route-8's ``4_scan.odb`` (4 threads). On its tree the
cross-gate shift paths fell from 5,208 to 303, and the shift paths under
10 ps from 4,003 to 178. Yet its tree stage inserted 7,638 hold cells
against route-8's 8,271 (776 um2 of HB cells against 846; standard cells
7,404.8 against 7,445.5 um2), since the 25 ps margin still takes every
shift path between 10 and 25 ps. Setup after the tree stage was -29.2 ps
against -62.3. Stitching by clock gate serves utilization only together
with a smaller margin on the shift paths (with the stitching, only some
180 SI pins lie under 10 ps before the repair). Scratch run dev14 ran
11b1f64's tree and global-route stages (SI pins to 10 ps with HB1xp67
alone, the rest to 25 ps) on dev13's tree (4 threads):

=======================================  =================  =============================
figure                                   route-8            dev14
=======================================  =================  =============================
SI pins under 10 ps before repair        4,003 (tree)       278 (tree), 97 (global route)
hold cells, tree stage                   8,271              873 + 350
hold cells, global-route stage           1,669              1,035 + 111
setup after the tree                     -62.3 ps           -30.0 ps
design area after the tree               16,132 um2         15,428 um2
global route before repair: setup (TNS)  -55.9 (-470.6) ps  -51.3 (-1,399.6) ps
global route before repair: hold at FF   -15.0 ps           -13.7 ps
after the repair: setup (TNS)            -32.6 (-639.8) ps  -44.5 (-686.4) ps
hold at FF after the repair              +21.7 ps           +9.9 ps (SI pins at 10)
design area after global route           16,348 um2         15,591 um2
=======================================  =================  =============================

The 757 um2 saved are 2.6 points of the L, which would bring route-8's
57.2% to about 54.6% if the ECO adds what it added on route-8; that is an
estimate, not a measure. Setup at global route is
11.9 ps worse than route-8's, within the stage's floor, on the same kind
of path: ``u_cleanq/slot[3].u_entry/region[3]`` to ``u_cleanq/work[19]``,
through an HB4xp67 on the slot register's output (126.1 ps) and another
ahead of the last gates (102.0 ps). The functional hold endpoints did not
come to global route worse, as they had on the location-stitched chains
(-13.7 against -15.0 ps at FF). Commit 768d65d takes both changes into
the flow for the next run; they have been judged at global route only.

Route-8: route-7's stages before the ECO, and the ECO of b33ab60
----------------------------------------------------------------

b33ab60 takes the stages before the ECO back to route-7's scripts. The
ECO's clock changes stay.

A first try reused route-7's databases up to detailed route with their
content stamps (same inputs file for file) and ran only the ECO. Its first
pass, on the extracted wires: setup -44.0 ps and hold at FF +18.5 ps
before; 42 clock pins over 55 ps at TT behind 5 drivers; one clock
driver sized up, ``clkbuf_4_7_0_clk_regs`` (81.4 ps), with no repeater,
as intended, and two clock repeaters (``delaynet_26_clk``, 168.5 ps, and
``clknet_3_7_0_clk``, 105.5 ps); 35 far-port buffers; 2,249 nets touched; setup +13.9 ps and
hold at FF -22.9 ps on the global route's estimate after the repair. The
machine was replaced during its second pass and its build folder was
lost, so that try has no result.

The run recorded here is therefore ``make signoff`` from a clean clone of
b33ab60 with an empty build folder, in CI's emptied environment
(``env -i``, empty HOME), started at 12:14 on 2026-12-21.

The stages ran in CI's environment with threads pinned at 8 (detailed
route 12). Synthesis to detailed route took 83 minutes (12:14 to 13:37),
the three ECO passes with fill and GDS 2 h 42 min (13:37 to 16:19), with
scratch runs of 4 threads beside them; the sign-off run ended at 16:34.

Up to detailed route, route-8 gave route-7's figures: setup -32.6 ps at
global route (TNS -639.8 ps), hold +21.7 ps at FF, 16,348 um2 of design
area, detailed route with 0 violations; its first ECO pass touched the
same 2,249 nets as the lost first try. The hold cells counted in this
record are those that ``repair_timing`` reports inserting (RSZ-0032):
8,271 at route-8's tree stage; with the input ports' hold cells the tree
stage's database holds about 8,500, as route-7's did (8,512).

ECO passes
~~~~~~~~~~

====  ===================  ========================  ===============================  =======  ========
pass  before: setup, hold  clock wires               global route: setup, hold, slew  touched  router
====  ===================  ========================  ===============================  =======  ========
1     -44.0, +18.5 ps      1 driver up, 2 repeaters  +13.9, -22.9 ps, 6 pins          2,249    1 marker
2     -0.8, -15.2 ps       2 drivers up              +15.5, -11.2 ps, 2 pins          571      0
3     +3.0, +9.5 ps        1 driver up, 1 repeater   +16.7, -20.2 ps, 0 pins          193      1 marker
====  ===================  ========================  ===============================  =======  ========

Setup and hold 'before' are the ECO's extraction of the database it
starts from, at SS and FF; the global-route figures are the estimate
after that pass's repair, on which the detailed route then runs. The
clock-wire repair sized ``clkbuf_4_7_0_clk_regs`` up (81.4 ps at SS) and
made no repeater there, as b33ab60 intended; the repeaters went to
``delaynet_26_clk`` (168.5 ps) and ``clknet_3_7_0_clk`` (105.5 ps) in pass
1. Pass 3's router ended with one M4 spacing marker that it did not clear
in its remaining iterations.

Sign-off (``runs/signoff_route-8.txt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**SIGNOFF FAIL**: 23 checks pass; slack and routing fail; clocks and
electrical are open on their pending rows.

================================  ================================  ================================
class                             route-7                           route-8
================================  ================================  ================================
setup at SS                       +13.5 ps                          **-6.3 ps**, 3 endpoints, TNS
                                                                    -8.7 ps (``u_cleanq/slot[3].
                                                                    u_entry/region[24]`` to
                                                                    ``u_cleanq/work[61]``)
setup at TT / FF                  +169.5 / +227.9 ps                +176.2 / +230.3 ps (``wb_ready``)
hold, both modes                  met (+6.8 ps at FF)               met (+10.9 ps at FF)
data slew over 100 ps             4 / 3 / 3 pins (clock twin)       2 / 0 / 0 pins at SS / TT / FF:
                                                                    ``place12842/A`` 103.9 ps,
                                                                    ``u_merge/wire27427/A`` 101.3 ps
register clock pins at TT         58.7 ps                           49.5 ps
port register skew at SS          58.6 ps, 1 of 480 over            **57.1 ps**, 10 of 480 over
                                                                    (``u_cleanq/wb_addr[28]`` at 385
                                                                    ps, mean 328 ps); TT 44.9, FF
                                                                    38.9 ps
routing                           0 markers                         **1** M4 spacing marker, net10530
                                                                    against the notch's obstruction
                                                                    at (87.25, 100.85) um
cell area                         7,821.8 um2                       7,823.8 um2
power                             107.7 mW                          107.6 mW
drc, lvs, ir, equiv, gatesim,     pass                              pass
bench, coverage, mutants
================================  ================================  ================================

What the run shows:

- The clock-wire change did what it was for: no data pin on a clock net
  is over 100 ps any more, and register clock pins at TT improved from
  58.7 to 49.5 ps. Two data pins at SS remain over by 1.3 and 3.9 ps,
  made by pass 3's route after its repair (0 pins on its estimate).
- Port register skew is worse in count (10 registers over, all within
  1.6 ps of the limit) though better in its worst. No ECO repeater now
  stands ahead of ``clkbuf_4_7_0_clk_regs``'s registers; which branch
  puts ``u_cleanq/wb_addr[28]`` 57 ps after the mean was not traced in
  this session.
- Setup missed by 6.3 ps on the paths from the queue slots' region
  registers into ``u_cleanq/work``: pass 3 started at +3.0 ps and its
  estimate read +16.7 ps, and its detailed route ended 6.3 ps short. All
  three start at ``u_cleanq/slot[3].u_entry/region[24]`` and carry two
  HB4xp67 hold cells in sign-off's report: 136.4 ps at SS on the register's
  output (``hold28841``) and 112.4 ps ahead of the last gates
  (``u_cleanq/hold25709``). The same kind of path is the worst in dev12
  and dev14 (below).
- The router's marker sits on the notch's edge (x = 87.318 um), the same
  corner as the markers of issue 8's note 2.

Own checks
~~~~~~~~~~

``make own-checks`` after the sign-off run (16:34 to 17:03;
``runs/measures_route-8.txt``, ``runs/clock_layers.txt``,
``runs/setup_ss_route-8.txt``, ``runs/integration_figures_route-8.txt``):

- Failing: the clock layer report, 69 of 832 trunk nets with 234.9 um of
  wire below M6 beyond pin access, 66 of them under 10 um (route-7: 63
  nets, 288.3 um); utilization over the L 57.2% against 53% +/- 3
  (route-7: 57.2%); clk skew at SS 124.8 ps against 100 ps, arrivals
  265.0 to 389.9 ps (route-7: 123.4 ps), 92.4 ps at TT; the router marker
  check, on the marker above.
- Passing, each with its bad input where it has one: the scan shift
  through all eight chains of the final netlist, the derated SS setup
  report, the hand-off views and their read-backs, the integration
  figures, the SLVT share (16.8%) and the layout picture
  (``runs/layout_route-8.png``).

The clk skew did not move with the repeater gone. Which registers are the
earliest and the latest was not traced on route-8; on route-7 the
earliest were behind ``u_way_2``'s rank-one clock gate and the latest on
the root's register tree, the kind of spread that the shift paths' hold
cells pay for (below).
