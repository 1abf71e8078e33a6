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
     - not finished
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
   net (wires off, new guides) and called the router again. It began at
   18,149 markers, not 8,684, and stalled: 4,488, 3,951, 1,445, 1,273,
   1,267 after the next passes. Stopped by hand at 19:15.
4. **Routing again in a new session**: the stage now writes the pins of a
   DRT-1231 stop to ``10_eco_release.txt`` and ends with exit code 3;
   ``mk/route.mk`` starts the route again, at most three times, and the new
   session releases those pins' nets before it routes. Tried by hand in a
   scratch build on the first pass's ``10_eco_placed.odb``: the first router
   pass gave 8,686 markers, as the first try did.
