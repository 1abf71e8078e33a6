place-2 and place-3: queue reworked, then the queue depth at 20
===============================================================

place-2 (commit 6ea2840) reworked the cleaning queue so that ``wb_ready``
selects between precomputed outcomes. The worst slack rose to -74.0 ps, still
on ``wb_ready`` into ``u_probe/probe_held_event`` and the queue's occupancy.

The first synthesis counted 32,061 cells at ``CQ_DEPTH`` 16, a third under the
planned 48,000. The depth is the parameter that moves the size most, so it
went to 20, the top of its accepted range (commit 9f117fb). place-3 then had
33,938 cells and the miss grew back to -165.7 ps over 170 endpoints, all from
``wb_ready``: twenty entries widen the free, occupancy and next-entry logic
that the port still reached through several levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - CQ_DEPTH
     - 16
     - 20
   * - Cells
     - 31,546
     - 33,938
   * - Worst setup slack
     - -74.0 ps
     - -165.7 ps
   * - Failing endpoints
     - 34
     - 170
   * - S3 group
     - +232.6 ps
     - +239.3 ps
   * - Utilization over the L
     - 53.2%
     - 54.9%

What followed: place-4.
