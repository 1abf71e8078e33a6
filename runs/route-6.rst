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
     - 
     - before (pass 1's routed wires, the flow's extraction): setup -19.0
       ps (TNS -142.5), hold +37.6 (SS) and +10.6 (FF) ps, 27 clock pins
       over 55 ps at TT behind 4 drivers; repair: 4 clock drivers split with
       a twin, 250 slew violations (with the 20% margin), 79 setup
       endpoints
