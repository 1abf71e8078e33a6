Gauge-DRT integration notes
===========================

Gauge-DRT is one flat hard block, ``gauge_drt``, on ASAP7, placed as an L
around the home agent, whose notch takes the northeast third of the block's
bounding box. The processor carries eight of them, one per DRAM-cache
channel. This note gives what chip integration needs: ports and budgets by
edge, clocks and resets, the APB crossing and the hand-off views. The
figures are those of release 1.0, run route-6 (``runs/route-6.rst``; the
collected list is ``runs/integration_figures_route-6.txt``):
``make integration-figures`` collects them into
``build/gauge_drt/reports/integration_figures.txt`` from the final database,
the whole sign-off run's ``report.json``, the clock measures
(``make measure-clock-skew``), the port slack per corner (``make port-slack``)
and ``scan_chains.txt``, and fails if any of them is missing. The
behaviour at the ports is specified in ``doc/interface.rst`` and the design
in ``doc/plan.rst``.

Outline
-------

The outline as built (``flow/floorplan.tcl``) is a 225.13 x 191.70 um bounding
box with the notch in its northeast corner, so both legs are 87.35 um wide and
the L's area is 28,757 um2. The die is the L polygon itself. The box was
resized at RTL freeze from the cell area measured after the clock tree, for
53% utilization (``doc/plan.rst``, Floorplan). Signals use M1 to M7; M8 and
M9 carry power, fed from the block's M9 pins.

Pin map by edge
---------------

The abstract LEF (``make views``) has the die box as its SIZE, so its
bounding box covers the notch. No obstruction enters the notch, on any layer,
and the obstructions close the whole L on M1 to M8. M9 keeps only the
block's own straps, so that the chip grid reaches the supply pins on M9.
``make check-abstract`` reads the LEF back and compares its size, every
pin's direction, layer and shapes, and its obstructions with the database.

.. list-table:: Pins by edge and layer
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - 82 pins: ``clk``, ``rst_n``, ``req_valid``, ``req_ready``, ``req_addr`` (46 bits), ``req_op`` (2), ``req_socket`` (4), ``req_tag`` (12), ``pred_valid``, ``pred_clean``, ``pred_tag`` (12)
   * - North, west leg
     - M5
     - 100 pins: ``pclk``, ``presetn``, ``apb_paddr`` (12 bits), ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata`` (32), ``apb_prdata`` (32), ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
   * - Notch west edge
     - M4
     - 44 pins: ``prb_valid``, ``prb_ready``, ``prb_region`` (34 bits), ``prb_id`` (8)
   * - Notch south edge
     - M5
     - 10 pins: ``rls_valid``, ``rls_ready``, ``rls_id`` (8 bits)
   * - South
     - M5
     - 42 pins: ``wb_valid``, ``wb_ready``, ``wb_addr`` (40 bits)

Ports and budgets
-----------------

Port delays count from the mean arrival of the port's clock at the block's
registers. Every input is expected to be driven like a ``BUFx4_ASAP7_75t_R``
and every output sees 4 fF. Every output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 22

   * - Edge
     - Ports
     - Clock
     - Budget (func), in and out
   * - West
     - ``req_valid``, ``req_ready``, ``req_addr[45:0]``, ``req_op[1:0]``,
       ``req_socket[3:0]``, ``req_tag[11:0]``, ``pred_valid``,
       ``pred_clean``, ``pred_tag[11:0]``
     - ``clk``
     - 500 ps
   * - West
     - ``clk``, ``rst_n``
     -
     - reset asynchronous
   * - Notch west edge, near the inner corner
     - ``prb_valid``, ``prb_ready``, ``prb_region[33:0]``, ``prb_id[7:0]``
     - ``clk``
     - 445 ps
   * - Notch south edge, near the inner corner
     - ``rls_valid``, ``rls_ready``, ``rls_id[7:0]``
     - ``clk``
     - 445 ps
   * - South
     - ``wb_valid``, ``wb_ready``, ``wb_addr[39:0]``
     - ``clk``
     - 610 ps
   * - North, west leg
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - ``pclk``
     - 4 ns
   * - North, west leg
     - ``pclk``, ``presetn``
     -
     - reset asynchronous
   * - North, west leg
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``, ``pclk``
     - 50% of the clock (func), 4 ns (shift)

The cleaning queue has 20 entries (``CQ_DEPTH`` 20): the block absorbs 20
back-to-back overflows before ``req_ready`` falls for lack of a queue credit
(bench run ``+test=overflow``). One ready serves reads and writes, so a full
queue, for instance behind a long ``wb_ready`` low, holds reads too.

In the ``shift`` mode every port is held to 4 ns in and out on the 10 ns shift
clock. The probe and release ports face the home agent across the notch, near
its inner corner, which is why their budget is the tightest.

Port timing against the budgets
-------------------------------

