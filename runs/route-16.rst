Route-16: the APB abandon rule of P-10 and the clock repair aimed at 60 ps at SS
================================================================================

Issue 25 asked for one layout pass with two changes: the APB side's rule
for giving up an access in flight (design review P-10, ``rtl/drt_apb.v``,
3f1ec20) and the flow's clock repair aimed at the grade's 60 ps clock
transition at every pin of a clock net and at every corner (3f1ec20,
c886f97, 065038a), with an own check of that limit
(``scripts/clock_transition.tcl``, c886f97). This record gives the run
that laid the block out with both. All times are UTC, 2026-12-23 and 24.
The machine was a new one again this session; no build folder of the
earlier sessions was there.

What ran
--------

``make signoff`` in a fresh clone with no build folder, in CI's emptied
environment (``env -i``, an empty HOME, the plain system PATH and the tool
locations that ``.ci/run`` sets), threads pinned as before (8, detailed
route 12):

- 22:37, the clone at 37d2ec8: synthesis to ``9_drt.odb``, done at 23:17.
  A first start at 3f1ec20 (22:17) was stopped at global route and the
  build folder emptied, because 6ab2130 changed a comment in
  ``rtl/drt_apb.v``, an input of synthesis.
- at 22:41, during the clock tree stage, the clone was moved to c886f97:
  ``scripts/clock_slew_drivers.tcl`` (an input of the ECO passes only)
  counts the drivers' own outputs, and the own check and its make targets
  came in (``mk/measures.mk``, inputs of no stage). The four full ECO
  passes ran from 23:17 to 01:19.
- at 00:18, during the third pass, the clone was moved to 065038a: the
  last pass sizes a listed clock gate (``flow/eco_touch.tcl``, an input of
  the last pass only). The last pass ran 01:19 to 01:42, fill and the GDS
  to 01:44, the sign-off run to 01:53, the own checks to 02:19.

By the content stamps, no stage that had run changed its inputs with
either move, so the stages are those of a clean clone of 065038a; that is
the stamps' claim, not a second run.

The clock repair of each pass
-----------------------------

