route-1: first clock tree and global route
==========================================

This run took the netlist of commit 55e9331 (the RTL frozen since) through
the new stages after placement: ``flow/cts.tcl``, ``flow/repair_timing.tcl``
and ``flow/route_global.tcl``, at the flow commit 7d8f6fd. Global placement
still used the platform's density of 0.6.

Clock tree
----------

Two changes to the tree came from reading its first build:

* The tree builder put the free registers (those behind no clock gate) about
  20 ps after the gated ones on average, and up to 110 ps apart locally:
  ``u_merge/corner_parity_error[6]`` was clocked at 244 ps through the corner
  gate and the next flop of its scan chain, ``u_merge/third_vector[33]``, at
  354 ps through five series delay buffers. The stage now measures both
  means and takes out series delay buffers on the free branch until they
  agree (one buffer here: free 354.7 to 335.0 ps, gated 335.3 ps).
* The way macros take 50 ps of hold on every input and give 218 ps from
  clock to output, and their write paths had 575 ps of setup to spare. They
  are now clocked about 100 ps before the mean register arrival, from the
  trunk net whose arrival suits that best. The macro clock pins arrive at 178
  to 251 ps against a register mean of 335 ps, with 52 to 55 ps of slew,
  since ways 2 and 3 were mirrored so that their clock pins face the open end
  of their channel (the first build had 167 ps there).

After the tree and its repair (``build/gauge_drt/7_cts.log``)::

    Before repair      setup -55.8 ps   hold -69.1 ps (SS)  -51.8 ps (FF)
    After setup repair setup  +0.3 ps
    After hold repair  setup  +0.3 ps   hold +20.9 ps (SS)  +9.3 ps (FF)
    Inserted 7545 hold buffers.

Of the hold misses before repair, about 2,340 were scan shift paths, flop
to next flop, and about 210 functional; most were within 20 ps.

Global route
------------

The route did not converge in 30 rounds and was stopped after another
round with non-default rules dropped. A route with no extra rounds gave::

    Layer   Resource   Demand   Usage   Max H / Max V / Total overflow
    M2        426880   146071   34.2%       7 /  0 / 1918
    M3        572136   251911   44.0%       1 / 30 / 3142
    M4        476323   146276   30.7%       9 /  0 / 2058
    M5        544879    87770   16.1%       0 / 22 / 1702
    M6        431203    78092   18.1%       8 /  2 / 1248
    M7        439027    23054    5.3%       2 / 27 / 2324
    Total    2890448   733174   25.4%      27 / 81 / 12392

Binned by 20 um, the overflow lies in the corner square (x and y below
84 um), where the queue, merge and PLRU logic sits between the ways it
serves, and at the inner corner of the notch where ways 0 and 1 open their
channels; single gcells there held 207 routes for 19 tracks. The east end of
the south arm, above ways 6 and 7, was empty (picture of place-4). The
average use of 25% shows the cause is the cells' spread, not the layers.

Fix for the next run: global placement at a density of 0.5 with
routability-driven spreading, and hold repair with the hold cells HB1xp67
to HB4xp67 freed and a 5 ps margin, the routed ECO stage taking the rest.
