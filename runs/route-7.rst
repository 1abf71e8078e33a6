route-7: the ECO repairs again on each pass's new global route; clock repeaters and twins where the wire makes the slew
=====================================================================================================================

Route-6 (release 1.0) left setup at -2.3 ps on 2 ``wb_ready`` endpoints, 73
data pins over 100 ps at SS and 11 register clock pins over 60 ps at TT.
Each ECO pass repaired on the extracted wires of the route before it, then
routed every net again; the new route moved the wires of nets the repair
had not touched. This record gives the probes and the scratch run that
decided the changes, then the clean-checkout run with them.

Probes on route-6's second-pass placement
-----------------------------------------

On ``10_eco_placed.odb`` of route-6's second pass (the placement that the
release's final route was made from), the global route of
``flow/eco_route.tcl`` alone, read with ``estimate_parasitics
-global_routing`` (scratch build, 6 threads):

.. list-table::
   :header-rows: 1

   * - Probe
     - What ran
     - Result
   * - 1: the new route's estimate
     - global route and trunk guide lift; no repair
     - 26 pins over 100 ps at SS, the worst of them those that sign-off
       found after the detailed route: ``u_way_0/rank_one_vector[48]/D``
       140 ps (sign-off 179 ps), ``u_way_3/_0988_/A`` 154 ps (167),
       ``u_way_1/rank_one_vector[54]/D`` 132 ps (159), ``wire16098/A``,
       ``prb_ready``, ``scan_enable_branch_9/A``; the SRAM clock buffers
       ``way7_ram_clock_buffer/A`` 173 ps and ``way6_ram_clock_buffer/A``
       168 ps (146, 141). Setup +0.8 ps, where sign-off gave -2.3 ps on the
       routed wires
   * - 2: repair on that estimate, hold too
     - the SDC read after placement estimates; ``repair_design
       -slew_margin 20``, ``repair_timing -setup -setup_margin 15``,
       ``repair_timing -hold -hold_margin 5``; new and resized cells
       legalized around the held ones, incremental global route
     - before: setup +2.9 ps, hold -9.0 ps at FF (sign-off gave +9.3 ps on
       the routed wires of the same placement), 42 pins over (both
       corners); after: 202 buffers, 28 hold cells, setup -8.6 ps, 6 pins
       over, all on clock nets
   * - 3: as 2 without the hold repair
     - the same
     - after: setup +12.8 ps, hold -9.0 ps at FF, 6 pins over, all on two
       clock nets that ``repair_design`` leaves alone: ``delaynet_26_clk``
       (150 um from a BUFx16f to ``clkbuf_regs_0_clk`` and the two SRAM
       clock buffers) and ``clknet_3_7_0_clk`` (``clkbuf_leaf_50`` to
       ``52``)

The global route's estimate thus finds the pins that the full route takes
the long way round the crowded gcells at the notch's inner corner (for
example ``net27420``, 121 um of wire between pins 39 um apart), and its
hold reads about 18 ps worse than sign-off's on the routed wires, so hold
is not repaired on it.

Route-6's 11 register clock pins over 60 ps at TT (66.5 to 68.0 ps, all in
``u_way_2``) sat behind two BUFx16f: ``clkbuf_3_2_0_u_way_2/rank_one_clk``
and the twin that route-6's second pass had placed beside
``clkbuf_3_3_0_u_way_2/rank_one_clk``, with 11 to 14 ps at their outputs.
The slew came from the wire to the registers, so a twin beside its driver
could not help.

Changes
-------

- ``flow/eco_route.tcl`` (3b92264): after the full global route, slew
  (20% margin) and setup (15 ps margin) are repaired on that route's
  estimates; the cells that stood keep their places, the new and resized
  ones are legalized, and their nets are routed again incrementally.
- ``flow/clock_slew.tcl``, ``flow/eco.tcl`` (3b92264, 11243e1):
  ``repair_clock_wires`` puts a repeater half way from the driver to the
  loads of a trunk net whose wire takes a clock buffer's input past 80 ps at
  SS; a twin of a clock driver stands at the centre of the loads it takes.
- ``flow/eco.tcl`` (f0d7aab, d95d31f): a buffer beside every output whose
  driving buffer stands more than 10 um away (35 outputs on dev6's
  database, among them ``prb_ready`` 38 um, ``pred_valid`` 45 um,
  ``wb_valid`` 43 um); hold margin 10 ps.
