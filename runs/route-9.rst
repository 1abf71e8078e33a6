route-9: the flow of 768d65d through sign-off; scratch runs on clock-gate skew, the notch's edge and input hold at global route
===============================================================================================================================

Route-8 (b33ab60) ended at SIGNOFF FAIL on setup (-6.3 ps, 3 endpoints)
and on one router marker against the notch's edge. Commit 768d65d changed
the flow after it: scan chains stitched clock gate by clock gate, and a
10 ps hold margin for the shift paths. This record gives the clean-checkout
run of that flow (route-9) and the scratch runs made beside it on route-9's
databases. All times are UTC on 2026-12-21.

The run: make signoff from a clean clone of 6968eaa
---------------------------------------------------

``make signoff`` in a fresh clone of commit 6968eaa (the flow of 768d65d
and the records after it) with no build folder, in CI's emptied
environment (``env -i``, an empty HOME, the plain system PATH), threads
pinned at 8 (detailed route 12), from 17:40 to 22:00: synthesis to
``9_drt.odb`` in 75 minutes, the three ECO passes in 50, 45 and 33
minutes, fill and GDS in one, the sign-off run in 8 and the own checks in
about 45.

Up to global route it gave dev14's figures (route-8's record) exactly:
1,223 hold cells at the tree stage (873 + 350), setup -44.5 ps (TNS
-686.4 ps) and design area 15,591 um2 after global route. Detailed route
ended with 0 markers; on its extracted wires setup read -25.5 ps (TNS
-434.3 ps).

ECO passes (flow's figures on each pass's extracted input, then on its own
global route after its repair; clock repairs on register clock pins over
55 ps at TT, "pins", and on trunk wires into clock buffer inputs over 80
ps at SS, "wires"):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before: setup (TNS), hold SS / FF
     - Clock repairs
     - Nets touched
     - Its global route after repair: setup, hold FF
     - Router markers
   * - 1
     - -50.8 (-901.0), +26.6 / -1.4 ps
     - pins: 1 driver a size up; wires: 3 drivers a size up, 2 repeaters; 35 buffers beside outputs
     - 2,186
     - +9.9, -21.3 ps
     - 0
   * - 2
     - -5.7 (-13.0), +11.3 / -13.3 ps
     - pins: 2 drivers a size up, a twin for ``clkbuf_3_3_0_u_way_2/rank_one_clk``; wires: 1 repeater
     - 418
     - +15.0, -13.0 ps
     - 0
   * - 3
     - -0.6 (-0.6), +7.0 / -12.0 ps
     - pins: a twin for ``clkbuf_3_2_0_u_way_2/rank_one_clk``; wires: 2 drivers a size up
     - 228
     - +16.0, +1.2 ps
     - 1

Sign-off (``signoff_route-9.txt``, figures in ``signoff.csv``):
**SIGNOFF FAIL**, 24 checks pass; routing and clocks fail; electrical is
open on its pending rows.

- Setup met at every corner: +4.1 ps at SS
  (``u_cleanq/current_region[8]`` to ``u_cleanq/current_region[0]``),
  +155.2 ps at TT, +209.9 ps at FF (route-8: -6.3, +176.2, +230.3 ps).
  ``wb_ready`` (P-5) +155.2 ps at TT.
- Hold met at every corner in both modes: worst +9.0 ps at FF
  (route-8: +10.9 ps).
- Port register skew met: 30.5 ps at SS against 55.6 ps, 0 of 481 over
  (route-8: 57.1 ps, 10 over). Sign-off asks for the pending row to go.
- Routing: one M4 spacing marker against the notch's west edge at
  (87.285, 116.844) um on ``u_way_3/net12076``, left by the third pass.
  The net runs on M5 at x = 87.228 um from y = 85.93 to 116.84 um in the
  margin along the edge, and its via's M4 landing ends 0.067 um short of
  it: route-8's marker again, 16 um further north (7290e37 is the change
  made for it).
- Register clock pins at TT: 10 of 7,658 over 60 ps, worst 71.6 ps at
  ``u_way_3/rank_one_vector[38]`` (route-8: 0 over, worst 49.5 ps). Their
  driver was not in the third pass's list (made on the second pass's
  wires); the third pass's route made them slow, and no pass judged that
  route.
