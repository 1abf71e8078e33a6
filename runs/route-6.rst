route-6: the ECO routes every net again, trunk guides on M6 and M7; the release candidate from a clean checkout
==============================================================================================================

Route-5's ECO routed only the nets it touched and never finished (see
``route-5.rst``). This record gives the trials on route-5's first ECO pass
that decided the new ECO route, then the clean-checkout run of the P-8 RTL
(32aa4cf) with it.

Trials on route-5's first ECO pass
----------------------------------

All on the placement that route-5's first ECO pass had repaired (the
session before, commit 2482fb3's ``flow/eco.tcl`` on route-5's
``9_drt.odb``: 1,853 touched nets), in scratch builds, detailed route on
12 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - A: full route
     - every signal wire and guide taken off; global route with the
       settings of ``flow/route_global.tcl``; detailed route with those of
       ``flow/route_detail.tcl`` (commit 49299c6's ``flow/eco_route.tcl``)
     - global route 1 minute, no overflow; detailed route 0 violations
       after its passes (14,342 markers after the first, as the full route
       of 9_drt had 14,321), about 38 minutes with other runs on the same
       cores
   * - B: trunk nets alone first
     - as A, then every guide but those of the 828 trunk nets cleared, and
       the trunk nets routed alone
     - 77 trunk nets still had wire below M6 beyond pin access: with no
       other net in the way, the detailed router kept to guides that lay
       below M6
   * - C: where the guides lie
     - the trunk nets' guides after global route, with and without the
       router's extra iterations that remove overflow
       (``-congestion_iterations 0 -allow_congestion``)
     - without them, 40 trunk nets had 115 um of guide below M6 beyond
       one-gcell via stacks; with them, 86 nets had 1,479 um, though
       ``set_routing_layers -clock M6-M7`` gives the router their layer
       range. Some nets had no guide on M6 or M7 at all
       (``delaynet_20_clk``, 50 um on M4 and M5). Routed again
       incrementally (each net made anew), 76 nets still had 1,827 um
   * - D: A with the trunk guides moved up
     - ``flow/trunk_guides.tcl`` (commit da4d8d9) between global and
       detailed route: each trunk wire guide on M2 to M5 moves to the
       trunk layer of its direction, with via stacks at its ends and at
       one-gcell guides
     - 65 nets, 1,325 um of guide moved; detailed route 0 violations,
       about as long as A

Clock layer report (``scripts/clock_layers.tcl``) on each: route-5's
``9_drt.odb`` 78 trunk nets fail with 1,010.3 um of wire below M6 beyond
pin access; trial A 82 nets, 1,198.6 um; trial D 61 nets, 237.6 um (the
most on one net 24.1 um, ``clknet_0_u_way_2/rank_one_clk``; 49 of the 61
under 10 um). The commit message of da4d8d9 gives 78 for trial A; the
figure measured afterwards is 82.

Sign-off on trial A (``--only slack,clocks,electrical,routing,parasitics
-j 4``, after fill and the GDS stream): routing and parasitics pass; setup
-33.6 ps on 54 endpoints (``wb_ready`` to
``u_cleanq/current_region[10]``), hold met (+10.7 ps); slew over 100 ps
on 162 pins at SS, 57 at TT and 50 at FF (among them the inputs of the
two SRAM clock buffers ``way6_ram_clock_buffer`` and
``way7_ram_clock_buffer``, 170 to 177 ps at every corner, at the far end
of the 150 um trunk net ``delaynet_26_clk``, which had 121 um of guide
below M6); 21 register clock pins over 60 ps at TT (worst 76.6 ps).

The flow's own timing on trial A's database (the second ECO pass's
extraction, ``flow/eco_extract.tcl`` and ``flow/eco.tcl``, scratch
build): setup -21.4 ps where sign-off gives -33.6 ps, hold +3.2 ps at FF
where sign-off gives +10.7 ps. The ECO's setup margin went from 5 to 15 ps
on that (64ae49c). That second pass found 243 slew violations (with its
20% margin), split 4 clock drivers with a twin and repaired setup to +5.8
ps on estimates.

Sign-off on trial D, the same way: routing and parasitics pass; setup
-50.3 ps on 118 endpoints (``wb_ready`` to ``u_cleanq/current_region[5]``),
hold met (+14.0 ps); slew over 100 ps on 135 pins at SS, 50 at TT and 37
at FF (the two SRAM clock buffers' inputs no longer among them); 21
register clock pins over 60 ps at TT (worst 79.5 ps). Clock skew among the
``clk`` registers at SS (``scripts/clock_skew.tcl``) 85.3 ps, mean insertion
315.7 ps, port registers within +34.6 ps of the mean; route-5's 9_drt gave
105.2 ps and 324.2 ps. The trunks on M6 and M7 thus brought skew under the
project's 100 ps and moved setup by -16.7 ps against trial A, the clock
arrivals changing under a repair made for the old ones. The ECO's setup
margin went to 20 ps on that (d5ae5fa); the second ECO pass repairs on the
routed clocks.

The release candidate run
-------------------------

``make signoff`` from a clean clone of commit 34fc384 with an empty build
folder, in an environment emptied as CI empties it (``env -i`` with only
``HOME``, ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), started
at 21:21. The commits 49299c6 to d5ae5fa (the ECO above) were pulled into
the clone while detailed route ran; they change only the ECO's files
(``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/trunk_guides.tcl``,
``mk/route.mk``). When the ECO stage had begun (23:05), that make was
stopped and ``make signoff`` started again in the same clone at d5ae5fa, so
that the ECO and everything after it ran with d5ae5fa's makefiles; the
content stamps reported only the ECO's inputs changed, and every stage
before it was kept from the first make. Thread counts pinned: 8, detailed
route 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to detailed placement
     - 21:29
     - 38,529 cells placed with 16 macros, as route-5
   * - tree, repair after it
     - 21:31, 21:53
     - as route-5
   * - global route and repair (``8_grt.log``)
     - 22:27
     - 0 overflow; setup -32.6 ps, hold +54.8 (SS) and +21.7 (FF) ps: the
       figures of route-5 and route-4c
   * - detailed route (``9_drt.log``)
     - 23:00
     - 0 violations
   * - ECO pass 1 (``10_eco.log``)
     - 23:42
     - before: setup -44.0 ps, hold +41.6 (SS) and +13.8 (FF) ps, 42
       clock pins over 55 ps at TT behind 5 drivers; repair: 5 clock
       drivers a size up, 640 slew violations, 84 setup endpoints; 1,975
       nets touched; on estimates setup +20.1 ps, hold +5.1 ps at FF. Route:
       64 trunk nets' guides moved up (1,232 um), 0 violations, 64 trunk
       nets with wire below M6 beyond pin access
   * - ECO pass 2
     - 00:28
     - before (pass 1's routed wires, the flow's extraction): setup -19.0
       ps (TNS -142.5), hold +37.6 (SS) and +10.6 (FF) ps, 27 clock pins
       over 55 ps at TT behind 4 drivers; repair: 4 clock drivers split with
       a twin, 250 slew violations (with the 20% margin), 79 setup
       endpoints; 962 nets touched; on estimates setup +20.4 ps, hold +20.5
       (SS) and +5.4 (FF) ps. Route: 65 trunk nets' guides moved up (1,342
       um), 0 violations, 66 trunk nets with wire below M6 beyond pin access
   * - fill, GDS
     - 00:28
     - 52,169 cells placed
   * - sign-off (``signoff_run.log``)
     - 00:46
     - **SIGNOFF OPEN** (below)

Sign-off
--------

The whole ``signoff run signoff/gauge_drt.toml -j 12 --record`` of ``make
signoff`` (excerpt: ``signoff_route-6.txt``; figures: ``signoff.csv``):
**SIGNOFF OPEN**, 24 checks passed; slack, clocks and electrical open,
each failing item on the pending list; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (the clone lay outside the
project's parent folder, so the lock had nothing to compare; the record
check wrote the figures and compared nothing).

.. list-table::
   :header-rows: 1

   * - Item
     - route-5 before the ECO
     - route-6 after two ECO passes
   * - setup at SS (func)
     - -44.0 ps, 84 endpoints
     - -2.3 ps, 2 endpoints (``wb_ready`` to
       ``u_probe/store[1].entries[16]`` and ``[14]``, -0.1 ps)
   * - setup at TT, FF
     - met
     - +148.9 ps, +210.0 ps
   * - hold, worst of every corner and mode
     - +20.6 ps
     - +9.3 ps (FF)
   * - data pins over 100 ps, SS / TT / FF
     - 314 / 28 / 13
     - 73 / 14 / 11 (worst 178.7 ps at SS,
       ``u_way_0/rank_one_vector[48]/D``)
   * - register clock pins over 60 ps at TT
     - 42 (worst 88.2 ps)
     - 11 (worst 68.0 ps, ``u_way_2/rank_one_tag[22]/CLK``)
   * - drc (default draw), lvs, routing, equiv, rtl, gatesim, bench,
       coverage, mutants, crossings, power, ir, goals
     - pass
     - pass
   * - cells placed, cell area
     - 51,274
     - 52,169, 7,759.7 um2
   * - power, IR drop
     - 107.3 mW, 1.85%
     - 107.5 mW, 1.85% (12.9 mV)

Setup moved by -22.7 ps between the second pass's estimate (+20.4 ps with
its 20 ps margin) and sign-off. The full route of a pass moves wires of
nets the repair did not touch, and the clock trunks with them; a third
pass would repair on these wires, and its own route would move them again
by less, since fewer nets change.