- ``mk/route.mk`` (3b92264): each ECO pass is a make stage with its own
  content stamp and log.

Scratch run dev6: route-6's second pass again
---------------------------------------------

Route-6's first-pass database (``10_eco_pass1.odb``) and its extraction,
through ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of 3b92264 (parasitics
before the SDC, clock repeaters, the repair on the new global route; the
twins still beside their drivers), 6 threads, then ``signoff run --only
slack,clocks,electrical -j 4`` on the routed database before fill:

- ECO on the extracted wires: 2 clock repeaters, 250 slew violations with
  the margin, 1,023 nets touched; on its estimates setup +21.0 ps, hold
  +5.4 ps at FF.
- New global route: setup -13.7 ps (85 endpoints), hold -14.1 ps at FF, 26
  pins over; after its repair (191 buffers, 85 setup endpoints) setup +9.9
  ps and no pin over. Detailed route 0 violations.
- Sign-off: setup **+5.3 ps** at SS (+160.1 at TT, +217.1 at FF); hold
  met, worst **+0.2 ps** at FF (``u_cleanq/slot[16]`` to
  ``u_cleanq/slot[0]``, a scan path); data slew 2 pins at SS (``prb_ready``
  101.0 ps, ``u_way_2/_0811_/A`` 100.0 ps), none at TT or FF; 22 register
  clock pins over 60 ps at TT (worst 73.7 ps, ``u_way_2``, behind twins
  beside their drivers).

Against route-6 (-2.3 ps, 73 / 14 / 11 slew pins, 11 clock pins): setup met
and data slew nearly so. The hold margin went to 10 ps on the +0.2 ps, the
far-port buffers on ``prb_ready``, and the twins to the centre of their
loads on the clock pins.

The clean-checkout run
----------------------

``make signoff`` from a clean clone of commit 1b1ebca with an empty build
folder, in an environment emptied as CI empties it (``env -i`` with only
``HOME``, ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), started
at 02:59; thread counts pinned at 8, detailed route 12. Synthesis to
detailed route (04:10) gave exactly route-6's figures (the same
``8_grt.log``; detailed route 0 violations after the same passes). The
ECO commits were pulled into the clone as they were made, and make was
started again in the same clone whenever the ECO's recipe or scripts had
changed under a pass already made; the content stamps kept every stage
before the ECO and made each ECO pass again from its own inputs.

First try (ECO at 11243e1 and d95d31f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Make was started again at 11243e1 when detailed route ended (04:10); pass 1
ran with that commit's scripts, and d95d31f (the far-port buffers, hold
margin 10 ps) was pulled in before pass 2 began.

- Pass 1 (04:49): before, setup -44.0 ps (TNS -1,184.6), hold +18.5 ps at
  FF, 42 clock pins over 55 ps at TT; repair: 5 clock drivers a size up,
  3 clock repeaters (``delaynet_26_clk``, ``clknet_3_7_0_clk``,
  ``clknet_4_7_0_clk_regs``), 640 slew violations with the margin, 166
  setup endpoints, 2,174 nets touched; on estimates +20.2 ps and +6.6 ps
  at FF. New global route: setup +7.8 ps, hold -35.7 ps at FF, 81 pins
  over; after its repair setup +15.5 ps and no pin over. Detailed route 0
  violations.
- Pass 2 (05:25): before (pass 1's routed wires, the flow's extraction):
  setup -6.0 ps, hold -22.7 ps at FF on 39 endpoints (``u_cleanq/current_region``
  and ``work``), worst slew 110.2 ps; the repair added 35 far-port buffers
  and 119 hold cells. Detailed route 0 violations.
- Sign-off, stopped by hand after 16 checks: **FAIL**. ``structure``
  found 31 combinational loops and 31 nets with drivers that can fight,
  ``equiv`` 23 outputs that differ from the synthesized netlist, and the
  gate-level bench did not build: the far-port buffer's driver net had
  kept the port's name (``prb_ready`` and 30 more), so the written netlist
  joined the driver to the port as well as the buffer's output (``assign
  prb_ready = far_port_net_4``). Setup was met and 4 data pins were over
  100 ps at SS (worst 103.7 ps), on that netlist.