- Data slew: 5 pins over 100 ps at SS, 4 at TT and at FF, all inputs of
  clock buffers: the twins of ``clkbuf_3_2_0`` and ``clkbuf_3_3_0`` of
  ``u_way_2/rank_one_clk`` (113.3 and 113.2 ps), ``clkbuf_3_1_0`` and
  ``clkbuf_3_0_0`` of the same branch (107.6 and 106.4 ps), and
  ``clkbuf_leaf_50_clk`` (101.0 ps). The first four hang on
  ``clknet_0_u_way_2/rank_one_clk``, a BUFx16f at (105.2, 85.6) um with
  10 loads over 50 um; the twins stand at (81.5, 101.3) and (81.2, 99.9)
  um. The second pass made one twin and the third the other, each adding
  wire and a load to that net after the passes had judged it.
- IR drop 1.85% (VDD), power 107.6 mW, drc (one draw), lvs, equivalence,
  gate-level simulation, bench, coverage (100% lines and branches) and
  mutants (27 of 30, 19 of 20) pass.

Own checks:

- Utilization over the L: **54.7%**, within 53% +/- 3 (route-8: 57.2%);
  standard cells 7,098 um2 against 7,824.
- clk skew among the 7,572 registers: **93.4 ps at SS** against 100 ps
  (route-8: 124.8 ps), 67.9 ps at TT, 58.0 ps at FF; arrivals 274.0 to
  367.4 ps at SS.
- Clock trunk wire below M6: 70 of 831 trunk nets, 228.2 um, 67 of them
  under 10 um (route-8: 69 nets, 234.9 um): fails.
- Router marker check: fails on the marker above.
- SS setup report +4.1 ps (``setup_ss_route-9.txt``), scan shift through
  every chain, views and their read-backs, integration figures, SLVT
  (19.6%), layout picture: pass.

What made the difference against route-8: the scan chains stitched gate by
gate took the tree stage's hold cells from 8,271 to 1,223 (768d65d), and
with them the HB4xp67 cells that route-8's three setup misses carried;
utilization fell by 2.5 points. Why the clk skew fell from 124.8 to 93.4
ps was not traced.


Scratch run dev15: early clock gates delayed onto the mean arrival
------------------------------------------------------------------