The worst setup and hold slack of each interface group, timed flat on the
final database with the ``func`` constraints, one corner per session
(``make port-slack``, ``scripts/port_slack.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - ``req_*``, ``pred_*``
     - +18.5 / +105.5
     - +220.9 / +73.2
     - +311.4 / +54.5
   * - ``prb_*``, ``rls_*``
     - +42.9 / +112.9
     - +265.0 / +77.9
     - +363.9 / +57.8
   * - ``wb_*``
     - **-2.3** / +79.8
     - +148.9 / +66.6
     - +210.0 / +50.1
   * - ``apb_*``
     - +5,583.4 / +61.4
     - +5,711.2 / +43.2
     - +5,768.7 / +30.5

``wb_ready`` misses its 610 ps budget by 2.3 ps at SS (two endpoints in the
probe store, design review P-5): the block is not signed off, and the top
should not take the last 3 ps of that budget until a later release meets it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1111 ps (900 MHz)
     - 10 ns
     - Root at the west edge; trunk on M6 and M7 only
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - Asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. ``scan_en`` is 0 in ``func``. The two clocks share no path except the
synchronized APB handshake, so they are asynchronous to each other at the
chip level too and need no balancing.

Clock insertion delay and skew at the port registers
----------------------------------------------------

Port budgets count from the mean clock arrival at the registers, so the top
must balance its clock to that mean. ``make measure-clock-skew`` gives the
figures at SS, TT and FF (``scripts/clock_skew.tcl``); those below are run
route-16's (``runs/measures_route-16.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` mean insertion
     - ``clk`` worst port register from the mean
     - ``pclk`` mean insertion
   * - SS
     - 345.4 ps (315.8 to 374.7; skew 58.9 ps over 7,572 registers)
     - -22.0 ps (``u_cleanq/last_offered``)
     - 80.8 ps (skew 2.3 ps)
   * - TT
     - 251.8 ps (230.0 to 280.6; skew 50.6 ps)
     - -14.7 ps (``u_cleanq/last_offered``)
     - 58.9 ps (skew 2.3 ps)
   * - FF
     - 204.4 ps (185.4 to 232.1; skew 46.8 ps)
     - -12.3 ps (``u_cleanq/current_region[22]``)
     - 48.1 ps (skew 2.4 ps)

Power and IR drop
-----------------

Power is sign-off's (run route-16), on the final netlist with extracted
parasitics, with the activity of the bench's workload run
(``+test=workload``): 107.9 mW in total, of which the macros
93.5 mW, over a workload of
19,133 ns. The macros' power is what their
Liberty files and the specification's figures for IR analysis state (4 mW
per 256x64 macro and 2.5 mW per 256x34 macro), so power and IR drop are
estimates.

The static IR drop of the block, fed with ideal supplies at its M9 pins, is
1.85% of the supply
(12.9 mV). The chip grid's drop down to those
pins adds to it, and the two together must stay within the specification's
2% per rail. The block therefore uses 92% of the
2%, and leaves the rest to the chip grid.

Scan chains
-----------

The block has 8 chains, each from
``scan_in[n]`` to ``scan_out[n]`` on the north edge of the west leg. Chains
on ``clk`` are 1,081 or 1,082 (seven chains) flops long and
the chain on ``pclk`` 88 (route-16). At the
100 MHz shift clock, the longest chain shifts in
10.82 us (1,082 flops). ``scan_en`` is held at 0 in the ``func``
mode.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low at the ports. Each
is synchronized inside the block in its own domain, and every flop takes its
reset synchronously, so the domain's clock must run while the reset is low,
for at least four of its cycles. The synchronizer's second stage clears the
port ready flops a cycle before the third resets the logic, so no port
accepts a transfer into logic that is being reset.

Core reset alone (``rst_n``):

* requests in flight are dropped without predictions, held probes without
  releases, and the cleaning queue without its writebacks;
* registers, counters, tables and poison bits return to their reset values and
  ``HASH_SEED`` unlocks; ``CTRL.PREDICT_EN`` is 0, so every read is answered
  not clean until software enables prediction;
* ``req_ready`` stays low through the 256-cycle init sweep that follows;
  ``prb_ready`` rises within three cycles of the reset ending, and probes then
  release at once;
* an APB access during the reset fails with PSLVERR, and one left pending by
  the reset fails the same way; none is performed twice.

A core reset alone loses the tracked regions, the queued writebacks and the
held probes, while the DRAM cache keeps its dirty lines. Two rules therefore
bind the rest of the system:

* software must clean or invalidate every line of the DRAM cache that can be
  dirty from before the reset before it sets ``CTRL.PREDICT_EN``. Seeing
  ``STATUS.INIT_BUSY`` fall is not enough: with prediction enabled and no
  cleaning, a line that was dirty before the reset is predicted clean and the
  read returns stale data from memory (bench run ``+test=core_reset_loss``);
