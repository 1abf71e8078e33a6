Release 1.0
===========

Release 1.0 is commit 8ea7ffb, tagged ``release-1.0``: the first commit
whose README names release 1.0 as made, and which adds this file (its hash
was written here by the commit after it). Its flow files
are those of 664c45f; it adds to 664c45f only records, documents and
pending rows.

How it was made
---------------

1. ``make signoff`` from a clean clone with an empty build folder, in CI's
   emptied environment (run route-6, ``route-6.rst``). The clone started
   at 34fc384; the ECO's commits (49299c6 to d5ae5fa) reached it during
   detailed route, and ``make signoff`` was started again at d5ae5fa as the
   ECO began, so that the ECO and all after it ran with d5ae5fa's
   makefiles (stages before it were kept by their content stamps). Result:
   SIGNOFF OPEN, and three own-check groups failed.
2. ``make own-checks`` again at 5c4e193 (each group with ``make -k``) and
   at 664c45f (the mended setup report, IR report and integration
   figures), in the same clone on the same database.
3. ``signoff run signoff/gauge_drt.toml --release -j 10`` in the project's
   root (where the lock has its files to compare), on the same build, with
   the release's ``signoff/pending`` and ``runs/signoff.csv`` (excerpt:
   ``signoff_release-1.0.txt``): **SIGNOFF FAIL**, since a release run
   allows nothing open: 26 checks passed, slack, clocks and electrical
   failed, frozen, antenna, rebuilt, levels and faults not applicable.
   Against ``make signoff``'s run: lock now compared and passed, record now
   compared with route-6's figures and passed (22 of 22); every other
   verdict and figure the same.

Verdicts against the README
---------------------------

Each row of the README's table that sign-off judges, against the release
run's own line.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - README row
     - README
     - ``--release`` run
   * - Throughput, latency, overflows
     - 1 per cycle, 1 per 2 cycles, 5 cycles, 20
     - bench PASS (16 of 16); figures bench_read_interval_cycles=1,
       bench_newbit_write_interval_cycles=2,
       bench_pred_latency_max_cycles=5, bench_overflows_absorbed=20
   * - Coverage, mutants
     - 100% lines and branches; 90% and 95%
     - coverage PASS; mutants PASS, survivors 7, 11, 22 (all) and 96
       (control), as ``doc/design_review.rst`` lists them
   * - Gate-level simulation, equivalence, crossings
     - pass
     - gatesim PASS (24 of 24), equiv PASS, rtl PASS, crossings PASS
   * - Size
     - 34,021 synthesized, 52,169 placed, 7,759.7 um2
     - size PASS (synth_cells=34021, with the note "31475 of the 96000
       cells planned"); placement PASS; cell_area_um2=7759.7
   * - Setup at SS
     - -2.3 ps on 2 endpoints from ``wb_ready``
     - slack FAIL: setup/func/SS -0.002312 ns, ``wb_ready`` to
       ``u_probe/store[1].entries[16]``, 2 endpoints, 0.002363 ns in all
   * - Hold
     - met, worst +9.3 ps at FF
     - slack: every hold item passes (35 of 36 items pass; the one
       failing is setup/func/SS)
   * - Transition
     - 73 / 14 / 11 data pins; 11 clock pins at TT, worst 68.0 ps
     - electrical FAIL: slew 73 (SS), 14 (TT), 11 (FF) pins in both modes;
       clocks FAIL: slew/func/TT and slew/shift/TT 68.006 ps, 11 pins
   * - Port buffers
     - pass
     - electrical: the 7 items that pass include the port buffer items
   * - Clock skew, port registers
     - sign-off's clocks check passes this item
     - clocks: 14 of 16 items pass, the two failing are the TT slews
   * - IR drop, power
     - 1.85% (12.9 mV); 107.5 mW
     - ir PASS; power PASS (power_mw=107.54 in the figures)
   * - Routing, DRC, LVS
     - pass; one draw of 92 windows
     - routing PASS, drc PASS (92 of 460 windows; 52,100 markers of rules
       that stock blocks break, not judged), lvs PASS
   * - Lock, record
     - (not in the table)
     - lock PASS; record PASS, 22 of 22

No line of the release run disagrees with the README. The rows that only
the project's own checks judge (clock trunk layers, utilization, DRC
coverage, scan flush, SLVT share) are not in a sign-off run; their figures
come from ``make own-checks`` at 664c45f.

What is open at the release
---------------------------

The block is not signed off. Sign-off's open items stand in
``signoff/pending``: setup (-2.3 ps, 2 endpoints), data transition (73
pins at SS) and clock transition (11 pins at TT). The own checks that fail:
the clock layer report (66 trunk nets, 244.2 um below M6 beyond pin
access) and the utilization measure (57.0% against 53% +/- 3). The release
goes on from this routed database; the README says why it is not signed
off.
