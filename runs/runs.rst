Runs
====

Every run of the flow that decided something, newest last. Timing is setup at
SS at 1111 ps after detailed placement, with ideal clocks, placement
parasitics, every grade derate and 30 ps uncertainty
(``scripts/placed_timing.tcl``). Hold, overflow and DRC wait for the clock
tree and routing, which have not run.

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

Cells are the synthesized standard cells (macros apart). The records:
``place-1.rst``, ``place-2-3.rst`` and ``place-4.rst``. Report excerpts of
place-4: ``placed_timing.txt`` (groups and worst ten paths),
``unit_cells.txt`` (cells per unit), ``utilization.txt`` (over the L),
``slvt_share.txt``, and the picture ``layout_placed.png``.
``unit_cells_cq16.txt`` is the same RTL synthesized at ``CQ_DEPTH`` 16.
