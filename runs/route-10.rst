route-10: the flow of 5f2a1c9 through sign-off (notch strips, input hold at the ports, early gates delayed, four ECO passes)
============================================================================================================================

Route-9 (6968eaa) ended at SIGNOFF FAIL on one router marker at the
notch's west edge and on 10 register clock pins over 60 ps at TT. The
changes made after it, each judged at global route only, are listed in
``route-9.rst`` ("Flow for the next run"). This record gives the
clean-checkout run of that flow (route-10) and the scratch run made on its
databases. All times are UTC, from 23:25 on 2026-12-21 to 04:11 on
2026-12-22.

The run: make signoff from a clean clone of 5f2a1c9
---------------------------------------------------

``make signoff`` in a fresh clone of commit 5f2a1c9 with no build folder,
in CI's emptied environment (``env -i``, an empty HOME, the plain system
PATH), threads pinned at 8 (detailed route 12), from 23:25: synthesis to
``9_drt.odb`` in 86 minutes (global route 38 of them), the four ECO
passes in 42, 41, 33 and 29 minutes, fill and GDS in under one, the
sign-off run in 9 and the own checks in 26, to 03:51.

Up to global route it gave the scratch run dev22's figures exactly: 7 of
303 clock gates led the mean register arrival (343.7 ps) by more than 20
ps and got one delay buffer each; the notch strips (6 of 0.15 um) went in
before global route; global route ended at setup -29.3 ps (TNS -441.0 ps)
and hold +30.0 / +6.6 ps at SS / FF after its repair. Detailed route ended
with 0 markers; on its extracted wires setup read -27.5 ps (TNS
-470.7 ps) and hold -7.3 ps.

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
     - -44.5 (-1,108.3), +22.7 / +4.5 ps
     - pins: 22 pins behind 2 drivers, both a size up; wires: 1 driver a size up, 2 repeaters; 35 buffers beside outputs
     - 2,142
     - +3.3, -29.1 ps
     - 0
   * - 2
     - -2.6 (-3.5), -20.2 / -29.3 ps
     - pins: 30 pins behind 3 drivers, 1 a size up and 2 split with a twin; wires: 2 drivers a size up
     - 435
     - +17.0, +1.3 ps
     - 0
   * - 3
     - +3.0 (0), +27.3 / +4.6 ps
     - pins: none over; wires: 1 driver a size up
     - 292
     - +18.2, -2.9 ps
     - 0
   * - 4
     - +11.1 (0), +26.1 / +2.0 ps
     - pins: 14 pins behind 2 drivers (way 2's rank-one branch), both split with a twin; wires: 1 driver a size up, 1 repeater (``delaybuf_4_clk_repeater``)
     - 155
     - +15.4, -16.9 ps
     - 0

The global route's hold figure is not repaired inside a pass (its
estimate reads pessimistic for hold; ``flow/eco_route.tcl``); each pass
repairs hold on the extracted wires of the pass before.

Sign-off (``signoff_route-10.txt``, figures in ``signoff.csv``):
**SIGNOFF FAIL**, 25 checks pass; slack fails on one hold endpoint, and
electrical fails only because nothing fails under its pending rows.

- Setup met at every corner: +12.4 ps at SS
  (``u_ingress/s4_socket[3]`` to ``u_ctrl/vec_ce[2]``), +165.1 ps at TT
  and +221.2 ps at FF, both from ``wb_ready`` (P-5) (route-9: +4.1,
  +155.2, +209.9 ps).
- Hold: met at SS (+25.2 ps) and TT (+16.4 ps); at FF one of 16,558
  endpoints misses by 3.8 ps, in both modes:
  ``u_regs/counter_bank[1].u_counter/count[2]`` (QN) to the scan input
  of ``u_regs/counter_bank[0].u_counter/count[11]``, a shift path between
  two counter banks (route-9: +9.0 ps at FF). The data path already
  carries three HB1xp67 hold cells (82 ps from the clock pin to SI). The
  capture clock runs 80.5 ps after the launch clock at FF: its branch
  passes ``clkbuf_3_5_0_clk``, ``delaybuf_4_clk`` and
  ``delaybuf_4_clk_repeater``, the repeater that the fourth pass put on
  ``delaynet_4_clk`` for 2 clock buffer inputs at 100.7 ps. The fourth
  pass repaired hold on placement estimates of the repeater's new wires
  (+10.1 ps at FF on the touched nets) and its route then made the
  capture later; no pass after it judges that route.
