Route-14: the flow of 4f89b3b through sign-off, and the trunk guides beside the supply straps (dev32 to dev36)
===============================================================================================================

Route-13 (9ae9df3) failed sign-off on three data pins of one net at SS,
and commit c908d93 made the last ECO pass repair data slew on the fourth
pass's extracted wires; scratch run dev31 had shown that pass on route-13's
build folder only. This record gives the clean-checkout run of that flow
(route-14), a study of where the clock trunk wire below M6 lies with
probes of a guide change (dev33 to dev36), and that change in the flow
(scratch run dev32). All times are UTC, 2026-12-23.

Route-14: make signoff from a clean clone of 4f89b3b
----------------------------------------------------

``make signoff`` in a fresh clone of 4f89b3b with no build folder, in CI's
emptied environment (``env -i``, an empty HOME, the plain system PATH and
the tool locations that ``.ci/run`` sets), threads pinned as before (8,
detailed route 12), from 01:37: synthesis to ``9_drt.odb`` in 50 minutes,
the four full ECO passes in 30, 27, 36 and 29 minutes (the third beside a
scratch detailed route), the last pass, fill and GDS in 12 minutes, the
sign-off run 04:41 to 04:50 and the own checks to 05:12.

The four full passes repeated route-13's: their logs give the same
repairs, clock twins, trunk counts (67, 73, 73 and 71 nets with wire below
M6) and 0 router violations, line for line apart from run times. The last
pass did what it did in dev31: ``u_merge/wire20217`` from BUFx6f to BUFx10
(``u_merge/_5532_/A2`` 100.0 ps in the session, 93.8 ps after) and
``u_way_2/_0844_`` from AND2x4 to AND2x6 (95.8 to 79.3 ps), no hold
repair needed, 5 nets routed again, 0 router violations. It ran once: the
fault of route-13 (the stage run again at each later call) is gone.

Sign-off: **SIGNOFF PASS**, 27 checks passing (``signoff_route-14.txt``;
not applicable: lock, frozen, antenna, rebuilt, levels, faults, and
record, since ``--record`` writes ``runs/signoff.csv``, which is now
route-14's). Its ``report.json`` is dev31's, check for check and figure
for figure, apart from the simulator's run time.

- setup +7.4 / +166.3 / +221.8 ps at SS / TT / FF (route-13: +7.4 /
  +165.9 / +221.6); hold +22.1 / +15.8 / +6.8 ps;
- worst data slew 92.4 ps at SS (``u_ctrl/wire15390/A``), 86.0 ps at TT
  and 84.1 ps at FF (``u_merge/_5532_/A2``); 0 pins over 100 ps;
- register clock pins 50.2 ps at TT; port register skew 28.1 ps at SS;
- 0 routing violations, 0 opens, 0 shorts; IR drop 1.85% on VDD and
  1.29% on VSS; power 107.6 mW; cell area 7,109.75 um2;
- drc on its default draw of 92 windows passes.

Own checks: every one passes but the clock trunk wire below M6, which
fails on **71 trunk nets** (226.6 um, ``clock_layers.txt``, as route-13).
clk skew 66.5 / 52.1 / 45.7 ps at SS / TT / FF, utilization 54.7%, SLVT
19.7%, the router marker check, the scan shift through every chain, the
derated SS setup report (+7.4 ps), the views and their read-backs, the
integration figures and the layout picture pass, each seen failing on its
bad inputs in the same run.

Where the trunk wire below M6 lies
----------------------------------

Route-13's probes (dev27 to dev30) had placed the cause at the stops of
the short runs. A listing of every segment that the check counts on
route-13's ``final.odb`` (123 segments, 226.7 um), each set against the
supply straps of the trunk layer of its own direction, places most of it
elsewhere (a segment counts as under a strap when its centre line lies
within 0.3 um of one):

.. list-table::
   :header-rows: 1

   * - Segments
     - Count
     - Length (um)
   * - M5 (vertical) under an M7 supply strap
     - 41
     - 103.7
   * - M4 (horizontal) under an M6 supply strap
     - 20
     - 69.9
   * - M2 under an M6 supply strap
     - 1
     - 3.2
   * - M5 elsewhere
     - 48
     - 20.8
   * - M3 elsewhere
     - 10
     - 24.7
   * - M2 and M4 elsewhere
     - 3
     - 4.4

The M7 straps are 0.544 um wide at a 5.4 um pitch, the M6 straps come in
VDD and VSS pairs 0.67 um across, and a gcell is 0.57 um. Where a strap
fills a gcell column (or row), a trunk guide in it has no free track on
its layer. The guide move of ``flow/trunk_guides.tcl`` lifts an M5 guide
to M7 in the same column, and the detailed router then drew the run on M5,
directly under the strap. Example: ``delaynet_20_clk``'s M7 guide column,
x = 83.79 to 84.36 um, lies under the VDD strap at 83.808 to 84.352 um; in
probe dev33 below the router drew 21.6 um of it on M5 at x = 84.06 um.

Probes dev33 to dev36
~~~~~~~~~~~~~~~~~~~~~

On route-13's fourth-pass database (``10_eco_pass4.odb`` of its build
folder, with the pass's guides after the move; its route had 71 failing
trunk nets), in scratch sessions at 4 threads beside route-14, 01:39 to
03:20; their scripts are not committed. Each counts the failing nets with
the check's own procedure (``net_wire`` of ``flow/clock_nets.tcl``).