The driver's net is renamed now (d0eb40c, tried on dev6's database: the
netlist drives ``prb_ready`` from ``far_port_buffer_4`` alone), and make
was started again in the clone at d0eb40c (05:35). Both ECO passes were
made again, since pass 1's scripts had changed; every stage before the ECO
was kept.

Second try (d0eb40c): two passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - ECO pass 1 (``10_eco_pass1.log``)
     - 06:15
     - before: setup -44.0 ps (TNS -1,184.6), hold +53.9 (SS) and +18.5
       (FF) ps, 42 clock pins over 55 ps at TT behind 5 drivers; repair: 5
       clock drivers a size up, 3 clock repeaters, 35 far-port buffers,
       635 slew violations with the margin (748 buffers), 166 setup
       endpoints, 14 hold cells; 2,249 nets touched; on estimates setup
       +20.2 ps, hold +10.1 ps at FF. New global route: setup +8.1 ps,
       hold -22.6 ps at FF, 67 pins over; its repair: 201 slew violations
       (292 buffers), 18 setup endpoints; after it setup +15.0 ps, no pin
       over. 64 trunk nets' guides moved up (1,290.5 um); detailed route 0
       violations; 67 trunk nets with wire below M6 beyond pin access
   * - ECO pass 2 (``10_eco_pass2.log``)
     - 06:51
     - before (pass 1's routed wires, the flow's extraction): setup +0.1
       ps, hold +6.9 (SS) and -9.0 (FF) ps on 8 endpoints, worst slew
       110.2 ps, 22 clock pins over 55 ps at TT behind 3 drivers; repair:
       3 clock drivers split with a twin at their loads' centre, 2 clock
       repeaters, 128 slew violations (118 buffers), 37 setup endpoints,
       47 hold cells; 392 nets touched; on estimates setup +0.5 ps, hold
       +10.2 ps at FF. New global route: setup +3.3 ps, hold -10.9 ps at
       FF, 26 pins over; its repair: 52 slew violations (86 buffers), 11
       setup endpoints; after it setup +12.5 ps, no pin over. Detailed
       route 0 violations; 66 trunk nets with wire below M6 beyond pin
       access
   * - sign-off (``signoff_run.log``)
     - 07:03
     - **SIGNOFF OPEN**, 24 checks passed; slack, clocks and electrical
       open on pending rows (below)

Sign-off against route-6 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Item
     - route-6, two passes
     - route-7, two passes
   * - setup at SS (func)
     - -2.3 ps, 2 endpoints (``wb_ready`` to ``u_probe/store[1]``)
     - -4.1 ps, 3 endpoints, TNS -6.3 ps
       (``u_cleanq/slot[3].u_entry/region[24]`` to ``u_cleanq/work[61]``);
       ``wb_ready`` no longer among them
   * - setup at TT, FF
     - +148.9 ps, +210.0 ps
     - +164.8 ps, +220.0 ps
   * - hold (worst)
     - +9.3 ps (FF)
     - +9.9 ps (FF), +22.5 (TT), +25.4 (SS)
   * - data pins over 100 ps (SS / TT / FF)
     - 73 / 14 / 11 (worst 178.7 ps)
     - 1 / 0 / 0 (``place12761/A``, 101.0 ps)
   * - register clock pins over 60 ps at TT
     - 11 (worst 68.0 ps)
     - 4 (worst 64.8 ps, ``u_way_2/rank_one_tag[21]``)
   * - port registers' skew at SS (clk)
     - 35.0 ps (limit 55.6)
     - 55.3 ps, 0 over: ``u_regs/access_address[4]`` at 381.1 ps against
       a mean of 325.9 ps
   * - cell area (sign-off), power
     - 7,759.7 um2, 107.5 mW
     - 7,802.8 um2, 107.6 mW

The make was stopped in its own checks (07:04) for a third pass.

Third pass (23d0e64)
~~~~~~~~~~~~~~~~~~~~