The project's own checks
------------------------

``make signoff`` ran the own checks after sign-off (00:47 to 01:11): scan
shift passed on every chain of the final netlist (7 chains of 1,081 to
1,082 flops on ``clk``, one of 86 on ``pclk``, 2,356 cycles of 10 ns) and
its bad inputs failed as they must; the views were written and read back
(LEF and the Liberty of each corner against flat timing); the routed
layout picture was drawn (``layout_route-6.png``); the router marker check
passed (no marker after the second ECO pass). Three groups failed:

- the clock layer report, on 66 of 829 trunk nets with 244.2 um of wire
  below M6 beyond pin access (``clock_layers.txt``); 21 of them have under
  1 um outside the 2 um reach, 25 from 1 to 5 um, 17 from 5 to 10 um and 3
  more, the most 19.5 um (``clknet_leaf_48_clk``). The group stopped there,
  so the SS setup report did not run;
- the measures, on utilization: 57.0% of the L in cells and macros,
  against the plan's 53% +/- 3 (``scripts/l_utilization.tcl``). The group
  stopped there, so clock skew, SLVT share and the IR report did not run;
- the integration figures, for want of the clock skew reports.

``mk/signoff.mk`` then ran each group with ``make -k`` (5c4e193), and
``make own-checks`` ran again in the same clone (01:13 to 01:39). Clock
skew at SS: 89.3 ps among the 7,572 ``clk`` registers (mean insertion 319.1
ps, port registers within +35.0 ps of the mean), 70.1 ps at TT; ``pclk``
2.2 ps. Two scripts failed on their first use of this run's outputs, and
were mended (664c45f):

