route-5: the P-8 RTL from a clean checkout to detailed route, sign-off before the ECO, and the ECO's faults
========================================================================================================

The first run of the RTL of 32aa4cf (P-8) past global route. ``make
signoff`` from a clean clone with an empty build folder, in an environment
emptied as CI empties it (``env -i`` with only ``HOME``, ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), on a new machine of the
same kind (15 cores, 47 GB). The clone was made at commit afc658c; later
commits of the session were pulled into it before the stages that read
them had started (stages rerun when their inputs' checksum changes), and
the ECO stage was started again after each fault below. No stage before
the ECO changed in this session, so synthesis to detailed route is as a
clean run of any of these commits gives it.

Stages (thread counts pinned: 8, detailed route 12)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to detailed placement
     - 15:48 (5 minutes)
     - 34,021 cells and 16 macros, as route-4
   * - tree (``7_tree.log``)
     - 15:50
     - built; scan enable tree of 227 leaf and 18 branch buffers
   * - repair after the tree (``7_cts.log``)
     - 16:05
     - 157 input port buffers, port hold cells on the inputs; after setup
       repair +29.8 ps; after hold repair setup -62.3 ps, hold +46.6 (SS)
       and +24.6 (FF) ps
   * - global route and repair (``8_grt.log``)
     - 16:36
     - 0 overflow; setup -32.6 ps (TNS -639.8), hold +54.8 (SS) +21.7
       (FF) ps, 1,669 hold cells: the same figures as route-4c in the
       earlier session, so the stages repeat exactly on a new machine
   * - detailed route (``9_drt.log``)
     - about 17:10 (33 minutes)
     - 0 violations after 19 passes; 540,822 vias
   * - ECO, first pass
     - not finished at 20:35
     - see below

Before the ECO, on sign-off's extraction of the routed wires (the ECO's own
report, ``10_eco.log``): setup -44.0 ps (TNS -896.9), hold +41.6 (SS) and
+13.8 (FF) ps, no hold endpoint below 0.

Sign-off before the ECO
-----------------------

The routed database through fill and the GDS stream, in a scratch build,
and the whole ``signoff run signoff/gauge_drt.toml -j 4`` on it (excerpt:
``signoff_route-5_drt.txt``): **SIGNOFF FAIL**, 25 checks passed; failed
clocks, electrical and record; slack open.

.. list-table::
   :header-rows: 1

   * - Item
     - route-3 (first ECO, RTL 55e9331)
     - route-5 before the ECO (RTL 32aa4cf)
   * - setup, func SS
     - -2.4 ps, 2 endpoints
     - -44.0 ps, 84 endpoints (``u_cleanq/slot[14].u_entry/region[4]`` to
       ``u_cleanq/work[18]``); the flow's report gave -44.0 ps too
   * - hold, every corner, both modes
     - met, +5.3 ps at FF
     - met, +20.6 ps
   * - data slew over 100 ps
     - 45 at SS, 17 at TT, 15 at FF
     - 314 at SS (worst 207 ps, ``u_way_3/_0963_/A``), 28 at TT, 13 at FF;
       the way macros' clock buffers' inputs among them (164 ps at TT)
   * - clock pins over 60 ps at TT
     - met
     - 42 of 7,658 (worst 88.2 ps, ``u_way_3/rank_one_vector[43]``)
   * - port buffers
     - ``scan_out[7]`` without a buffer
     - pass; the pending row has nothing under it
   * - record
     - not run
     - fails: cell area, setup and hold moved from route-2's record
   * - drc (default draw), lvs, routing, equiv, rtl, gatesim, mutants,
       bench, coverage, power, ir
     - not all run
     - pass

The own reports on the same database (scratch build): clock layers, 78 of
the trunk nets carry wire below M6 beyond pin access; clock skew among the
``clk`` registers at SS 105.2 ps (mean insertion 324.2 ps), port registers
within +52.0 ps of the mean. Three drc draws on it are in
``drc_coverage.rst``.

The ECO's faults
----------------

Each try ran ``make signoff`` again in the same clone, which redid the ECO
stage alone.

