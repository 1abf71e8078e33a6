place-4: wb_ready only at the load select
=========================================

Commit 55e9331 changed the queue and the probe buffer so that ``wb_ready``
enters only at the select of the flops it decides: the free mask and credit
return are one AND of a registered "last line offered" vector with the port,
the engine registers its flags for each outcome and selects them after the
edge, and the held-probe event comes from the captured mask register.

Setup at SS now meets everywhere::

    group          worst ps       TNS ps    failing
    S3_read           198.1          0.0          0
    macro_write       575.0          0.0          0
    clk                90.4          0.0          0
    pclk             9591.5          0.0          0
    inputs              5.8          0.0          0
    outputs           104.3          0.0          0

The margin on ``wb_ready`` is thin. Four placed variants of the same change
gave between -18 and +9 ps on the same endpoints, because ABC maps the queue
as if every input arrived at 0 ps and merges the port into the shared enable
tree of about 120 flops. The next fix is a module boundary around the flops
that ``wb_ready`` selects, which the hierarchical flow keeps apart.

Other figures of this run: 34,599 cells, utilization over the L 55.1% (the
box is to be resized at RTL freeze), SLVT 31.0% of cells at synthesis and
22.3% placed, scan chains of 1081 to 1082 flops on ``clk`` and 86 on
``pclk``. Clocks are ideal here: skew and the tree's insertion delay come
with the clock tree, which has not run.