- Transition: 0 data pins over 100 ps at every corner in both modes
  (worst 91.6 ps at SS, ``u_way_3/rank_one_vector[41]/D``; route-9: 5 /
  4 / 4 pins); sign-off asks for the two pending rows to go.
- Register clock pins at TT: 0 of 7,658 over 60 ps, worst 45.1 ps
  (route-9: 10 over, worst 71.6 ps).
- Port register skew: 46.3 ps at SS against 55.6 ps, 0 of 481 over
  (route-9: 30.5 ps).
- Routing: 0 violations, 0 shorts, 0 opens (route-9: 1 marker at the
  notch). Each of the four passes' detailed routes ended with 0 markers.
- IR drop 1.85% (VDD) and 1.29% (VSS), power 107.6 mW, cell area
  7,106.5 um2, drc (one draw of 92 windows), lvs, equivalence, gate-level
  simulation, bench, coverage and mutants (27 of 30, 19 of 20) pass.

Own checks:

- Utilization over the L: 54.7%, within 53% +/- 3 (route-9: 54.7%);
  standard cells 7,106 um2.
- clk skew among the 7,572 registers: **104.5 ps at SS** against the
  project's 100 ps (route-9: 93.4 ps), 82.7 ps at TT, 71.2 ps at FF;
  arrivals 288.8 to 393.3 ps at SS, mean 340.5 ps. Fails; its pending
  row is back. Which registers make the late end was not traced; the
  hold miss above shows one branch behind the fourth pass's repeater
  49.6 ps after the mean at FF.
- Clock trunk wire below M6: 67 of 838 trunk nets, 247.0 um, 64 of them
  under 10 um (route-9: 70 nets, 228.2 um): fails (pending row).
- Router marker check: passes (0 markers; route-9 failed on its one).
- SS setup report +12.4 ps (``setup_ss_route-10.txt``), scan shift
  through every chain, views and their read-backs, integration figures,
  SLVT (19.6%), layout picture: pass.

What made the difference against route-9: the notch strips (7290e37) kept
every pass's detailed route free of markers; the fourth pass (5f2a1c9)
repaired the 14 register clock pins that the third pass's route had left
over the flow's 55 ps mark at TT and the clock buffer inputs at 100.7 ps
behind ``delaybuf_4_clk``, as dev23 had on route-9; setup gained 8.3 ps at
SS. What it left: its own clock repeater and full route, which no pass
judges, gave the one hold miss; the clk skew rose to 104.5 ps, not traced
to a branch.

Scratch run dev24: a fifth pass
-------------------------------

Cause looked for: whether one more pass, which finds only the hold miss
and makes no clock change, ends clean. Route-10's build folder copied into
a clone of 5f2a1c9 (the stamps held, so only the new pass ran), then
``make ECO_PASSES=5 build/gauge_drt/final.gds``, ``signoff run
signoff/gauge_drt.toml --only clocks,electrical,slack,routing`` and
``make measure-clock-skew-slow``, from 03:31 to 04:11.

The pass read route-10's routed wires at +12.4 ps setup (sign-off's
figure) and -11.4 ps hold at FF (sign-off -3.8 ps), made no clock repair,
touched 120 nets (hold cells), and its global route read +15.7 ps and
+0.6 ps at FF after its repair; its detailed route ended with 0 markers.
Sign-off's four checks on it: setup +14.7 ps at SS, hold met at every
corner (+3.7 ps at FF), port skew 46.9 ps, routing clean, and own clk skew
88.8 ps at SS; but **clocks fails** on 3 register clock pins at 60.9 ps
at TT (``u_way_2/rank_one_tag[21]``) and electrical on 3 clock buffer
inputs over 100 ps at SS (worst ``clkbuf_3_5_0_u_way_3/rank_one_clk_twin/A``
103.3 ps), none of which the pass's input had (route-10: 0 and 0).

Finding: the pass changed no clock net, yet its route moved clock slews by
up to 20 ps, since each pass takes every wire off, clock nets too, and
routes the whole design again (``flow/eco_route.tcl``, for the reasons
given there). Whatever pass is last, its route is judged by nobody, and
each of route-8, route-9, route-10 and dev24 ended with a different
few-picosecond miss made by that route. A fifth full pass does not end
it.

Next for the flow (not yet written): the last pass keeps the wires of
every net it does not touch, clock nets above all, and routes only its
own few nets (hold cells and sizes, no clock twins or repeaters), so that
its input, which the pass before judged, stands. Route-5's incremental
route failed with 1,853 touched nets at the notch's inner corner; the
last passes here touch 120 to 155.