1. **A port net made by the repair.** The slew repair split the net of
   ``rls_id[6]``, whose port net also feeds a cell inside, and left the
   port on a net it had made. The stage makes each new net again for the
   global router and stopped there ("new net rls_id[6] reaches a port").
   Fixed in 0168e67: the new net takes the port along; tried on
   ``9_drt.odb`` by hand (the remade net keeps the port and gets 10
   guides).
2. **A pin with no access point.** With the port fixed, the first pass
   repaired 640 slew violations (750 buffers in 554 nets, 201 cells
   resized), 59 setup endpoints (to +5.1 ps on estimates) and 9 hold
   endpoints (7 hold cells), and routed again 78 trunk nets with wire below
   M6: 1,853 nets touched, 770 of them new. On placement estimates for the
   touched nets: setup -1.9 ps, hold +22.7 (SS) and +1.8 (FF) ps. Its
   detailed route went from 8,684 markers after the first router pass to
   766 after the second, and stopped in the third on DRT-1231: "Pin
   u_cleanq/slot[10].u_entry/vector[31]$_DFF_P_/SI does not have access
   point". That flop and its neighbours did not change; the router had
   taken up the flop's scan net, which the ECO had not touched, and had
   worked out pin access only for the 701 cells that changed.
3. **Routing again in the same session** (b39fff6): the stage released that
   net (wires off) and called the router again. It began at
   18,149 markers, not 8,684, and stalled: 4,488, 3,951, 1,445, 1,273,
   1,267 after the next passes. Stopped by hand at 19:15.
4. **Routing again in a new session**: the stage now writes the pins of a
   DRT-1231 stop to ``10_eco_release.txt`` and ends with exit code 3;
   ``mk/route.mk`` starts the route again, at most three times, and the new
   session releases those pins' nets before it routes. Tried by hand in a
   scratch build on the first pass's ``10_eco_placed.odb`` (commit
   2482fb3's ``flow/eco_route.tcl``, 12 threads): with the scan net
   released, the router went past the pass where the first try stopped and
   did not stop again. Markers after each pass of the first round: 8,686,
   768, 501, 174, 147, 129, 96, 96, 96, 75, 75, 39, 39, 32, 32, 32, 30
   (about 70 minutes, with CI's dry run on the same cores for part of it).
   The 30 markers lay on 15 signal nets, which lost their wires for the
   second round; its passes gave 193, 79, 75, 75, 63, 63 markers, and it
   was still running at 20:55, when this record was last written. The round
   was still running when this record was written, so the first ECO pass
   has no routed result yet, no fill, GDS or sign-off followed, and the
   second ECO pass has not run at all.

Guides of the nets that the ECO routes again: the incremental global route
of the first pass reported "rerouting 770 nets", the nets the repair made,
of the 1,853 touched; the 1,083 nets that stood before and lost their wires
(pins moved, resized or reconnected, and the 78 trunk nets) were not routed
again and kept the guides of the full global route, though each had a cell
pin taken off and on again to mark it. The released nets of the later
sessions likewise ("rerouting 0 nets"). The flow's comments had said that
they get new guides; they now say what the run showed. New guides for such
nets are open, and may be part of the router's slow end below.

What the ECO showed before its route: on placement estimates for the 1,853
touched nets and sign-off's extraction for the rest, setup went from -44.0
to -1.9 ps and hold stayed met (+22.7 ps at SS, +1.8 ps at FF). Whether the
routed wires keep that is open.

Where the router's last markers lie (``10_eco_drc_round1.rpt``): all 30
within 2 um of the notch's inner corner at (87.318, 87.210) um, on every
layer from M2 to M7 and their vias (9 metal spacing, 7 shorts, 6
end-of-line keep-out, 3 end-of-line spacing, 3 cut spacing, 2 cut shorts).
The full detailed route had left none there, so the nets that the ECO
routed again (among them the 78 trunk nets on M6 and M7, and new buffers
near the corner) crowd into the corner that joins the corner square to both
arms. This is the corner whose half-outside gcells issue 8 item 5 names as
the cause of global route overflow; the ECO's incremental global route
reported no overflow, yet its guides there leave the detailed router no
room. The next run should keep the ECO's new cells and its trunk nets' new
guides out of the gcells at that corner, or route the trunk nets again in
a stage of their own before the timing ECO.