.. list-table::
   :header-rows: 1

   * - Probe
     - What ran
     - Trunk nets failing, wire below M6
   * - dev33
     - every signal wire off, the guides of all but the 836 trunk nets set
       aside, each trunk guide below M6 in a gcell that holds none of the
       net's pins (812) replaced by the same gcell on M6 and M7, the trunk
       nets routed alone (761 s, 0 violations)
     - 63, 235.6 um
   * - dev34
     - dev33, with every trunk guide on M6 and M7 grown by one gcell on
       each side (738 s, 0 violations)
     - 36, 108.9 um
   * - dev35
     - dev34, with M4 and M5 closed by obstructions except within 2 um of a
       trunk pin (22,280 rectangles around 2,782 pin boxes; 822 s, 0
       violations)
     - 30, 49.3 um
   * - dev36
     - the guide changes of dev34, with every net routed again on its
       fourth-pass guides, as a full ECO pass routes (2,988 s, beside
       route-14's ``9_drt`` and first pass; 0 violations)
     - **33, 36.8 um**

dev33 shows that the data wires are not what keeps the trunks off M6:
with no other signal net routed, 63 nets still failed. dev35 adds little
to dev34: the clock buffers stand in clusters, so the open boxes around
one net's pins leave M4 and M5 open to its neighbours, and obstructions
cannot be set per net; it was not carried further. dev36 is the flow's own
situation: of its 49 remaining segments, 35 are 0.5 um or shorter, mostly
0.13 um steps on M5 between two M6 tracks of the same net (the router
takes M5 rather than M7 for the step), and the longer ones are 2.0 to 2.7
um runs on M2 and M3 between the pins of two neighbouring buffers, each
end within 2 um of a different pin (the check asks for both ends within
2 um of one pin).

The change and dev32
~~~~~~~~~~~~~~~~~~~~

The change, on main from 1b9369b to 6168a09 and then taken off again
(below): ``flow/trunk_guides.tcl`` gained ``confine_trunk_guides`` (dev33's
replacement of the low guides away from the pins) and
``widen_trunk_guides`` (dev34's growth by one gcell, the gcell size read
from the block's gcell grid, within the die area), and
``flow/eco_route.tcl`` called both after the guide move in every full ECO
pass. The global router's usage figures were not updated for the grown
guides, as for the moved ones.

dev32: route-13's build folder copied into a clone of 4f89b3b with the
change committed there, ``make signoff`` without ``--record``; make, which
redoes a stage when the content of its inputs changes, redid the four full
ECO passes and everything after them. A first start at 03:22 was stopped
by its memory watch at 03:51 (2.8 GB free), with two detailed routes on
the machine (its own and route-14's third pass); it started again from a
fresh copy at 04:41, after route-14's passes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Trunk nets failing after the pass's route (route-14)
     - Router violations
     - Setup at SS on that route's extracted wires, read at the start of
       the next pass (route-14)
   * - 1
     - 38 (67)
     - 0
     - +2.4 ps (-5.1 ps); hold at FF -7.9 ps (-8.9 ps), before that pass's
       repair
   * - 2
     - 30 (73)
     - 0
     - +5.9 ps (+3.6 ps); hold at FF +7.7 ps (-0.8 ps), before that pass's
       repair
   * - 3
     - 42 (73)
     - 0
     - +10.4 ps (+2.0 ps); hold at FF +7.8 ps (+5.8 ps)
   * - 4
     - **39** (71)
     - 0
     - +15.3 ps (+7.4 ps); hold at FF +8.8 ps (+5.4 ps), read by the last
       pass, which found no data net over 95 ps and touched 4 nets
       (route-14: 2 drivers sized, 5 nets)

Pass 1's log is route-14's line for line up to its detailed route, since
the guide steps come after the global route's repair; from pass 2 on, each
pass repairs the wires that the changed route made. The figures above are
those of the pass logs (``10_eco_pass*.log`` and ``10_eco_touch.log``).
The figures of the last row are read by the flow on the fourth pass's
extracted wires. The last pass routed its 4 nets again with 0 router
violations and left 39 failing trunk nets.

dev32's sign-off run (07:06 to 07:15, without ``--record``): **SIGNOFF
FAIL** on clocks, 27 checks passing: 9 of 7,658 register clock pins over
60 ps at TT, the worst ``u_way_2/rank_one_tag[23]`` at 65.8 ps (route-14:
0 over, worst 50.2 ps at the same pin). Setup +15.3 ps at SS (route-14:
+7.4), hold +9.8 ps at FF (+6.8), data slew 0 pins over (worst 94.4 ps at
SS). The over-limit pins were not traced to their nets in this session;
the fourth pass's route is the last to change clock wires, and no pass
after it repairs them, the same kind of miss as route-9's. dev32's own checks were not run to their
end before this record. Since the change trades a sign-off pass for a
smaller count of the own trunk layer check, it was taken off main again
(the commit after 6168a09), and the flow is route-14's; a clock pin slew
repair after the fourth pass's route has to come with it.
