route-12: the flow of 7b65ca6 through sign-off (clock drivers' sizes timed), and a twin in place of the fourth pass's clock repeater (dev26)
============================================================================================================================================

Route-11 (c6527f0) gave SIGNOFF PASS, and two of the project's own checks
failed: the clk skew among the registers (104.5 ps at SS against 100 ps)
and the clock trunk wire below M6 (67 nets). Its record traced the skew's
late end to the PLRU sets behind ``delaybuf_4_clk_repeater``, the
repeater that the fourth ECO pass put on ``delaynet_4_clk`` for two clock
buffer inputs at 100.7 ps. This record gives the fourth attempt at the
skew: a change to the clock wire repair (7b65ca6), its clean-checkout run
(route-12), why it did not act, and a scratch run of a second change
(dev26), now on main (08cc7df) and not yet through a full run. All times
are UTC on 2026-12-22. The machine had been replaced since route-11, so
every database here was made again from the committed files.

The change of 7b65ca6: the driver's sizes timed
-----------------------------------------------

``repair_clock_wires`` (``flow/clock_slew.tcl``) had sized a trunk net's
driver one step only when the net's worst clock buffer input was already
within the data limit (100 ps), and made a repeater otherwise. From
7b65ca6 it tries each larger clock buffer size on the pass's extracted
wires and keeps the smallest with which every input on the net is within
100 ps (and the driver's own input no worse than 100 ps or than before);
only when no size is enough does it make the repeater. A probe on a
five-buffer net read with SPEF parasitics, as the ECO reads them
(scratch, not committed): a BUFx4 driving 100 um of wire gave 118.4 ps at
its loads and a BUFx16f 99.4 ps, which was kept; at 150 um no size was
enough, the driver went back to its own size and the repeater was made.
The same probe showed that with parasitics estimated from placement, a
size change drops the estimate of the driver's input net; with SPEF
parasitics, as in the ECO, it does not.

The run: make signoff from a clean clone of 7b65ca6
---------------------------------------------------

``make signoff`` in a fresh clone of 7b65ca6 with no build folder, in
CI's emptied environment (``env -i``, an empty HOME, the plain system
PATH and the tool locations that ``.ci/run`` sets), threads pinned as
before (8, detailed route 12), from 14:54: synthesis to ``9_drt.odb`` in
54 minutes, the four ECO passes in 31, 29, 30 and 35 minutes, the last
pass in 16, fill and GDS in under one, the sign-off run in 8 minutes
(18:09 to 18:17) and the own checks to 18:39. The fourth pass and the
last one ran beside scratch run dev26 (below), with both detailed routes
at about 22 GB for some minutes (44 GB of 47 GB in use at the peak).

What the passes did to the clock (``10_eco_pass*.log``):

- Pass 1: ``delaynet_10_clk`` (109.7 ps) and ``delaynet_25_clk`` (123.1
  ps), both driven by a BUFx16f: a BUFx24 was not enough for either, so
  each got its repeater as in route-11; ``delaynet_20_clk`` (85.9 ps) got
  a BUFx24 (83.1 ps).
- Pass 2: ``clknet_3_5_0_clk`` to BUFx16f (75.7 ps), ``delaynet_4_clk``
  (80.9 ps) to BUFx24 (77.8 ps).
- Pass 3: ``clknet_3_5_0_clk`` to BUFx24 (79.7 ps).
- Pass 4: ``delaynet_4_clk``, 2 of 3 loads at up to 100.7 ps. Its driver
  ``delaybuf_4_clk`` had been a BUFx24 since pass 2, so no size was left
  to try, and ``delaybuf_4_clk_repeater`` was made as in route-10 and
  route-11.
- The last pass: 5 hold cells on 10 nets, 0 router violations.

So the timed sizes changed nothing in this layout. Every figure of the
sign-off run and of the own checks equals route-11's:

- Sign-off: **SIGNOFF PASS**, 27 checks (``signoff_route-12.txt``); lock,
  frozen, antenna, rebuilt, levels, faults and record not applicable, as
  in route-11. ``runs/signoff.csv`` written by this run is the same file
  as route-11's, every figure to the last digit (wire length 477,188.494
  um, 540,040 vias, setup +12.4 ps at SS, hold +10.2 ps at FF, clock pins
  45.1 ps at TT, port skew 46.3 ps, power 107.6 mW).
