route-11: the flow of c6527f0 through sign-off (a last ECO pass of hold cells, routed incrementally)
====================================================================================================

Route-10 (5f2a1c9) ended at SIGNOFF FAIL on one hold endpoint at FF (-3.8
ps), a shift path whose capture clock ran behind the fourth ECO pass's
clock repeater; the fourth pass's full re-route had moved it, and a fifth
full pass (dev24) moved 3 register clock pins over 60 ps instead
(``route-10.rst``). This record gives the scratch run that tried the
change on route-10's databases (dev25), the clean-checkout run of the flow
with it (route-11), nine more drc draws, and a trace of the clk skew. All
times are UTC on 2026-12-22.

The change: a last pass that keeps every untouched wire
-------------------------------------------------------

``flow/eco_touch.tcl`` (make stage ``10_eco_touch``, after the four full
passes, commit c6527f0), one session on the fourth pass's routed database
and its extraction (``flow/eco_extract.tcl``):

- the extracted wires are read for both corners, then the SDC (as in
  ``flow/eco.tcl``);
- the incremental global router is started, and ``repair_timing -hold``
  runs alone, hold margin 5 ps, setup margin 20 ps, the HB hold cells
  freed, ``scan_en`` free (both modes); no slew, setup or clock repair;
- the new cells are legalized with every other cell locked, and the
  incremental global route gives the new nets guides;
- the stage stops if any clock net's pins changed; the nets whose pins
  changed and the new nets lose their wires, every other net keeps its
  wires, and the detailed router routes the nets without wires;
- a stop on a pin with no access point (DRT-1231, as in route-5) ends
  the session with exit code 3 and the pin in
  ``10_eco_touch_release.txt``; ``mk/route.mk`` starts the stage again,
  at most three times, with that pin's net unwired as well.

The hold margin is 5 ps where the full passes use 10: on route-10's
fourth-pass wires the flow's extraction read hold at FF 7.6 ps more
pessimistic than sign-off (-11.4 against -3.8 ps), and here only the
touched nets are estimated.

Scratch run dev25: the last pass on route-10's fourth-pass database
-------------------------------------------------------------------

Route-10's build folder copied into a clone of cec3a6a with the new stage
(the stamps of the four passes held, so only the new stage ran), then
``make eco``, ``make build/gauge_drt/final.gds``, ``signoff run
signoff/gauge_drt.toml --only clocks,electrical,slack,routing`` and
``make measure-clock-skew-slow``, from 04:53 to 05:16.

- Before the repair, on the extracted wires: setup +12.4 ps at SS, hold
  +25.2 ps at SS and -11.4 ps at FF, 4 endpoints below 0, all scan inputs
  of ``u_regs`` counter banks (route-10's miss the worst).
- The repair: 5 hold cells, 0 resized; 10 nets touched (5 new, 5 whose
  pins changed), no clock net among them. On placement estimates for the
  touched nets: hold +6.8 ps at FF, setup +12.4 ps.
- The incremental global route: "rerouting 3 nets", no overflow, every
  touched net with guides. The detailed route: 8 markers after its first
  pass over the die, 0 after the second, peak 22.1 GB; the stage,
  extraction included, took 6 minutes (04:53 to 04:59).
- Sign-off's four checks on it: **all pass**. Setup +12.4 / +165.1 /
  +221.2 ps at SS / TT / FF (as route-10); hold +25.2 / +18.3 / **+10.2
  ps** (route-10: +25.2 / +16.4 / -3.8 ps); register clock pins at TT
  worst 45.1 ps, 0 over 60 ps; port skew 46.3 ps; 0 data pins over
  100 ps; routing clean. Own clk skew at SS: 104.5 ps, exactly route-10's.
- The routed DEF of the fourth pass and of the last pass, compared net by
  net (the ``NETS`` section, text of each net's connections and wiring):
  46,472 nets before, 46,477 after; the 5 new nets and the 5 nets whose
  pins changed differ; **every other net's wiring is the same, clock nets
  included**. So the last pass leaves the clock slews, the clock
  arrivals and the skew that the fourth pass's route gave, and that
  sign-off judged in route-10.

What it leaves: the clk skew (104.5 ps, below) and the clock trunk wire
below M6 are the fourth pass's, untouched by this pass.

The run: make signoff from a clean clone of c6527f0
---------------------------------------------------

``make signoff`` in a fresh clone of commit c6527f0 with no build folder,
in CI's emptied environment (``env -i``, an empty HOME, the plain system
PATH), threads pinned at 8 (detailed route 12), from 05:03: synthesis to
``9_drt.odb`` in 50 minutes (global route ended 05:31), the four full ECO
passes to 06:25, 06:48, 07:07 and 07:25, the last pass to 07:34, fill and
GDS in under one minute, the sign-off run to 07:40 and the own checks to
07:55. The draws of drc beside it (below) shared the cores.

Every stage up to the fourth pass gave route-10's figures: global route
-29.3 ps (TNS -441.0 ps), hold +30.0 / +6.6 ps after its repair; the
passes touched 2,142, 435, 292 and 155 nets, and each detailed route
ended with 0 markers. The last pass read the fourth pass's wires at hold
-11.4 ps at FF (4 endpoints below 0), put in 5 hold cells on 10 nets, read
+6.8 ps after, and its detailed route ended with 0 markers; it was not
started again. Its final DEF is the same as dev25's, header comments
aside, and its GDS holds the same layout as dev25's (klayout's
``LayoutDiff``; the files differ only in the stream's dates), so dev25's
net-by-net compare above holds for route-11.

Sign-off (``signoff_route-11.txt``, figures in ``signoff.csv``):
**SIGNOFF PASS**, 27 checks pass; lock, frozen, antenna, rebuilt, levels,
faults and record are not applicable (lock: the clone has no locked limits
beside it to compare; ``signoff run --only lock`` on the final commit is
in the README).

- Setup met at every corner: +12.4 ps at SS
  (``u_ingress/s4_socket[3]`` to ``u_ctrl/vec_ce[2]``), +165.1 ps at TT
  and +221.2 ps at FF (route-10: the same).
- Hold met at every corner in both modes: +25.2 ps at SS, +18.3 ps at TT
  and **+10.2 ps at FF** (``u_way_3/rank_one_tag[24]`` to
  ``u_way_3/rank_one_tag[10]``) (route-10: -3.8 ps at FF on one endpoint).
- Transition: 0 data pins over 100 ps, 0 register clock pins over 60 ps
  at TT (worst 45.1 ps).
- Port register skew: 46.3 ps at SS against 55.6 ps.
- Routing: 0 violations, shorts and opens.
- IR drop, power (107.6 mW), cell area (7,107.0 um2), drc (one draw of 92
  windows), lvs, equivalence, gate-level simulation, bench, coverage and
  mutants (the same four survivors) pass.

Own checks (``make signoff`` ends with an error on the two that fail):

- clk skew among the 7,572 registers: **104.5 ps at SS** against the
  project's 100 ps, 82.7 ps at TT, 71.2 ps at FF (route-10: the same;
  pending row, cause below).
