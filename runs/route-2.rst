route-2: outline at 53%, global route without overflow
=======================================================

This run rebuilt the frozen netlist (the RTL of commit 55e9331, unchanged
since) from the floorplan, with the fixes that route-1 called for and more
that its own first attempts showed. Placement to global route ran at the
flow commit 643ab8c; detailed route, ECO, fill and GDS with the stage fixes
of the commit that adds this record.

What changed, and why
---------------------

* The L was resized from the cell area measured after the tree in route-1
  (``doc/plan.rst``, Floorplan): 225.13 x 191.70 um, legs 87.35 um, L of
  28,757 um2. Placed utilization 51.2% (``make check-floorplan``).
* The first CI run on the mirrored ways failed ``flow/check_physical.tcl``:
  "macro u_way_2/u_vec_ram/u_ram: 55 VDD stripes reach no grid via". The
  macro grid listed only the orientations R0 and MY; it now lists MX and
  R180 too.
* Global placement at a density of 0.5, routability-driven.
* Hold repair with the hold cells HB1xp67 to HB4xp67 and a 5 ps margin.
* A route with no extra rounds still showed 11,916 overflow, but that figure
  is the pattern route alone and says little; after three rounds only M6
  and M7 overflowed (327, none below), at two gcells where clock nets with
  the tree builder's double-spacing rule crossed. With the rules taken off
  the 622 clock nets that carried them, three rounds left 478 (mostly at
  the notch's inner corner, in gcells half outside the die) and the full
  route converged.

Figures
-------

After the tree and its repair (``build/gauge_drt/7_cts.log``)::

    Before repair      setup -67.7 ps   hold -74.3 ps (SS)  -56.7 ps (FF)
    After setup repair setup   0.0 ps
    After hold repair  setup  -1.1 ps   hold +13.1 ps (SS)  +4.9 ps (FF)
    Inserted 3681 hold buffers.          (route-1: 7,545)

Global route (``build/gauge_drt/8_grt.log``), 3 minutes::

    Layer   Resource   Demand   Usage   Overflow
    M2        481714   178369   37.0%   0
    M3        642751   280853   43.7%   0
    M4        533603   152464   28.6%   0
    M5        597959    96561   16.1%   0
    M6        468023    70847   15.1%   0
    M7        475371    20489    4.3%   0
    setup at global route: -36.8 ps, floor -55.6 ps
    worst hold (SS, scan_en low): -8.2 ps

Detailed route (``build/gauge_drt/9_drt.log``), 69 minutes on 8 threads:
13,646 violations after the first pass, 1,738 after the third, then the
repair passes brought them to 0. Wire 464,037 um (M2 90,340, M3 165,736,
M4 100,560, M5 56,117, M6 40,323, M7 10,960 um), 508,996 vias.

ECO on the routed database
--------------------------

On the extracted wires, with both corners loaded, the routed design had
92.5 ps of setup to spare and a worst hold slack of -19.2 ps, on 366
endpoints (``u_ingress/u_south_leg/compare_tag[7]`` SI the worst): the 5 ps
margin of the repair before routing was not enough for what routing added.

The first ECO repaired them with hold buffers, took the
wires off the 76 nets it touched and routed them again with the incremental
global router and the detailed router. The incremental global route needed
``-allow_congestion``, and the detailed router then laid routes over the
existing wires: 1,273,774 violations at 70% of its first pass, when it was
stopped. The ECO stage now changes no connection: the launching flops of
the failing hold paths are swapped from LVT to RVT, which has the same
footprint and pins, and the swaps are applied to the routed database in a
session without extraction, which would drop the router's patches.

The swap moved 62 flops and left 18 hold endpoints (12 D, 6 SI) on the
flow's extraction, the worst still -19.2 ps. Fill placed 69,752 filler and
decap cells; 242 nets of the scan enable tree, named like their buffers,
were renamed, since the first sign-off run stopped in its netlist reader on
``scan_enable_branch_0`` ("a signal with the same name was already
created").

Whole sign-off run
------------------

``signoff run signoff/gauge_drt.toml -j 12 --record``, both modes, every
corner, 18 minutes (``runs/signoff.txt``, figures in ``runs/signoff.csv``)::

    SIGNOFF FAIL gauge_drt (not signed off): 25 passed; failed: slack,
    clocks, electrical

Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on both
netlists), size, structure, crossings, equiv, rtl, placement, macros, grid,
routing, power (107.0 mW, 93.5 of it the macros' stated power), ir (1.849%,
12.9 mV), drc (92 of 460 windows drawn; 50,752 markers in 16 rules that stock
blocks break too), lvs (metal and vias traced to the cells' pins; ASAP7 has
no device deck), corners, parasitics, sdc, constrained, exceptions, goals.

Failed, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - slack, setup func SS
     - -75.9 ps, 85 endpoints, TNS -1,474 ps; the flow's own extraction of
       the same database gives +93.0 ps (``runs/setup_ss.txt``)
   * - slack, hold, both modes
     - -11.1 ps (SS), -14.1 ps (TT), -26.8 ps (FF, 154 endpoints)
   * - electrical, slew
     - 752 pins over 100 ps at SS, worst 262 ps
   * - electrical, port buffers
     - 49 inputs meet logic with no buffer between
   * - clocks, slew at TT
     - 32 register clock pins, worst 76.7 ps against 60 ps

The project's own checks on the same database (``make own-checks``):
scan shift passes on every chain of the final netlist and fails on both bad
inputs; the clock layer report fails, with 87 of 829 trunk nets carrying wire
below M6 beyond pin access (``runs/clock_layers.txt``); utilization over the
L 54.3%; SLVT 19.2% of 44,685 cells; clk skew 100.4 ps at SS (a miss against
the project's 100 ps) and 71.6 ps at FF, port registers within 48.3 ps of the
mean, macros 102 ps before it (``runs/measures.txt``).

The two setup figures differ by 170 ps on the same wires. Sign-off's worst
path runs from ``u_merge/victim_select[3]`` through way 3's compare logic in
the west arm and back through the merge and queue to the probe buffer; its
wire delays there are larger than the flow's extraction gives. The next
routing run repairs against sign-off's parasitics, with a larger hold margin,
slew repair after global route and port buffers.