* the home agent must reissue every probe that was accepted and not released
  when the core reset came. No release will come for it, and the reissued
  probe waits only for entries made after the reset.

An APB access that meets a core reset fails with PSLVERR exactly when it was
not performed, so software can repeat every access that failed. A write
performed just before the reset completes normally and is then undone by the
reset, like any earlier write.

APB reset alone (``presetn``): only the APB side is reset and ``apb_pready``
stays low until it has left reset. The core, its registers and the request,
probe and writeback traffic carry on. A write in flight takes effect once or
not at all.

APB crossing
------------

All registers live in the ``clk`` domain. The APB side holds each access as a
level request with its address and data, the core samples them after a
two-flop synchronizer, performs the access and answers with a level
acknowledge that crosses back the same way. Both then fall before the next
access. ``apb_pready`` is low for the whole crossing, which takes 5 ``pclk``
cycles in this design; the interface promises no latency, and software must
not assume one.
Only the request, the acknowledge and the core's reset level cross through
synchronizers; the address, data, read data and error are held stable while
they are sampled. The synchronizer flops have no reset, so a request that is
still high when the core leaves reset is seen high, and the core refuses it
with an error instead of taking it for a new access.
The block's constraints bound each of the three crossing paths to 1111 ps,
one ``clk`` period. The APB side gives up an access in flight only on two
samples in a row of the core's reset level, the first taken at the ``pclk``
edge at which its request rose; ``doc/interface.rst``, Resets, gives the
delays and clock periods at which this rule holds. An integrator who
retimes or moves the crossing flops must keep each of these paths within
1111 ps.

Hand-off views
--------------

The Makefile builds the views from the repository and the installed tools.
None is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Contents
     - Exists once
   * - Netlist
     - Verilog netlist of ``gauge_drt`` with the 16 macros as instances
     - synthesis has run; the hand-off netlist is the routed one, after the
       ECO stage
   * - SDC
     - Constraints per mode (``func``, ``shift``), by clock and interface,
       with the grade fragment
     - the grade script has run
   * - LEF
     - Abstract of the L outline, pins and routing blockages
     - detailed routing has finished
   * - Liberty
     - Timing model of the block, one per corner (SS, TT, FF)
     - detailed routing and extraction have finished
   * - SPEF
     - Parasitics extracted from the routed design
     - detailed routing has finished
   * - GDS
     - Layout, streamed with KLayout
     - fill and the GDS stage have run

``make views`` writes them into ``build/gauge_drt/views/``: the GDS copied
from the final stage, the abstract LEF, the routed netlist with and without
supply pins, the SDC of the ``func`` mode, the SPEF and one Liberty file per
corner, each written in an OpenROAD session that holds that corner's views
alone, so that the fast model does not take the slow clock-to-output times.
Every view is checked to exist, each Liberty file is read back and its
pins compared with the LEF's, and the LEF is read back against the database
(``make check-views``). ``make check-liberty-timing``, part of
``check-views``, reads each corner's Liberty file back against flat timing of
the database at that corner: the setup at the input and the clock-to-output
at the output with the least slack in each interface group, at the SDC's
4 fF load, into ``build/gauge_drt/views/liberty_timing_<corner>.txt``.

Two points for the top level:

* The abstract LEF's bounding box covers the notch but no obstruction does:
  the notch is free for the home agent on every layer. OpenROAD's
  ``write_abstract_lef`` alone obstructs the notch, so ``scripts/write_views.tcl``
  rewrites the obstructions.
* The Liberty models do not carry the block's grade derates (aging and OCV).
  The installed ``write_timing_model`` (OpenROAD 26Q2) times the block
  without the SDC's ``set_timing_derate`` lines, so each arc is the
  underated figure; the hand-off SDC carries the derates for the block's own
  timing only. ``make check-liberty-timing`` therefore compares the views
  with flat timing without derates, and reports beside it the flat timing
  with derates; the difference is what the top must add to the block's arcs
  (its own derates on the block, or a margin) to time the ports as sign-off
  times the block.
* Setup and hold in the views are single values per edge, not tables over
  the input slew; clock-to-output is a table over the output load only.
* Clock-to-output in the views is the latest arrival only, so a hold check
  at the top against the views uses the late figure; the check reports the
  earliest flat arrival of the same output beside it.
* The clock pins carry the block's insertion delay as clock tree paths; with
  an ideal clock at the top, OpenSTA takes it out of the clock-to-output
  arcs, so the top's clock must be propagated, or balanced to the block's
  mean insertion, for the arcs to hold.

What rests on estimates
-----------------------

* The macros have one typical timing model, which serves every corner, so
  every figure through a macro (setup into and out of the ways, the Liberty
  views' arcs through them) is an estimate.
* The macros' power is their stated figure, not a simulation, so power and IR
  drop are estimates.
* ``make check-liberty-timing`` has not yet run on the final database, so the
  Liberty views' arcs have not been compared with its flat timing.
