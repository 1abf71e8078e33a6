route-13: the flow of 9ae9df3 through sign-off (clock twins), and the last pass with data slew repair (dev31)
============================================================================================================

Route-12 (7b65ca6) gave SIGNOFF PASS with two of the project's own checks
failing: the clk skew (104.5 ps at SS against 100 ps) and the clock trunk
wire below M6 (67 nets). Commit 08cc7df, on main since the last session,
gives a clock trunk net that no driver size can repair a twin of its
driver, fed from the driver's own input net, instead of a repeater that
adds a buffer stage to the branch; scratch run dev26 had tried it on the
fourth pass alone. This record gives the clean-checkout run of that flow
(route-13), the sign-off miss it showed and its repair in the last ECO
pass (scratch run dev31, on route-13's fourth-pass database), and probes
of the clock trunk wire check on route-12's layout. All times are UTC,
2026-12-22 and 2026-12-23.

Route-13: make signoff from a clean clone of 9ae9df3
----------------------------------------------------

``make signoff`` in a fresh clone of 9ae9df3 with no build folder, in CI's
emptied environment (``env -i``, an empty HOME, the plain system PATH and
the tool locations that ``.ci/run`` sets), threads pinned as before (8,
detailed route 12), from 20:04: synthesis to ``9_drt.odb`` in 53 minutes,
the four full ECO passes in 30, 27, 27 and 27 minutes, the last pass, fill
and GDS in 2 minutes (it touched no net), the sign-off run 22:50 to 22:59,
and the own checks to 23:36.

What the passes did to the clock (``10_eco_pass*.log``):

- Pass 1: ``delaynet_10_clk`` (109.7 ps) and ``delaynet_25_clk`` (123.1
  ps), where route-12 made repeaters, got twins of their BUFx16f drivers,
  ``delaybuf_10_clk_twin`` at (131.9, 57.1) um for 1 of 3 loads and
  ``delaybuf_25_clk_twin`` at (96.8, 71.0) um for all 3, so that
  ``delaybuf_25_clk`` was left with no load and removed;
  ``delaynet_20_clk`` (85.9 ps) got a BUFx24 (83.1 ps).
- Passes 2 to 4: one driver a size up in each (``clknet_3_5_0_clk`` to
  BUFx16f and then BUFx24, ``clknet_0_u_way_2/rank_one_clk`` to BUFx24); no
  twin and no repeater.
- Each pass's detailed route ended with 0 violations. The last pass found
  hold met on the fourth pass's extracted wires and touched no net.

Sign-off: **SIGNOFF FAIL** (``signoff_route-13.txt``), 26 checks passing
and one failing:

- electrical: 3 data pins over 100 ps at SS, in both modes:
  ``u_merge/_5532_/A2`` 104.2 ps, ``u_merge/_5531_/A2`` 104.1 ps and a
  third on the same net (``u_merge/_5443_/C``, 103.4 ps in the flow's
  reading); 94.4 ps at TT and 90.4 ps at FF.
- Every other check passes: setup +7.4 / +165.9 / +221.6 ps at SS / TT /
  FF (route-12: +12.4 / +165.1 / +221.2), hold +22.1 / +15.8 / +6.8 ps
  (route-12: +25.2 / +18.3 / +10.2), register clock pins 50.2 ps at TT
  (45.1), port register skew 28.1 ps at SS (46.3), sign-off's own clk
  skew figure 66.5 ps, 0 routing violations, IR drop 1.85% on VDD, power
  107.6 mW. ``runs/signoff.csv`` is now route-13's.

Own checks:

- **clk skew: 66.5 ps at SS** (arrivals 298.7 to 365.2 ps, mean 336.5),
  52.1 ps at TT and 45.7 ps at FF (route-12: 104.5 / 82.7 / 71.2; the
  last full run under 100 ps was route-9, 93.4 ps). Its pending row is
  removed.
- Clock trunk wire below M6: 71 trunk nets fail (route-12: 67).
- Utilization 54.7%, SLVT 19.7%, the router marker check, the scan shift
  through every chain, the derated SS setup report (+7.4 ps), the views
  and their read-backs, the integration figures and the layout picture
  pass.

The fourth pass's slew repair works on global-route estimates before its
detailed route, and that route took the net ``u_merge/net20198`` past the
limit. The last pass read the same pin on the extracted wires (104.22 ps
at SS, ``10_eco_touch.log``), but it repaired hold only. This is the same
kind of miss as route-9's and route-10's: a change made by the last full
pass's route that no pass judges.

A fault of the last pass found on the way: when it touches no net it
copies the fourth pass's database and marker report with Tcl's ``file
copy``, which keeps the source's date. That date is older than the stage's
stamp, so make took the stage for out of date at every later call: the
own checks ran it seven more times (each time with the same result, since
its inputs had not changed), which took the own checks from about 22 to
37 minutes. The stage now dates both copies to the time it writes them.

dev31: the last pass repairs data slew on the extracted wires
---------------------------------------------------------------

The change (``flow/eco_touch.tcl``, ``flow/data_slew.tcl``): before its
hold repair, the last pass repairs data slew on the fourth pass's
extracted wires, first with ``repair_design -slew_margin 5``, then by
sizing the driver of each data net that still has an input over 95 ps:
the driver's larger sizes of the same family and threshold flavour,
smallest first, each timed on the session's parasitics, the first that
brings every input on the net within 95 ps kept, provided the driver's
own inputs stay within 95 ps (or no worse) and the worst setup slack in
the functional mode stays at 20 ps or at its figure before, whichever is
lower. The resized cells are legalized, their nets routed again
incrementally, and every other wire stays.

A first try with ``repair_design`` alone (same scratch folder) found the
two nets over 95 ps and changed nothing: it estimates a net's wire from
placement while it repairs, and on that estimate the pins are within the
limit. Sign-off then failed as in route-13. A probe of the sizing on the
fourth-pass database (scratch session, not committed): 4 pins over 95 ps
on two nets; ``u_merge/wire20217`` from BUFx6f to BUFx10 (worst input
104.2 to 93.8 ps) and ``u_way_2/_0844_`` from AND2x4 to AND2x6 (95.8 to
79.3 ps); worst setup slack 7.4 ps before and after.

Route-13's build folder was copied into a clone of 9ae9df3 with the
change applied, so that make, which redoes a stage when the content of
its inputs changes, ran the last pass, fill, GDS, the whole sign-off run
(without ``--record``) and the own checks; every stage before the last
pass is route-13's.

- The last pass (``dev31b.log``, 23:45 to 23:59): ``repair_design`` again
  found the two nets, resized no cell and inserted no buffer, yet after it
  the session read ``u_merge/_5532_/A2`` at 100.0 ps (104.2 before), so
  it changed the parasitics of those nets in the session (not traced
  further; the sizing below is timed on whatever the session then holds,
  which sign-off confirmed here). The sizing took
  ``u_merge/wire20217`` from BUFx6f to BUFx10 (worst input on the net
  93.8 ps) and ``u_way_2/_0844_`` from AND2x4 to AND2x6 (95.8 to 79.3
  ps). No hold repair was needed. 5 nets touched, routed again with every
  other wire kept: 27 router markers after the first iteration, 0 after
  the second.
- Sign-off, the whole run: **SIGNOFF PASS**, 28 checks (``record``
  passes, since without ``--record`` nothing is written). Worst data slew
  92.4 ps at SS (``u_ctrl/wire15390/A``), 86.0 ps at TT and 84.1 ps at FF
  (``u_merge/_5532_/A2``); setup +7.4 / +166.3 / +221.8 ps at SS / TT /
  FF; hold +22.1 / +15.8 / +6.8 ps; register clock pins 50.2 ps at TT;
  port register skew 28.1 ps; sign-off's clk skew 66.5 ps; 0 routing
  violations; power 107.6 mW; cell area 7,109.7 um2.
- Own checks (``make own-checks`` after the sign-off run, 00:14 to
  00:53): clk skew 66.5 / 52.1 / 45.7 ps at SS / TT / FF, as route-13;
  71 trunk nets with wire below M6 (fails, as route-13); utilization
  54.7%, SLVT 19.7%, the scan shift, the derated SS setup report (+7.4
  ps), the views and read-backs, the integration figures, the layout
  picture and the router marker check pass, each with its bad inputs.
  The scratch folder's fault below took the last pass's database away,
  so the own checks ran the last pass once more: it touched the same 5
  nets, ended with 0 router violations, and wrote a ``10_eco.odb`` byte
  for byte the same as the first (same SHA-256), so the last pass repeats
  exactly at its pinned thread count.

A fault of the scratch folder, not of the flow: the first try's make was
stopped with its top process only, and its own checks, still running, took
the changed script as a changed input and started the last pass again in
the same folder at 23:52, beside the second try's. That leftover was
stopped at 00:10, before it wrote a database; it had removed and rewritten
``10_eco_touch.log`` and taken ``10_eco_touch.odb`` away when stopped, so
the second try's last pass is read from ``dev31b.log`` (make's output),
and its database from ``10_eco.odb``, written at 23:59 from the second
try's own output. The extraction that the leftover ran at 23:52 rewrote
``10_eco_in.spef`` from the same fourth-pass database after the second
try had read it.