``ECO_PASSES`` went to 3 (23d0e64) and make was started again in the
clone at 07:04; the content stamps kept passes 1 and 2, whose inputs had
not changed, and made pass 3 from pass 2's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - ECO pass 3 (``10_eco_pass3.log``)
     - 07:43
     - before (pass 2's routed wires, the flow's extraction): setup -4.1
       ps (TNS -6.3), as sign-off gave on the same wires; hold +25.4 (SS)
       and +1.6 (FF) ps; worst slew 101.0 ps (``place12761/A``), as
       sign-off; 16 clock pins over 55 ps at TT behind 3 drivers. Repair:
       3 clock drivers split with a twin, 1 clock repeater, 68 slew
       violations with the margin (65 buffers), 38 setup endpoints, 26 hold
       cells; 285 nets touched; on estimates setup +0.5 ps, hold +10.3 ps
       at FF. New global route: setup +12.3 ps, hold -12.4 ps at FF, 32
       pins over; its repair: 41 slew violations (74 buffers), 3 setup
       endpoints; after it setup +17.0 ps and 3 pins over, on the clock net
       into ``clkbuf_3_5_0_u_way_3/rank_one_clk_twin`` (112.9 ps), which
       ``repair_design`` leaves alone. 69 trunk nets' guides moved up
       (1,502.5 um); detailed route 0 violations; 63 trunk nets with wire
       below M6 beyond pin access
   * - fill, GDS, sign-off (``signoff_run.log``)
     - 07:54
     - **SIGNOFF FAIL** (below)

Sign-off (``signoff_route-7.txt``, figures in ``signoff.csv``): 24 checks
pass; slack and clocks fail, electrical is open.

.. list-table::
   :header-rows: 1

   * - Item
     - route-6 (release 1.0)
     - route-7, two passes
     - route-7, three passes
   * - setup at SS (func)
     - -2.3 ps, 2 endpoints
     - -4.1 ps, 3 endpoints
     - **+13.5 ps** (``u_merge/victim_select[4]`` to
       ``u_probe/store[0].entries[11]``); TT +169.5, FF +227.9
   * - hold (worst)
     - +9.3 ps (FF)
     - +9.9 ps (FF)
     - +6.8 ps (FF), +22.9 (TT), +24.4 (SS)
   * - pins over 100 ps (SS / TT / FF)
     - 73 / 14 / 11
     - 1 / 0 / 0
     - 4 / 3 / 3, all on the net into
       ``clkbuf_3_5_0_u_way_3/rank_one_clk_twin`` and its driver's input
       (worst 120.7 ps at SS)
   * - register clock pins over 60 ps at TT
     - 11 (68.0 ps)
     - 4 (64.8 ps)
     - **0** (worst 58.7 ps)
   * - port registers' skew at SS (clk, limit 55.6 ps)
     - 35.0 ps
     - 55.3 ps
     - **58.6 ps**, 1 of 480 over (``u_regs/access_address[4]``, 377.9 ps
       against a mean of 319.3 ps); TT 46.2 ps, FF 40.1 ps
   * - cell area (sign-off), power, IR drop
     - 7,759.7 um2, 107.5 mW, 1.85%
     - 7,802.8 um2, 107.6 mW
     - 7,821.8 um2, 107.7 mW, 1.85%

The slack and clocks checks also failed on the pending rows for setup and
for register clock slew, under which nothing failed any more: the rows
were removed after the run.

Diagnosis of what is left:

- The twin that pass 3 made for ``clkbuf_3_5_0_u_way_3/rank_one_clk``
  stands at the centre of the loads it took (11243e1), so its input wire
  runs from the trunk net to that centre; its input reached 120.7 ps at
  SS. The global route of pass 3 showed it (112.9 ps), but the repair on
  that route is ``repair_design``, which leaves clock nets alone, and
  ``repair_clock_wires`` runs only on the extracted wires before it. The
  next step is to weigh the twin's input wire when placing it (half way
  between its driver and its loads, as a repeater stands) and to run
  ``repair_clock_wires`` on the new global route too.
- The port register skew grew with the clock repeaters: pass 1's
  repeater on ``clknet_4_7_0_clk_regs`` took 18 of its 20 loads, among
  them the branch to ``u_regs/access_address[4]``; after two passes the
  skew was 55.3 ps, within 0.3 ps of the limit, and pass 3's clock changes
  took it to 58.6 ps. The ECO judges no port skew; the next step is to
  leave the port registers' branches out of the repeaters' loads, or to
  measure port skew in the ECO and balance it.
- Each pass's repair shrank (2,249, 392 and 285 nets touched), and setup
  and register clock slew closed at the third pass, so the passes
  converge on timing; what they add to the clock tree is what is left.