- Clock trunk wire below M6: 67 of 838 trunk nets fail (route-10: the
  same; pending row).
- Utilization over the L 54.7%, the router marker check (0 markers), the
  SS setup report (+12.4 ps, ``setup_ss_route-11.txt``), scan shift
  through every chain, the views and their read-backs, the integration
  figures, SLVT (19.6%) and the layout picture: pass.

Further drc draws on route-11's layout
--------------------------------------

Nine draws beside the default one, ``signoff run signoff/gauge_drt.toml
--only drc -j 2 --seed N`` for N = 9 to 17, on dev25's GDS (the same
layout as route-11's, above), two or three side by side from 05:22 to
07:20: each passes drc with 0 markers of the judged rules, in 18 to 27
minutes. ``scripts/drc_windows.py`` placed the clips of the default draw
and seeds 9, 10, 12, 13, 15 and 17 (``drc_windows_route-11.txt``): 188 of
the 320 windows that meet the L were drawn (80 of 90 in the corner
square, 38 of 90 in the west arm, 70 of 140 in the south arm), and one
window in the notch, (9, 18), where seed 9's clip was moved off a shared
window as in route-6. For seeds 11, 14 and 16 the script stopped, as it
must when it cannot decide: the draw's last clip, ``window91.gds``, of 32
points on row 9 (the L's edge under the notch), fell in a window already
held by another clip of the same draw. Their windows are not counted.

Where the clk skew comes from (dev25's final database, route-11's layout)
-------------------------------------------------------------------------

Traced at SS in a session of ``scripts/corner_session.tcl`` (extracted
wires), arrivals midway between early and late as the skew measure takes
them. The 7,572 register arrivals spread from 288.8 to 393.3 ps; 67 lie
within 5 ps of the earliest and 55 within 5 ps of the latest, so no
single branch makes the figure: without the 50 earliest registers the
spread is 100.3 ps, without the 50 latest 99.7 ps.

- Earliest: way 0's rank-one registers (``u_way_0/rank_one_vector``,
  ``rank_one_tag``), behind ``clk_port_buffer`` (29.5 ps),
  ``clkbuf_0_clk`` (79.2), ``clkbuf_1_1_0_clk`` (106.3),
  ``clkbuf_3_5_0_clk`` (143.3), ``clkbuf_leaf_48_clk`` (196.5), the
  rank-one clock gate (225.9), ``clkbuf_0_u_way_0/rank_one_clk`` (258.5)
  and ``clkbuf_3_6_0_u_way_0/rank_one_clk`` (287.9), output arrivals.
- Latest: PLRU state registers of sets 180 and 184
  (``u_plru/g_set[184].state``), behind the same trunk to
  ``clkbuf_3_5_0_clk`` (143.3), then the tree builder's delay buffers
  ``delaybuf_4_clk`` (203.7), **``delaybuf_4_clk_repeater`` (256.4)**,
  ``delaybuf_3_clk`` (285.5), ``clkbuf_leaf_43_clk`` (316.2), the set's
  clock gate (345.2) and two buffers behind it (372.7, 392.9).

The repeater that route-10's fourth pass put on ``delaynet_4_clk`` (for
two clock buffer inputs at 100.7 ps) stands 52.7 ps after
``delaybuf_4_clk``'s output at SS, on the branch that makes the late end;
route-9, without it, had 93.4 ps. How much of the 52.7 ps the repeater
adds over the wire it split was not measured. A fix would change the
clock tree, so it needs a full pass with its route; it was not tried
here (the pending row stays, with this cause).
