Runs
====

Every run of the flow that decided something, newest last. For the place
runs, timing is setup at SS at 1111 ps after detailed placement, with ideal
clocks, placement parasitics, every grade derate and 30 ps uncertainty
(``scripts/placed_timing.tcl``). For the route runs, WNS and TNS are setup at
SS after the stage named, hold is the worst at SS and FF, and the last row
gives sign-off's own figures on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 10 12 10 12 8 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (cells + macros, um2)
   * - place-1
     - 888cb77
     - detailed placement
     - -168.0
     - -19,210
     - not run
     - not run
     - not run
     - 32,061
     - 4,623 + 8,618
   * - place-2
     - 6ea2840
     - detailed placement
     - -74.0
     - -292.9
     - not run
     - not run
     - not run
     - 31,546
     - 4,578 + 8,618
   * - place-3
     - 9f117fb
     - detailed placement
     - -165.7
     - -5,444.9
     - not run
     - not run
     - not run
     - 33,938
     - 4,933 + 8,618
   * - place-4
     - 55e9331
     - detailed placement
     - +5.8
     - 0
     - not run
     - not run
     - not run
     - 34,599
     - 4,999 + 8,618

   * - route-1
     - 7d8f6fd
     - global route (stopped)
     - +0.3 (after tree)
     - 0
     - +20.9 / +9.3
     - 12,392 (no extra rounds)
     - not run
     - 34,599
     - 7,180 + 8,618
   * - route-2
     - 643ab8c (flow), 55e9331 (RTL)
     - GDS, whole sign-off run
     - -36.8 (global route)
     - -561.4
     - -8.2 (SS, global route)
     - 0
     - 0 (router)
     - 34,599
     - 7,004 + 8,618
   * - route-2, sign-off
     - as route-2
     - ``signoff run``, both modes, every corner
     - -75.9
     - -1,474
     - -11.1 (SS), -26.8 (FF)
     - 0
     - see ``route-2.rst``
     - 44,685 placed
     - 7,004 + 8,618
   * - route-3
     - 9d11d2b (flow), 55e9331 (RTL)
     - ECO on the routed database, fill, GDS
     - -32.1 (global route), -43.9 (routed, before ECO)
     - -311.6
     - +13.2 (FF, global route)
     - 0
     - 0 (router and ECO router)
     - 34,599
     - 16,361 um2 cells and macros at global route
   * - route-3, sign-off (first ECO)
     - as route-3
     - ``signoff run`` on the first ECO's database
     - -2.4
     - -4.0
     - passes at every corner
     - 0
     - 151 open nets of the ECO (mended since)
     - 32,049 placed (sign-off's count)
     - see ``route-3.rst``
   * - route-4a
     - 5a28a04 (flow), 32aa4cf (RTL, P-8)
     - global route (stopped by the stage's setup floor)
     - -96.8 (after repair)
     - -1,464
     - -17.4 (FF)
     - 0
     - not run
     - 34,021
     - margins 10/15 ps: hold repair gave up (RSZ-0064)
   * - route-4b
     - cc0a12b (flow), 32aa4cf
     - global route (stopped by the stage's setup floor)
     - -63.9 (after repair)
     - -1,949
     - +20.2 (FF)
     - 0
     - not run
     - 34,021
     - margins 30/25 ps: hold cells took setup from +30.3 to -63.9
   * - route-4c
     - 6af9cce (flow), 32aa4cf
     - global route; detailed route not started in this session
     - -32.6 (after repair)
     - -639.8
     - +54.8 (SS), +21.7 (FF)
     - 0
     - not run
     - 34,021
     - hold repair at global route keeps the 30 ps setup margin
   * - route-5
     - afc658c to 2482fb3 (flow), 32aa4cf (RTL); clean clone
     - detailed route, 0 violations; ECO stopped twice (see record)
     - -32.6 (global route), -44.0 (routed, sign-off's extraction)
     - -896.9 (routed)
     - +13.8 (FF, routed)
     - 0
     - 0 (router)
     - 34,021
     - 7,661 + 8,618 (sign-off's cell area)
   * - route-5, sign-off before the ECO
     - as route-5
     - ``signoff run`` on the detailed route (scratch build)
     - -44.0
     - 84 endpoints
     - met at every corner (+20.6)
     - 0
     - 0 (default draw; three draws in ``drc_coverage.rst``)
     - 51,274 placed (sign-off's count)
     - see ``route-5.rst``
   * - route-5 pass 1, trials A and D
     - 49299c6, da4d8d9 (ECO route), on route-5's first ECO repair
     - ECO pass 1 routed in full (A), with the trunk guides moved up (D)
     - -33.6 (A), -50.3 (D), sign-off
     - 54 (A), 118 (D) endpoints
     - met (+10.7, +14.0)
     - 0
     - 0 (router)
     - 34,021
     - see ``route-6.rst``
   * - route-6 (release 1.0)
     - 34fc384 clean clone, d5ae5fa (ECO), 664c45f (own checks); 32aa4cf (RTL)
     - two ECO passes, fill, GDS, whole sign-off: SIGNOFF OPEN
     - -2.3 (sign-off)
     - -2.4 (2 endpoints)
     - met at every corner (+9.3, FF)
     - 0
     - 0 (router; seven drc draws pass)
     - 34,021
     - 7,760 + 8,618 (52,169 cells placed)
   * - dev6
     - 3b92264 (ECO), on route-6's first-pass database
     - route-6's second pass again with the repair on the new global route; sign-off on the routed database
     - +5.3 (sign-off)
     - 0
     - met (+0.2, FF)
     - 0
     - 0 (router)
     - 34,021
     - see ``route-7.rst``
   * - route-7, first try
     - 1b1ebca clean clone; 11243e1 (pass 1), d95d31f (pass 2)
     - two ECO passes, sign-off stopped: FAIL on the far-port buffers' netlist (31 loops)
     - met (sign-off, on that netlist)
     - 0
     - not judged
     - 0
     - 0 (router)
     - 34,021
     - see ``route-7.rst``
   * - route-7, two passes
     - 1b1ebca clean clone, d0eb40c (ECO); 32aa4cf (RTL)
     - two ECO passes, fill, GDS, whole sign-off: SIGNOFF OPEN
     - -4.1 (sign-off)
     - -6.3 (3 endpoints)
     - met at every corner (+9.9, FF)
     - 0
     - 0 (router)
     - 34,021
     - 7,803 + 8,618
   * - route-7
     - 1b1ebca clean clone, 23d0e64 (three ECO passes, own checks); 32aa4cf (RTL)
     - three ECO passes, fill, GDS, whole sign-off: SIGNOFF FAIL (port register skew; slew on one clock net)
     - +13.5 (sign-off)
     - 0
     - met at every corner (+6.8, FF)
     - 0
     - 0 (router)
     - 34,021
     - 7,822 + 8,618
   * - route-8, first try
     - a3840b8, 11b1f64 clean clone (shift-path hold margin 10 ps)
     - global route; stopped by the stage's setup floor
     - -103.8 (flow, global route)
     - -6,485.3
     - not judged
     - 0
     - not routed
     - 34,021
     - see ``route-8.rst``
   * - dev11
     - a3840b8 tree stage, 27599aa global route, on route-8's tree
     - global route, hold repair stopped by hand
     - -53.1 before repair (flow)
     - -1,069.0
     - -31.7 at FF before repair
     - 0
     - not routed
     - 34,021
     - 15,845 um2 design area after the tree
   * - dev12
     - b33ab60 with a setup margin on the tree stage's hold repair
     - global route
     - -59.1 (flow, global route)
     - -1,550.0
     - +19.9 at FF
     - 0
     - not routed
     - 34,021
     - 16,345 um2 design area
   * - dev13
     - b33ab60 with the chains stitched by clock gate
     - tree stage
     - -29.2 (flow, after the tree)
     - not judged
     - +24.6 at FF
     - not routed
     - not routed
     - 34,021
     - 7,404.8 + 8,618
   * - dev14
     - dev13's tree, 11b1f64's tree and global-route stages
     - global route
     - -44.5 (flow, global route)
     - -686.4
     - +9.9 at FF
     - 0
     - not routed
     - 34,021
     - 15,591 um2 design area (route-8: 16,348)
   * - route-8
     - b33ab60 clean clone (empty build folder, CI's environment); 32aa4cf (RTL)
     - three ECO passes, fill, GDS, whole sign-off: SIGNOFF FAIL (setup; one router marker at the notch)
     - -6.3 (sign-off)
     - -8.7 (3 endpoints)
     - met at every corner (+10.9, FF)
     - 0
     - 1 (router, M4 spacing at the notch edge)
     - 34,021
     - 7,824 + 8,618
   * - route-9
     - 6968eaa clean clone (flow of 768d65d; empty build folder, CI's environment); 32aa4cf (RTL)
     - three ECO passes, fill, GDS, whole sign-off: SIGNOFF FAIL (one router marker at the notch edge; 10 register clock pins over 60 ps at TT)
     - +4.1 (sign-off)
     - 0
     - met at every corner (+9.0, FF)
     - 0
     - 1 (router, M4 spacing at the notch edge)
     - 34,021
     - 7,098 + 8,618
   * - dev15
     - 6968eaa with early clock gates delayed (971ea48, later fa81ae2)
     - global route
     - -41.5 (flow, global route)
     - -2,760.5
     - +10.0 at FF
     - 0
     - not routed
     - 34,021
     - 15,647 um2 design area (route-9: 15,591)
   * - dev16
     - route-9's tree, repair stage with 68e176f
     - tree stage
     - -30.0 (flow, after the tree)
     - not judged
     - +10.0 at FF
     - not routed
     - not routed
     - 34,021
     - 15,428 um2 design area, as route-9
   * - dev17
     - route-9's 7_cts, notch strips of 0.5 um
     - global route, stopped before its repair
     - -88.4 (flow, before repair)
     - -2,924.7
     - -32.9 at FF before repair
     - 0
     - not routed
     - 34,021
     - not judged
   * - dev18
     - route-9's 7_cts, notch strips of 0.15 um (7290e37)
     - global route
     - -51.2 (flow, global route)
     - -2,522.4
     - +10.0 at FF
     - 0
     - not routed
     - 34,021
     - 15,594 um2 design area
   * - dev19
     - dev18 with the inputs out of the hold repair
     - global route
     - -39.8 (flow, global route)
     - -733.5
     - -29.7 at FF (inputs)
     - 0
     - not routed
     - 34,021
     - 15,589 um2 design area
   * - dev21
     - dev19 with the inputs' hold at their ports (ccf3089)
     - global route
     - -39.9 (flow, global route)
     - -729.0
     - +10.0 at FF
     - 0
     - not routed
     - 34,021
     - 15,592 um2 design area
   * - dev20
     - dev15's 7_cts, dev19's global route
     - global route
     - -29.3 (flow, global route)
     - -441.0
     - -29.9 at FF (inputs)
     - 0
     - not routed
     - 34,021
     - 15,591 um2 design area
   * - dev22
     - dev15's 7_cts, dev21's global route (the flow of fa81ae2)
     - global route
     - -29.3 (flow, global route)
     - -441.0
     - +6.6 at FF
     - 0
     - not routed
     - 34,021
     - 15,595 um2 design area
   * - dev23
     - route-9's 10_eco_pass3.odb, a fourth ECO pass by hand (scripts of 6968eaa)
     - fourth ECO pass, fill, GDS; sign-off's clocks, electrical, slack and routing only
     - +6.3 (sign-off)
     - 0
     - met (+4.6, FF)
     - 0
     - 1 (router, M4 spacing at the notch edge)
     - 34,021
     - not measured
   * - route-10
     - 5f2a1c9 clean clone (empty build folder, CI's environment); 32aa4cf (RTL)
     - four ECO passes, fill, GDS, whole sign-off: SIGNOFF FAIL (one hold endpoint at FF, -3.8 ps)
     - +12.4 (sign-off)
     - 0
     - -3.8 at FF (1 endpoint); +25.2 SS, +16.4 TT
     - 0
     - 0
     - 34,021
     - 7,106 + 8,618
   * - dev24
     - route-10's 10_eco_pass4.odb, a fifth ECO pass (ECO_PASSES=5, scripts of 5f2a1c9)
     - fifth ECO pass, fill, GDS; sign-off's clocks, electrical, slack and routing only
     - +14.7 (sign-off)
     - 0
     - met (+3.7, FF)
     - 0
     - 0 (but 3 clock pins at 60.9 ps at TT, 3 clock buffer inputs over 100 ps at SS)
     - 34,021
     - not measured
   * - dev25
     - route-10's 10_eco_pass4.odb, the last pass of hold cells with an incremental route (``flow/eco_touch.tcl``, scripts of cec3a6a with the new stage)
     - last pass, fill, GDS; sign-off's clocks, electrical, slack and routing only: all four pass
     - +12.4 (sign-off)
     - 0
     - met (+10.2, FF); +25.2 SS, +18.3 TT
     - 0
     - 0 (0 clock pins over 60 ps at TT, 0 data pins over 100 ps; every untouched net's wiring the same as the fourth pass's)
     - 34,021
     - not measured
   * - route-11
     - c6527f0 clean clone (empty build folder, CI's environment); 32aa4cf (RTL)
     - four ECO passes, the last pass of hold cells, fill, GDS, whole sign-off: SIGNOFF PASS (own checks: clk skew 104.5 ps and clock trunk wire below M6 fail, pending rows)
     - +12.4 (sign-off)
     - 0
     - met (+10.2, FF); +25.2 SS, +18.3 TT
     - 0
     - 0
     - 34,021
     - 7,107 + 8,618
   * - route-12
     - 7b65ca6 clean clone (empty build folder, CI's environment); 32aa4cf (RTL)
     - four ECO passes, the last pass of hold cells, fill, GDS, whole sign-off: SIGNOFF PASS, every figure as route-11 (own checks: clk skew 104.5 ps and clock trunk wire below M6 fail, pending rows)
     - +12.4 (sign-off)
     - 0
     - met (+10.2, FF); +25.2 SS, +18.3 TT
     - 0
     - 0
     - 34,021
     - 7,107 + 8,618
   * - dev26
     - route-12's 10_eco_pass3.odb, the fourth pass with a twin in place of the clock repeater (flow/clock_slew.tcl of 08cc7df)
     - fourth pass, last pass (no net touched), fill, GDS; sign-off's clocks, electrical, slack, routing, corners and parasitics: all pass; clk skew 91.2 ps at SS
     - +13.3 (sign-off)
     - 0
     - met (+7.7, FF); +26.9 SS, +18.5 TT
     - 0
     - 0 (78 trunk nets with wire below M6)
     - 34,021
     - not measured
   * - route-13
     - 9ae9df3 clean clone (empty build folder, CI's environment); 32aa4cf (RTL)
     - four ECO passes (two clock twins in pass 1), the last pass (no net touched), fill, GDS, whole sign-off: SIGNOFF FAIL, electrical (3 data pins at 104.2 ps at SS); own checks: clk skew 66.5 ps passes, clock trunk wire below M6 fails (71 nets)
     - +7.4 (sign-off)
     - 0
     - met (+6.8, FF); +22.1 SS, +15.8 TT
     - 0
     - 0
     - 34,021
     - 7,110 + 8,618
   * - dev27
     - route-12's final.odb, scratch
     - the 67 trunk nets with wire below M6 routed again alone, guides as left: 55 nets still fail (234.9 um), 0 router violations
     - not measured
     - not measured
     - not measured
     - not run
     - 0
     - 34,021
     - not measured
   * - dev28
     - route-12's final.odb, scratch
     - as dev27 with the signal layers M6-M7: the router found no path to the M1 pins (DRT-0255); stopped after 5 minutes
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 34,021
     - not measured
   * - dev29
     - route-12's final.odb, scratch
     - as dev27 with the 67 nets' low guides away from pins moved to M6 and M7: 54 nets still fail (225.9 um), 0 router violations
     - not measured
     - not measured
     - not measured
     - not run
     - 0
     - 34,021
     - not measured
   * - dev30
     - route-12's final.odb, scratch
     - a rewrite of the finished wires moving vertical M5 runs of the 67 nets to M7 where the new shapes keep clear of other nets: 2 of 83 runs could move (66 nets still fail); not checked further
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 34,021
     - not measured
   * - dev31
     - route-13's build with the last pass of c908d93 (data slew sized on the extracted wires)
     - the last pass (2 drivers sized, 5 nets routed again), fill, GDS, whole sign-off: SIGNOFF PASS (worst data slew 92.4 ps at SS)
     - +7.4 (sign-off)
     - 0
     - met (+6.8, FF); +22.1 SS, +15.8 TT
     - 0
     - 0
     - 34,021
     - 7,110 + 8,618
   * - route-14
     - 4f89b3b clean clone (empty build folder, CI's environment); 32aa4cf (RTL)
     - four ECO passes (as route-13's, line for line), the last pass (2 data drivers sized, 5 nets routed again), fill, GDS, whole sign-off: SIGNOFF PASS (27 checks); own checks: all pass but the clock trunk wire below M6 (71 nets)
     - +7.4 (sign-off)
     - 0
     - met (+6.8, FF); +22.1 SS, +15.8 TT
     - 0
     - 0
     - 34,021
     - 7,110 + 8,618
   * - dev33
     - route-13's 10_eco_pass4.odb, scratch
     - every signal wire off, the trunk nets routed alone with their low guides away from pins replaced on M6 and M7: 63 trunk nets fail (235.6 um), 0 router violations
     - not measured
     - not measured
     - not measured
     - not run
     - 0
     - 34,021
     - not measured
   * - dev34
     - route-13's 10_eco_pass4.odb, scratch
     - as dev33 with every trunk guide on M6 and M7 grown by one gcell: 36 trunk nets fail (108.9 um), 0 router violations
     - not measured
     - not measured
     - not measured
     - not run
     - 0
     - 34,021
     - not measured
   * - dev35
     - route-13's 10_eco_pass4.odb, scratch
     - as dev34 with M4 and M5 obstructed except within 2 um of trunk pins: 30 trunk nets fail (49.3 um), 0 router violations; not carried further
     - not measured
     - not measured
     - not measured
     - not run
     - 0
     - 34,021
     - not measured
   * - dev36
     - route-13's 10_eco_pass4.odb, scratch
     - the guide changes of dev34, every net routed again on the fourth-pass guides: 33 trunk nets fail (36.8 um), 0 router violations
     - not measured
     - not measured
     - not measured
     - not run
     - 0
     - 34,021
     - not measured
   * - dev32
     - route-13's build with the trunk guide steps of dev34 in every full ECO pass (1b9369b, taken off again)
     - the four full ECO passes redone: 38, 30, 42 and 39 trunk nets fail after passes 1 to 4 (route-14: 67, 73, 73 and 71), 0 router violations each; last pass 4 nets, 39 trunk nets; whole sign-off: SIGNOFF FAIL, clocks (9 register clock pins over 60 ps at TT, worst 65.8 ps); the change taken off main again
     - +15.3 (pass 4's wires, read by the last pass)
     - 0
     - +8.8 FF (pass 4's wires, read by the last pass)
     - 0
     - 0
     - 34,021
     - not measured
   * - dev38
     - route-15's 8_grt.odb, scratch
     - the trunk nets alone, guides moved up, confined and grown, detailed router held to M6-M7 by set_routing_layers: DRT-0255, pins on M1 not reached (136 times in the first iteration); stopped
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 34,021
     - not measured
   * - dev37
     - route-15's 10_eco_pass1.odb, scratch, 3b7751a's change uncommitted
     - the last pass with the clock driver repair, by hand: 1 twin (79.8 ps at TT), 52 nets touched; first start stopped on EST-0104, second stopped in its detailed route (352 markers after the first iteration) for memory
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 34,021
     - not measured
   * - route-15
     - clean clone (empty build folder, CI's environment) of 7ec9206, moved to 82ec21f before the ECO passes and to 3b7751a before the last pass; 32aa4cf (RTL)
     - four ECO passes with the trunk guide steps (38, 30, 42 and 39 trunk nets fail, as dev32), the last pass with the clock driver repair (1 twin, 13 nets routed again), fill, GDS, whole sign-off: SIGNOFF PASS (27 checks); own checks: all pass but the clock trunk wire below M6 (39 nets, 47.8 um)
     - +15.3 (sign-off)
     - 0
     - met (+9.8, FF); +22.1 SS, +18.1 TT
     - 0
     - 0
     - 34,021
     - 7,108 + 8,618
   * - route-16
     - clean clone (empty build folder, CI's environment) of 37d2ec8, moved to c886f97 before the ECO passes and to 065038a before the last pass; 3f1ec20 (RTL)
     - the APB abandon rule of P-10; four ECO passes with the clock repair at 55 ps at SS on every clock net pin (120, 42, 43 and 11 pins listed; 48, 51, 48 and 58 trunk nets fail), the last pass (3 twins, 0 pins over 60 ps at SS after its route), fill, GDS, whole sign-off: SIGNOFF PASS (27 checks); own checks: clock transition passes at every corner in both modes (worst 54.6 ps at SS), the clock trunk wire below M6 (60 nets, 81.0 um) and one Liberty read-back (wb_addr[35] at SS, +16.73 ps) fail
     - +0.2 (sign-off)
     - 0
     - met (+10.8, FF); +28.8 SS, +18.1 TT
     - 0
     - 0
     - 34,025
     - 7,095 + 8,618

Cells are the synthesized standard cells (macros apart); for the route runs
the area is that of the placed standard cells after the tree and repair. The records:
``place-1.rst``, ``place-2-3.rst``, ``place-4.rst``, ``route-1.rst``,
``route-2.rst``, ``route-3.rst`` (route-3 and route-4) and ``route-5.rst``. Report excerpts of route-2: ``setup_ss.txt`` (derated SS
setup on the flow's extraction),
``measures.txt`` (utilization, skew and insertion, SLVT), ``signoff.txt``
(the whole run's verdicts) and ``signoff.csv`` (its recorded figures); the
picture ``layout_placed.png`` is route-2's detailed placement. Of place-4:
``placed_timing.txt`` (groups and worst ten paths),
``unit_cells.txt`` (cells per unit), ``utilization.txt`` (over the L),
``slvt_share.txt``.
``unit_cells_cq16.txt`` is the same RTL synthesized at ``CQ_DEPTH`` 16.
Of route-5, before its ECO: ``signoff_route-5_drt.txt`` (the whole sign-off
run's verdicts), ``layout_route-5_drt.png`` (the routed layout) and
``drc_windows_route-5_drt.txt`` (the windows of three drc draws). Of
route-6, release 1.0 (``route-6.rst``): ``signoff_route-6.txt`` (the whole
sign-off run's verdicts), ``layout_route-6.png`` (the final layout),
``setup_ss_route-6.txt`` (the grade's derated SS setup report),
``measures_route-6.txt`` (utilization, skew and insertion, SLVT),
``drc_windows_route-6.txt`` (the windows of five drc draws) and
``integration_figures_route-6.txt``; ``release-1.0.rst`` holds the release
run. Of route-7 (``route-7.rst``): ``signoff_route-7.txt`` (the whole
sign-off run's verdicts), ``signoff.csv`` (its recorded figures, now
route-7's), ``layout_route-7.png`` (the final layout), ``clock_layers.txt``
(failing trunk nets, now route-7's), ``setup_ss_route-7.txt``,
``measures_route-7.txt`` and ``integration_figures_route-7.txt``. Of
route-8 (``route-8.rst``), made by ``scripts/run_excerpts.sh``:
``signoff_route-8.txt``, ``signoff.csv`` (now route-8's),
``layout_route-8.png``, ``clock_layers.txt`` (now route-8's),
``setup_ss_route-8.txt``, ``measures_route-8.txt`` and
``integration_figures_route-8.txt``. Of route-9 (``route-9.rst``), by the
same script: ``signoff_route-9.txt``, ``signoff.csv`` (now route-9's),
``layout_route-9.png``, ``clock_layers.txt`` (now route-9's),
``setup_ss_route-9.txt``, ``measures_route-9.txt`` and
``integration_figures_route-9.txt``. Of route-10 (``route-10.rst``), by the same
script: ``signoff_route-10.txt``, ``signoff.csv`` (now route-10's),
``layout_route-10.png``, ``clock_layers.txt`` (now route-10's),
``setup_ss_route-10.txt``, ``measures_route-10.txt`` and
``integration_figures_route-10.txt``. Scratch run dev25 and route-11
are in ``route-11.rst``; of route-11, by the same script:
``signoff_route-11.txt``,
``signoff.csv`` (now route-11's), ``layout_route-11.png``,
``clock_layers.txt`` (now route-11's), ``setup_ss_route-11.txt``,
``measures_route-11.txt``, ``integration_figures_route-11.txt``, and
``drc_windows_route-11.txt`` (the windows of seven drc draws, by
``scripts/drc_windows.py``). Route-12 and scratch run dev26 are in
``route-12.rst``; of route-12, by the same script:
``signoff_route-12.txt``, ``signoff.csv`` (route-12's, the same file as
route-11's), ``clock_layers.txt`` (now route-12's),
``setup_ss_route-12.txt``, ``measures_route-12.txt``,
``integration_figures_route-12.txt`` and ``drc_windows_route-12.txt``
(the windows of six drc draws, by ``scripts/drc_windows.py``); its layout picture has the same
pixels as ``layout_route-11.png`` and is not committed again. Route-13, scratch runs dev27 to dev31 and the probes of the clock trunk
wire are in ``route-13.rst``; of route-13, by the same script:
``signoff_route-13.txt``, ``signoff.csv`` (now route-13's),
``layout_route-13.png``, ``clock_layers.txt`` (now route-13's),
``setup_ss_route-13.txt``, ``measures_route-13.txt``,
``integration_figures_route-13.txt`` and ``drc_windows_route-13.txt``.
Route-14, scratch runs dev32 to dev36 and the study of where the trunk
wire below M6 lies are in ``route-14.rst``; of route-14, by the same
script: ``signoff_route-14.txt``, ``signoff.csv`` (now route-14's),
``layout_route-14.png``, ``clock_layers.txt`` (now route-14's),
``setup_ss_route-14.txt``, ``measures_route-14.txt``,
``integration_figures_route-14.txt`` and ``drc_windows_route-14.txt``.
Route-15 and scratch runs dev37 and dev38 are in ``route-15.rst``; of
route-15, by the same script: ``signoff_route-15.txt``, ``signoff.csv``
(now route-15's), ``layout_route-15.png``, ``clock_layers.txt`` (now
route-15's), ``setup_ss_route-15.txt``, ``measures_route-15.txt``,
``integration_figures_route-15.txt`` and ``drc_windows_route-15.txt`` (the
windows of thirteen drc draws, ``drc_coverage.rst``).
Route-16 is in ``route-16.rst``; of route-16, by the same script:
``signoff_route-16.txt``, ``signoff.csv`` (now route-16's),
``layout_route-16.png``, ``clock_layers.txt`` (now route-16's),
``setup_ss_route-16.txt``, ``measures_route-16.txt``,
``clock_transition_route-16.txt`` (the six clock transition reports) and
``integration_figures_route-16.txt``.
The design areas of the scratch runs
are OpenROAD's ``report_design_area`` (cells and macros over the core),
not the L's utilization.