Each full pass lists, on its input's extracted wires at the slow corner,
the drivers of every clock net pin (buffer, inverter and gate inputs,
macro and register clock pins, the drivers' outputs) over 55 ps, repairs
them (a size up, or a twin from BUFx16f), then repairs the trunk nets whose
buffer or gate inputs are over 55 ps (``repair_clock_wires``), then routes
every net again.

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock net pins over 55 ps at SS (drivers)
     - Listed drivers repaired
     - Trunk drivers repaired
     - Trunk nets failing after the route (route-15)
   * - 1 (23:17 to 23:45)
     - 120 of 11,943 (25)
     - 20 a size up, 5 twins
     - 7 a size up, 4 twins or repeaters
     - 48 (38)
   * - 2 (to 00:16)
     - 42 of 11,957 (8)
     - 8 twins
     - 1 a size up, 1 twin or repeater
     - 51 (30)
   * - 3 (to 00:49)
     - 43 of 11,973 (13)
     - 1 a size up, 11 twins
     - 4 a size up, 5 twins or repeaters
     - 48 (42)
   * - 4 (to 01:19)
     - 11 of 12,005 (5)
     - 1 a size up, 4 twins
     - 2 a size up, 2 twins or repeaters
     - 58 (39)
   * - last (to 01:42)
     - 7 of 12,013 (3)
     - 3 twins; no clock gate listed
     - none (not run in the last pass)
     - 60 (39)

The pins over the limit lay mostly on the leaf nets of the ways' rank
clocks (``clkbuf_3_*_0_u_way_2/rank_one_clk`` and ``u_way_3``, up to
100.0 ps at SS after the first pass) and on the macro clock buffers'
inputs and outputs. The third pass listed an ICGx1,
``u_way_3/u_rank_two_gate/u_icg``, at 95.9 ps; ``repair_clock_wires``
gave its net a repeater, and 065038a lets the last pass size a listed gate
instead. After the last pass's route, its listing found 0 of 12,019 clock
net pins over 60 ps at SS (``10_eco_touch_clock_after.txt``). On the flow's
estimates the last pass left setup at +0.8 ps and hold at +5.0 ps at FF.

Sign-off
--------

**SIGNOFF PASS**, 27 checks passing (``signoff_route-16.txt``; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record).

- setup +0.2 / +140.8 / +192.5 ps at SS / TT / FF (route-15: +15.3 /
  +162.3 / +218.2), every one from ``wb_ready`` to
  ``u_cleanq/current_region[2]``; the worst internal path at SS is +1.4 ps
  (``setup_ss_route-16.txt``);
- hold +28.8 / +18.1 / +10.8 ps in both modes (route-15: +22.1 / +18.1 /
  +9.8);
- data slew worst 93.8 ps at SS (``place13349/A``), 81.5 ps at TT, 84.3 ps
  at FF; 0 pins over 100 ps;
- register clock pins at TT: worst 46.1 ps (route-15: 43.9 ps), 0 of 7,660
  over 60 ps;
- port register skew 22.0 ps at SS against 55.6 ps (route-15: 28.6 ps);
- 0 routing violations; IR drop 1.85%; power 107.9 mW; cell area
  7,094.53 um2; 31,483 cells in sign-off's count, 34,025 synthesized;
- mutants: the default draw's survivors are 7, 11, 22 (all) and 96
  (control), as before; drc on its default draw passes.

Setup at SS is met by 0.2 ps, on an input port path. The mean clk
arrival at SS rose from 334.8 ps (route-15) to 345.4 ps with this run's
clock repair; the path was not broken down further this session. The
flow's estimate after the last pass read +0.8 ps, so no repair aimed at
it.

Own checks
----------

- Clock transition (``clock_transition_route-16.txt``): **PASS** in all
  six runs, 12,021 pins on 1,946 clock nets at each corner in each mode:
  worst 54.6 ps at SS (``way4_ram_clock_buffer/Y``; buffer inputs 54.0,
  gate clock inputs 52.0, register clock pins 49.2, macro clock pins
  46.3), 49.2 ps at TT (``clkbuf_3_7_0_u_way_3/rank_one_clk_twin_2/A``;
  register clock pins 46.1), 49.5 ps at FF (the same pin; register clock
  pins 45.4); func and shift give the same figures. Its bad input
  (``clock_buffer_weak``) fails as it must in the same run.
- Clock trunk wire below M6: **fails** on 60 trunk nets, 81.0 um
  (``clock_layers.txt``; route-15: 39 nets, 47.8 um); the longest is
  ``clknet_0_pclk`` with 9.0 um, 32 nets carry under 1 um. The many
  twins of this run made more trunk nets, and the fourth pass and the last
  pass added failing nets (58 and 60 after 48 to 51).
- Views: **fails** on one read-back. The SS Liberty view gives
  ``wb_addr[35]`` a rising clock-to-output of 538.58 ps where flat timing
  without derates gives 521.85 ps: +16.73 ps, beyond the +15 ps that
  ``scripts/check_liberty_timing.tcl`` allows (falling +14.40 ps; at TT
  +10.39 ps). The view is the higher, so it errs on the side of the top's
  setup, but it is outside the check's bound. ``wb_addr[35]`` is driven by
  an INVx2 (RVT) 3 um from its pin; why the view differs by more than on
  route-15 was not found this session.
- Pass: clk skew 58.9 / 50.6 / 46.8 ps at SS / TT / FF (route-15: 61.5 /
  48.9 / 44.2), utilization over the L 54.6%, SLVT 20.0%, the scan shift
  through every chain, the derated SS setup report (+0.2 ps), the
  integration figures, the layout picture, the router marker check; each
  with its bad inputs where it has them.

Times
-----

Synthesis to detailed route 40 minutes, the four full passes 28, 31, 33
and 30 minutes, the last pass 23, fill and the GDS 2, the sign-off run 9
and the own checks 26 (the six clock transition sessions took 4 minutes
of them). Beside it ran, at times, a CI dry run (ci44), three mutant draws
and the testbench helpers' builds.