- the IR report and the integration figures stopped on signoff 1.6d's
  ``report.json``, which gives each figure as an object with a value, where
  the scripts and their test report had plain numbers;
- the grade's SS setup report, which used a plain extraction without the
  cut resistances of ``flow/extract.tcl``, gave the inputs +43.9 ps, with
  247 ps of clock latency at the inputs' reference register where sign-off
  has 352 ps. In the slow corner session of ``scripts/corner_session.tcl``
  it gives -2.3 ps, as sign-off.

The own checks then ran a third time, at 664c45f (below).

Why the ECO's estimate missed the inputs
----------------------------------------

The SDC sets the port budgets from the register whose clock arrival is
nearest the mean (``at_mean_arrival``), measured when the SDC is read.
``flow/eco.tcl`` reads the SDC before its parasitics (placement estimates,
then the extracted SPEF), so it measures arrivals without wires. On
route-6's final database, with the own checks' SPEFs, one session in the
ECO's order and one with the parasitics first (scratch script, both
corners loaded, scan_en held low):

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register of ``clk``
     - Worst setup
     - Worst from ``wb_ready``
   * - SDC, then parasitics (the ECO's)
     - ``u_regs/counter_bank[4].u_counter/count[0]``
     - +5.9 ps
     - +22.6 ps
   * - parasitics, then SDC
     - ``u_way_3/rank_two_tag[10]``
     - -2.7 ps
     - -2.7 ps

Sign-off gives -2.3 ps. So the ECO saw the input paths about 25 ps better
than sign-off, which explains the misses from ``wb_ready`` after each pass
(and most of the 12 ps gap of trial A that set the 20 ps margin). The
release keeps the ECO as it ran; reading the parasitics first in
``flow/eco.tcl`` is the next change, after the release.

The third run of the own checks (``make own-checks`` at 664c45f, 01:45 to
02:11): scan shift and its bad inputs pass; the SS setup report gives -2.3
ps (``setup_ss_route-6.txt``), as sign-off; the measures give clock skew as
above and SLVT 16.9% of the placed cells, and the IR report reads sign-off's
drop (12.95 mV, 1.85%, at ``u_way_2/u_tag_ram`` on M1;
``measures_route-6.txt``); the views and their read-backs pass (each
corner's Liberty within 1 ps of flat timing at one input of each group, and
clock-to-output later than flat by 1.5 to 11.4 ps at SS, 1.0 to 7.4 at TT
and 0.8 to 5.3 at FF, within the check's 15 ps);
the integration figures were collected (``integration_figures_route-6.txt``);
the layout picture and the router marker check pass. Two groups fail, as
the README lists: the clock layer report (66 trunk nets) and the
utilization measure (57.0%).

The release run that followed is in ``release-1.0.rst``.

After the release
-----------------

``flow/eco.tcl`` reads its parasitics before the SDC since cd9a8ac. Tried
in a scratch build on route-6's first-pass database with pass 2's SPEF
(``flow/eco.tcl`` alone, 6 threads, no route after it): before the repair,
setup -19.0 ps with TNS -233.6 ps (route-6's pass 2 read -19.0 and -142.5
ps: the input paths now count); the repair touched 1,021 nets (962 in
route-6) and reached +21.0 ps setup and +5.4 ps hold at FF on its
estimates. No full run has used the new order yet.