Clock trunk wire below M6: probes on route-12's layout
------------------------------------------------------

The check (``scripts/clock_layers.tcl``) failed on 67 trunk nets in
route-12, with 247.0 um of wire below M6 beyond the 2 um pin access
allowance. The probes below ran on route-12's ``final.odb`` (its
build folder) in scratch sessions beside route-13, each at 4 threads; none
changed the flow, and their scripts are not committed.

Where the wire is. A listing of every segment that the check counts: 127
segments, 82 on M5, 25 on M4, 15 on M3 and 5 on M2; 42 of them start
within 0.5 um of a pin of the net and run on beyond the 2 um allowance.
On ``clknet_3_3_0_clk`` the fourth pass's guides (kept in
``10_eco_pass4.odb``) had the vertical run at x = 105.85 um on M7 only,
from y = 72.96 to 86.07 um, yet the router drew it on M5 from 73.23 to
83.28 um and used M7 only for its last 2.4 um: the detailed router leaves
the guides here.

Probe dev27: the 67 nets' wires taken off, their guides kept as the fourth
pass left them (M2 to M5 only at single gcells), every other wire kept, and
``detailed_route`` run again (27 minutes, 19.2 GB): 0 router violations,
**55 nets** still failing, 234.9 um.

Probe dev28: the same with ``set_routing_layers -signal M6-M7`` ahead of
the route: the router stopped finding paths at once (DRT-0255, "Maze Route
cannot find path"), since the nets' pins are on M1 and no layer below the
bottom routing layer gets planar moves; stopped after five minutes.

Probe dev29: as dev27, but every guide of the 67 nets on M2 to M5 that
holds none of the net's pins replaced by the same gcell on M6 and M7 (585
guides): 0 router violations, **54 nets**, 225.9 um. The guides do not
steer the router off M5 here.