- Own checks: clk skew 104.5 / 82.7 / 71.2 ps at SS / TT / FF and 67
  trunk nets with wire below M6 fail, as in route-11; the rest pass.
  ``setup_ss_route-12.txt``, ``measures_route-12.txt``,
  ``integration_figures_route-12.txt`` and ``clock_layers.txt`` (now
  route-12's) differ from route-11's only in their header lines (compared
  with diff). The layout picture of route-12 has the same pixels as
  ``layout_route-11.png`` (its PNG data compared after decompression) and
  is not committed again.

CI's test command (``.ci/run``) passed on a clean clone of 7b65ca6 in
12.5 minutes (ci28).

Scratch run dev26: a twin in place of the fourth pass's repeater
----------------------------------------------------------------

A repeater fed from the net adds one buffer stage to its loads' branch,
after the tree builder has balanced the tree; nothing balances it again.
A twin, a second buffer of the driver's size fed from the driver's own
input net, takes the far loads at the same level. ``repair_clock_wires``
in dev26 makes a twin where no size is enough, when the driver is a clock
buffer whose input net has no port, placed where the repeater would
stand, half way between the driver and the loads over 80 ps; a driver
left with no load is removed. Drivers that are not clock buffers, and the
clock port buffers, keep the repeater.

Route-12's build folder was copied after its third pass into a clone of
4a59683 with that change; the stamps of passes 1 to 3 were written again
for the changed scripts and their outputs kept, so that make ran the
fourth pass, the last pass, fill and GDS only (17:31 to 18:20). Then
``signoff run signoff/gauge_drt.toml --only
clocks,electrical,slack,routing,corners,parasitics`` and ``make -k
clock-layers measure-clock-skew``.

- Pass 4: the same 14 register clock pins over 55 ps at TT (2 drivers
  split with a twin); ``delaynet_4_clk``: 2 of 3 loads behind
  ``delaybuf_4_clk_twin`` (BUFx24) at (79.9, 91.1) um, where route-12's
  repeater stands; ``clknet_0_u_way_2/rank_one_clk`` to BUFx24. 0 router
  violations. The last pass touched no net: hold was met on the fourth
  pass's extracted wires.
- Sign-off's six checks: **all pass**. Setup +13.3 / +157.7 / +211.1 ps
  at SS / TT / FF (route-12: +12.4 / +165.1 / +221.2); hold +26.9 / +18.5
  / +7.7 ps (route-12: +25.2 / +18.3 / +10.2); clock pins 48.9 ps at TT
  (45.1); port register skew 44.1 ps (46.3); 0 data pins over 100 ps; 0
  routing violations.
- clk skew (``scripts/clock_skew.tcl``): **91.2 ps at SS** (arrivals
  289.6 to 380.8 ps; route-12: 288.8 to 393.3 ps, 104.5 ps), 68.9 ps at
  TT (82.7).
- Clock trunk wire below M6: 78 trunk nets fail (route-12: 67). The
  fourth pass routes every net again, and its route left 11 more short
  runs on M4 and M5; this check failed before the change too.

The chain at SS on the two final databases (a scratch session of
``scripts/corner_session.tcl`` with extracted wires, latest arrivals at
the pins, not committed):

========================================  =============  =============
pin                                       route-12       dev26
========================================  =============  =============
``delaybuf_4_clk/A``, slew                70.6 ps        85.2 ps
repeater or twin input, arrival / slew    237.0 / 54.9   166.1 / 55.9
``delaybuf_3_clk/A``, arrival             283.9 ps       213.4 ps
``clkbuf_leaf_43_clk/Y``, arrival         344.5 ps       274.5 ps
========================================  =============  =============

The twin, fed from ``delaybuf_4_clk``'s input net, puts the PLRU branch
behind ``clkbuf_leaf_43_clk`` 70 ps earlier, and the latest registers of
dev26 are elsewhere (not traced). Its input wire raised the slew at
``delaybuf_4_clk/A`` from 70.6 to 85.2 ps, within the 100 ps limit.

What dev26 does not show: in a full run the first pass's two repeaters
(``delaynet_10_clk``, ``delaynet_25_clk``) would become twins too, which
changes every pass after it; only a clean-checkout run of 08cc7df will
tell whether the skew holds under 100 ps there and what the trunk wire
check gives. That run was not started in this session: it takes about
3 hours and 45 minutes on this machine, beyond the time left.

Open after route-12
-------------------

- clk skew: route-12 (the latest full run) 104.5 ps at SS; dev26 91.2 ps
  with the twin, on the fourth pass only. Pending row renewed.
- Clock trunk wire below M6: 67 nets in route-12, 78 in dev26. Pending
  row renewed.
- DRC coverage: seven draws of route-12's GDS (default and seeds 18 to
  23), all passing drc; six placed give 190 of the L's 320 windows, and
  219 with route-11's seven placed draws (``drc_coverage.rst``).