Cause looked for: the clk skew that the own measures fail on (route-8:
124.8 ps at SS against the project's 100 ps). Arrivals at SS on route-8's
``7_tree.odb`` (placement estimates, one session with the slow and fast
views, 7,572 clk registers), grouped by leaf net: every leaf net lay
within 10 ps of its own mean (median spread 0.3 ps), and the spread was
between leaf nets. The earliest were all behind the ways' rank-one clock
gates: ``u_way_2/u_rank_one_gate`` at 273 to 289 ps, those of ways 0, 1
and 3 at 302 to 313 ps; every other leaf net lay at 313 to 384 ps, mean
345 ps.

Change tried (branch ``skew``, commit 971ea48, not on main): in
``flow/cts.tcl``, after the builder, each clock gate whose registers' mean
arrival lies more than 20 ps before the mean of all clk registers gets
BUFx4 clock buffers in series on its clock input, beside it, one at a
time, until the lead is under half the last buffer's delay (at most 6).
Run with make from synthesis in a clone (the build folder seeded from
route-9's, but the synthesis stamp differs between clones, since the
settings name the clone's absolute paths, so every stage ran again), to
global route, 8 threads.

On route-9's placement the builder left 7 of 303 gates more than 20 ps
early: the slot gates of queue entries 6, 8, 11 and 14 (98 registers each,
320 to 323 ps against a mean of 343.7 ps), ``u_way_2/u_rank_one_gate``
(310.1 ps), ``u_way_5/u_rank_two_gate`` and ``u_way_6/u_rank_one_gate``;
one buffer each (about 28 ps) brought each to 339 to 353 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own estimates)
     - route-9 (768d65d)
     - dev15
   * - clk register arrivals after the tree, SS
     - 279.8 to 402.3 ps (122.5 ps)
     - 306.7 to 387.2 ps (80.5 ps)
   * - setup after the tree stage's repair
     - -30.0 ps
     - -22.6 ps
   * - hold cells, tree stage / global route
     - 873 + 350 / 1,035 + 111
     - 895 + 345 / 1,394 + 120
   * - global route before its repair: setup (TNS), hold at FF
     - -51.3 (-1,399.6), -13.7 ps
     - -41.2 (-1,594.8), -20.9 ps
   * - global route after its repair: setup (TNS)
     - -44.5 (-686.4) ps
     - -41.5 (-2,760.5) ps
   * - design area after global route
     - 15,591 um2
     - 15,647 um2

The skew on the tree's estimates fell by a third. Setup at global route
lost on total: of the setup misses on ``8_grt.odb`` (placement estimates,
scan_en held low), 65 of 103 endpoints, -1,178.8 of -2,294.4 ps in all,
ran from ``wb_ready`` into ``u_cleanq``, where route-9 had none. Each
passed a BUFx2_ASAP7_75t_R hold cell of 58.4 ps (``hold19181``) that the
global-route stage's hold repair put on wb_ready's shared path, right
after its port buffer ``place15216``; route-9 has a BUFx12f of 24.3 ps
(``hold17482``) there. Dev18 (below) shows the same cell without any
change to the tree, so the loss is the global-route hold repair's, not
the gate delays'. The change waits for that repair to be mended; it was
not routed.

Scratch run dev16: scan enable nets named apart at the source
-------------------------------------------------------------

The repair stage (``flow/repair_timing.tcl``) with its scan enable nets
named ``*_net`` (commit 68e176f), on route-9's ``7_tree.odb``, 8 threads,
run by hand: the same hold cells (873 + 350), setup -30.0 ps, hold +27.4
ps at SS and +10.0 ps at FF, design area 15,428 um2, as route-9's own
stage. A dump of both databases (every instance's name, master, location
and orientation; every net's pins) differs only in the names of the 246
scan enable nets. The later stages were not run with it.

Scratch runs dev17 and dev18: obstructions along the notch's edges
------------------------------------------------------------------

Cause of route-8's marker, read from ``10_eco_pass3.odb``: ``net10530``
(``place10530`` in the west arm to ``wire28456`` in the south arm) ran on
M5 at x = 87.228 um, 0.09 um inside the notch's west edge (87.318 um),
from y = 87.13 to 100.86 um, in the 1.08 um margin between the last row
and the edge where no cell lies; the M4 landing of its via at
(87.228, 100.86) ended 0.067 um short of the edge, under M4's spacing to
the notch. The net's guides did not include that track: the detailed
router took the empty margin as a channel along the edge.

Change (``flow/notch_edges.tcl``, sourced by ``flow/route_global.tcl``,
taken off again by ``flow/finish.tcl``): an obstruction strip along each
notch edge on the layers that run parallel to it, M3, M5 and M7 on the
west edge and M2, M4 and M6 on the south edge. The notch's ports stay
free: those on its west edge are on M4 and those on its south edge on
M5. The global-route stage on route-9's ``7_cts.odb``, 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - Wirelength
     - Before repair: setup (TNS), hold at FF
     - After repair: setup (TNS)
   * - route-9
     - none
     - 554,881 um
     - -51.3 (-1,399.6), -13.7 ps
     - -44.5 (-686.4) ps
   * - dev17
     - 0.5 um
     - 560,333 um
     - -88.4 (-2,924.7), -32.9 ps
     - stopped
   * - dev18
     - 0.15 um
     - 556,074 um
     - -54.3 (-1,199.1), -13.1 ps
     - -51.2 (-2,522.4) ps

A strip of 0.5 um took most of the edge gcells' capacity along both
notch edges, which the routes around the inner corner use. At 0.15 um
the figures before the repair are route-9's within a few ps. After the
repair, 75 of dev18's 101 setup misses ran from ``wb_ready`` through a
BUFx2_ASAP7_75t_R hold cell of 60.9 ps (``hold19063``) after
``place15216``, as in dev15.

Scratch runs dev19 to dev21: input paths out of the global-route hold repair
----------------------------------------------------------------------------

Inputs' hold is set at their ports by the tree stage
(``flow/port_hold.tcl``: hold cells right after the port buffer, each
kept only while the input's own setup slack stays over the margin). On
route-9's ``7_cts.odb`` (placement estimates) every path from
``wb_ready`` had 29 ps of hold or more at FF, and its worst setup was
-19.1 ps. The global-route stage's general hold repair
(``repair_timing -hold`` with a 30 ps setup margin) then repairs every
endpoint on the global route's estimates, input paths included, and puts
its cell where one cell serves the most endpoints: on wb_ready's shared
path after its port buffer (route-9: a BUFx12f of 24.3 ps; dev15 and
dev18: a BUFx2 of about 60 ps). The same happened in route-8's first try
(two BUFx2 after port buffers, ``route-8.rst``).

Changes tried in ``flow/route_global.tcl``, each on a 7_cts database by
hand, 8 threads, with the notch strips of 0.15 um:

- dev19: the general hold repair with a false hold path from every data
  input (``set_false_path -hold -from [all_inputs -no_clocks]``), taken
  off again after it.
- dev21: as dev19, then ``repair_port_hold`` (the tree stage's port
  procedure, 25 ps hold margin, 30 ps setup margin) inside the
  incremental global route, ahead of legalization.
- dev20 and dev22: dev19 and dev21 on dev15's tree (gates delayed).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Global route after its repair: setup (TNS)
     - Hold at SS, FF
     - Hold cells
     - Design area
   * - route-9
     - route-9
     - -44.5 (-686.4) ps
     - +30.0, +9.9 ps
     - 1,035 + 111
     - 15,591 um2
   * - dev18
     - route-9
     - -51.2 (-2,522.4) ps
     - +30.0, +10.0 ps
     - 1,065 + 100
     - 15,594 um2
   * - dev19
     - route-9
     - -39.8 (-733.5) ps
     - -15.7, -29.7 ps
     - 1,011 + 100
     - 15,589 um2
   * - dev21
     - route-9
     - -39.9 (-729.0) ps
     - +30.0, +10.0 ps
     - 1,011 + 100, and 53 at 50 ports
     - 15,592 um2
   * - dev20
     - dev15
     - -29.3 (-441.0) ps
     - -16.2, -29.9 ps
     - 839 + 117
     - 15,591 um2
   * - dev22
     - dev15
     - -29.3 (-441.0) ps
     - +30.0, +6.6 ps
     - 839 + 117, and 54 at 51 ports
     - 15,595 um2

In dev19 the misses left were input paths whose capture clock the global
route had made later: ``req_addr[42]`` to ``u_ingress/s1_region[30]`` at
-29.7 ps at FF, its register clocked at 263.4 ps against the input's
reference at 202.7 ps. In dev21 the port procedure mended them at the
ports (53 cells on 50 inputs); two inputs stayed under the 25 ps margin,
where a further cell would have cost setup beyond the margin:
``req_valid`` at 18.5 ps and ``wb_ready`` at 12.8 ps.

Scratch run dev23: a fourth ECO pass on route-9's third-pass database
---------------------------------------------------------------------

Both clock-slew items of route-9 came from the third pass's own changes
(a twin on an already judged net, and a route that no pass judged). The
stage commands of one more pass (``flow/eco_extract.tcl``,
``scripts/clock_slew_drivers.tcl``, ``flow/eco.tcl``,
``flow/eco_route.tcl``, the scripts of 6968eaa) were run by hand in
route-9's build folder on ``10_eco_pass3.odb``, then ``flow/finish.tcl``,
the GDS and ``signoff run --only clocks,electrical,slack,routing`` (22:00
to 22:52; route-9's own final files were kept aside).

- The pass found 15 clock pins over 55 ps at TT behind 2 drivers and gave
  both a twin (among them ``clkbuf_3_5_0_u_way_3/rank_one_clk``, 71.6
  ps), and put repeaters on ``clknet_0_u_way_2/rank_one_clk`` (7 of 11
  loads, worst 113.3 ps) and ``clknet_3_5_0_clk`` (worst 101.0 ps).
- Sign-off on the result: setup +6.3 ps at SS, +155.4 ps at TT; hold +4.6
  ps at FF; port register skew 34.1 ps, 0 of 481 over; register clock
  pins at TT worst 45.5 ps, 0 over; data slew 0 pins over at every corner
  (worst 94.5 ps at SS). Only routing failed: one M4 spacing marker
  against the notch's west edge at (87.251, 92.640) um, on
  ``clknet_0_u_way_1/rank_one_clk``, the same mechanism a third time.
- The pending slew and port-skew rows of 6968eaa were flagged as having
  nothing under them.

So four passes (below) would have left only the marker, which
7290e37 addresses. Not a sign-off of the flow: the pass was run by hand,
and the strips, the input hold change and the gate delays were not in it.

Flow for the next run
---------------------

Committed after route-9, each judged at global route only; none has been
detailed-routed or signed off:

- 68e176f: scan enable nets named apart from their buffers at the source
  (dev16: the same repair-stage database but for the names).
- 7290e37: obstruction strips of 0.15 um along the notch's edges
  (dev18).
- ccf3089: input paths held out of the global-route stage's general hold
  repair and repaired at their ports (dev21).
- fa81ae2: early clock gates delayed onto the mean register arrival
  (dev15's tree; dev22 with 7290e37 and ccf3089: setup -29.3 ps, TNS
  -441.0 ps at global route, against route-9's -44.5 and -686.4 ps).
- 389f8f7: the synthesis stamp no longer names the checkout's folder, so
  that a build folder copied into another clone keeps its stages (dev15
  ran every stage again for that reason).
- ECO_PASSES = 4 (mk/route.mk; dev23 above).

Not known before a routed run: whether the strips leave the ECO passes'
detailed routes without a marker at the notch, and whether the narrower
arrival spread holds through the ECO's clock repairs to sign-off's skew
and port-skew figures.