Probe dev30: a scratch script that takes each vertical M5 run of the 67
nets (collinear wires joined end to end) off the routed database and draws
it on the nearest M7 track, with an M6 wire and VIA67 at each stop where a
via or another wire joins the run, VIA56 where the run's M5 stays, and
only where every new shape keeps the layer's spacing (33 nm beside, 50 nm
at line ends, 72 nm from wide shapes, 50 nm between cuts) from every shape
of other nets (signal and clock wires, supply straps and vias, macros).
Its wire codec was checked first: every trunk net's wire decoded and
written back gave the same raw wire data. Of the 83 runs, 2 could move;
the others were kept because:

- 29: a stop lies off the M6 tracks and away from the pins, so that it
  would need an M5 step outside pin access;
- 22: the M6 wire at a stop would come too near a data net's M6 wire;
- 16: too near another clock net's M6 wire;
- 11: too near a supply strap (7 on M7, 4 on M6);
- 2: the M5 step too near a data wire; 1 net has a point with an
  extension, which the script does not rewrite.

So the cause is around the stops, not along the runs: over most of the
short runs the M6 track that a via up would land on is taken by a data
wire, another clock net or a supply strap, and the router reaches a free
M6 spot along M5; guides, a second route of the trunk nets alone and a
rewrite of the finished wires do not free those tracks. A fix has to keep
M6 free over the trunk buffers' pins and the trunk's joints before the
data nets are routed (for example, routing obstructions for data nets
there, or the trunk nets' M6 crossings placed on free tracks by the tree
stage); this was not tried. The row stays pending.

Open after route-13
-------------------

- Sign-off from a clean checkout: route-13 failed on electrical; main
  (c908d93) has the repair, shown in dev31 only. A clean-checkout run of
  c908d93 has not been made (about 3 hours and 40 minutes).
- Clock trunk wire below M6: 71 nets in route-13. Pending row renewed
  with the probes above.
- DRC coverage: 193 of the L's 320 windows over six placed draws of
  route-13's GDS (``drc_coverage.rst``).
- A weakness of dev31's last pass: after ``repair_design`` the session read
  the net over the limit 4 ps lower without any cell changed; the sizing
  that follows is timed on what the session then holds. Sign-off confirmed
  the result here, but the cause was not traced.
