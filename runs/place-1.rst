place-1: first placement on the L floorplan
===========================================

The first full RTL (commit 888cb77, ``CQ_DEPTH`` 16) through synthesis and
the project's stages on the first-cut box of 220 x 190 um. Macros placed
legally, ways 0 to 3 in the west arm and 4 to 7 along the south edge.

Internal paths met with room: the S3 group (macro read data to the corner
registers) had +239.2 ps and register-to-register paths +35.9 ps. Every one
of the 221 failing endpoints started at an input port::

    Startpoint: wb_ready (input port clocked by clk)
    Endpoint: u_probe/probe_held_event$_SDFF_PP0_
     610.00  610.00 v input external delay
    ...
        -167.98   slack (VIOLATED)

``wb_ready`` has 610 ps of the 1111 ps period outside the block, and here ran
through the queue's free and occupancy logic and then the probe's OR4 and OR5
mask reductions, about 12 gates. That is an RTL fault: a late input must reach
the flops at the last gate.

Utilization over the L was 50.8% against 53%.

What followed: the queue and probe logic was reworked so that each decision
is made for both values of ``wb_ready`` (place-2), and the box was shrunk to
212.4 x 188.2 um with 84.2 um legs.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Worst setup slack
     - -168.0 ps
     - -74.0 ps
   * - Failing endpoints
     - 221
     - 34
   * - Utilization over the L
     - 50.8%
     - 53.2%
