Gauge-DRT design review
=======================

The design review of the plan, held before design work on the requirements
and the plan alone, found nine faults, each with its failing case. The fixes
are in ``doc/plan.rst`` and ``doc/interface.rst``. No requirement was eased.

Each finding below names the bench run or flow run that shows it closed.
Bench runs are named by their plusargs; all ten passed in
``signoff run signoff/gauge_drt.toml --only lock,design,bench,coverage,mutants``
at commit 55e9331, as at 9f117fb before it. The flow run is place-4 (commit
55e9331, ``runs/place-4.rst``). The Murphi runs are ``make model`` targets,
described in ``doc/plan.rst`` and run outside CI. Status says only what has
run; no whole sign-off run has been made.

Findings of the design review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 16 26 22 20 10

   * - #
     - Finding
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A stall after acceptance breaks the 5-cycle prediction and the single
       SRAM port
     - A new-bit write at E0 lands at E5, where the request accepted at E3
       reads; holding that request at S1 loses the bit or delays predictions
       to 6 to 9 cycles.
     - Nothing accepted waits. A write at Ek drives ``req_ready`` low for
       E(k+3); credit, watermark and init holds act one cycle ahead through
       ``req_ready``.
     - ``+test=hazards`` (every read/write mix at distances 1 to 4, same set,
       same region, other set, with allocation and eviction variants; latency
       exactly 5) and ``+test=throughput`` (``pred_latency_max_cycles`` 5,
       ``read_interval_cycles`` 1, ``newbit_write_interval_cycles`` 2).
       Murphi: ``pipeline_requests``, ``pipeline_no_write_slot``.
     - Bench runs passed; Murphi runs done
   * - DR-2
     - A region twice in the cleaning queue releases its held probe early
     - With ``wb_ready`` low, V is evicted into entry A, allocated again,
       evicted again into B; a probe tied to one entry is released when A
       drains while B still holds lines.
     - The probe records the mask of all matching entries, including the one
       pushed in its search cycle and excluding one freeing then; release when
       the mask is empty.
     - ``+test=queue`` (a region twice in the queue with a probe; the release
       comes two edges after the transfer of the last entry's last line).
       Murphi: ``messages``, ``messages_probe_one_entry``.
     - Bench run passed; Murphi runs done
   * - DR-3
     - The last writeback waiting at the ``wb`` port drops out of the CAM
     - Entry E's last line sits in the ``wb_*`` flops with ``wb_ready`` low;
       if E frees then, a read of that line is predicted clean before its
       writeback and a probe to the region is released at once.
     - A writeback has issued when it transfers; an entry frees, and returns
       its credit, at the transfer of its last line.
     - ``+test=queue`` (last line held at the port with ``wb_ready`` low; a
       read of the line accepted at F-2 is not clean and one accepted at F-1
       is clean, where F is the edge of its transfer; probes released at F+2 and F+3). Murphi:
       ``messages``, ``messages_free_at_offer``, ``pipeline_free_at_load``.
     - Bench run passed; Murphi runs done
   * - DR-4
     - Victim words corrected from a history that no longer holds the write
       they missed
     - W (socket 5) sets line 5 of V in set s; X writes another set; A
       (socket 2) misses in set s and evicts V. Corrected at S5, V enters the
       queue without line 5, which is later predicted clean while dirty.
     - At S4, match the history of the two requests before against the
       victim one-hot, register the corrected words for S5, never use the
       request's own write.
     - ``+test=hazards`` (both sequences, W at k-1 and at k-2, and W an
       allocation into the victim way; writebacks carry every dirty line).
       Murphi: ``pipeline_requests``, ``pipeline_victim_at_s5``.
     - Bench run passed; Murphi runs done
   * - DR-5
     - A reset of one domain alone replays or invents an APB access
     - A ``CTRL`` write enabling prediction is done by the core; ``rst_n``
       pulses before the acknowledge reaches ``pclk``; after reset the core
       sees the request still high and writes ``CTRL`` again during the
       sweep.
     - Four-phase level handshake. After a core reset a request found high
       gets an error acknowledge and no effect; after an APB reset the APB
       side waits for the acknowledge to be low.
     - ``+test=dr5`` (long and short core resets and an APB reset, each
       during a ``CTRL`` or ``WATERMARK`` write, with an access in the first
       cycle after each reset; register contents and PSLVERR) and
       ``+test=resets``.
     - Bench runs passed
   * - DR-6
     - Ready flops accept a transfer at the edge where the logic enters reset
     - ``prb_valid`` and ``prb_ready`` high when the synchronized reset
       rises; the ready flop, loaded from logic not yet in reset, lets the
       probe transfer into logic in reset and it is never released. The same
       for ``req_ready``.
     - Three-flop reset synchronizer: stage two clears the ready flops, stage
       three resets the rest; ready rises after reset only from the logic's
       own state.
     - ``+test=dr6`` (each reset with ``req_valid`` and ``prb_valid`` high; no
       transfer into logic in reset, every accepted probe released or
       discarded as specified).
     - Bench run passed
   * - DR-7
     - Flops behind a closed clock gate miss their synchronous reset
     - A queue entry, a counter bank or a PLRU row whose gate enable is low
       during reset keeps its old state.
     - Every clock gate's enable includes its domain's logic reset.
     - ``+test=dr7`` (core reset with a full queue, counting counters and
       held probes, checked through ports and registers; a poison sweep over
       all 256 sets across a core reset; set isolation).
     - Bench run passed. Weakness: the PLRU tree's reset value cannot be seen
       at the ports, since the lowest-invalid-way rule makes the first eight
       allocations after the sweep rewrite all seven tree bits. The PLRU
       reset is checked only indirectly, through the poison bits and the
       gate-enable mutants that the poison sweep catches.
   * - DR-8
     - Ways 4 to 7 do not fit the south leg; the outline arithmetic was wrong
     - A 204 x 204 um box gives a 118 x 86 um south arm; four ways in a row
       need 126.6 um and two rows leave about 2 um of band.
       (5,300 + 8,618) / 0.53 is 26,260 um2, not 27,800.
     - Box sized from the macro rows and the measured cell area; west arm
       two by two, south arm one row. Resized at RTL freeze from the cells
       after the tree: 225.16 x 191.86 um, legs 87.36 um, L 28,757 um2.
     - Flow run place-4: legal macro placement, its picture
       ``runs/layout_placed.png``, and utilization over the L from
       ``scripts/utilization.tcl`` (``runs/utilization.txt``).
     - Done. place-4: macros legal, 55.1%. route-2 on the resized L:
       macros legal (sign-off ``macros`` passes), utilization 54.3% after
       routing
   * - DR-9
     - One 850 ps stage budget is too kind for S3 and leaves no skew margin
     - S3 starts 252 ps after the edge and crosses 150 to 170 um, so logic
       designed to 850 ps misses; 850 ps stages leave about 53 ps for skew
       against 84 ps measured with 72 gated branches.
     - S3 at about 700 ps before derates, wire included; other stages about
       800 ps, keeping about 100 ps for skew.
     - Flow runs place-4 and route-2: timing at SS with every derate in, S3
       reported as its own path group (``runs/placed_timing.txt``,
       ``runs/setup_ss.txt``).
     - S3 done: +198.1 ps at place-4 (ideal clocks) and +364.5 ps routed in
       route-2, with the macros clocked 102 ps early. Skew in route-2: 100.4
       ps among clk registers at SS; the whole design misses setup by 75.9 ps
       on other paths at sign-off (pending)

Murphi results
--------------

``make model`` ran on two threads. Each "stops" row is a fault of an earlier
draft put back into a model; the run must stop on the property named.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 24

   * - Run
     - Fault
     - Result
     - States, time
   * - ``messages``
     - none
     - no error
     - 11,105,704 states, 211 s
   * - ``messages_drain``
     - none
     - no error, drain (liveness) holds
     - 414,436 states, 19 s
   * - ``pipeline_requests``
     - none
     - no error
     - 1,196,649 states, 90 s
   * - ``pipeline_probes``
     - none
     - no error
     - 859,440 states, 53 s
   * - ``messages_free_at_offer``
     - DR-3
     - stops: read predicted clean while its line is dirty
     - 3,292 states, under 1 s
   * - ``messages_probe_one_entry``
     - DR-2
     - stops: probe released while a matching entry still holds lines
     - 756,762 states, 8 s
   * - ``messages_eviction_unseen``
     - read blind to an eviction on its way to the queue
     - stops: read predicted clean while its line is dirty
     - 84 states, under 1 s
   * - ``messages_probe_stuck``
     - held probe never made ready
     - stops: drain (liveness) property violated
     - 756,616 states, 64 s
   * - ``pipeline_no_write_slot``
     - DR-1
     - stops: SRAM read and write at the same edge
     - 1,149 states, under 1 s
   * - ``pipeline_one_deep_forwarding``
     - forwarding from one request only
     - stops: forwarded valid bit differs from the sequential one
     - 2,759 states, under 1 s
   * - ``pipeline_victim_at_s5``
     - DR-4
     - stops: evicted words differ from the sequential ones
     - 294,864 states, 13 s
   * - ``pipeline_free_at_load``
     - DR-3
     - stops: entry reused before its lines were written back
     - 427,620 states, 16 s
   * - ``pipeline_probe_misses_push``
     - probe search blind to the entry pushed in its cycle
     - stops: probe released while a matching entry still holds lines
     - 116,460 states, 5 s

Second review
-------------

A second review of the plan, again by reading alone, brought three cases. Each
was then run as a directed test on the RTL as it stood (commit 3ce9d2c), and
each passed, so the RTL was not changed. What the cases showed to be open in
the specification is now settled in ``doc/interface.rst`` (Resets, Cleaning
queue, Parity) and ``doc/integration.rst``. Every new test was also seen to
fail on a copy of the RTL with the fault put back (``tb/check_bench_fails.sh``,
bad inputs in ``tests/cases/``). With the two new runs, all twelve passed in
``signoff run signoff/gauge_drt.toml --only lock,design,bench,coverage,mutants``
on that RTL: 636 of 636 lines and 234 of 234 branches covered, 27 of 30
mutants caught over all modules and 19 of 20 in control logic, 4.3 s of
simulation for all runs.

.. list-table::
   :header-rows: 1
   :widths: 6 16 26 22 20 10

   * - #
     - Finding
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-10
     - A core reset alone forgets dirty lines and held probes
     - Line 5 of region A is dirty and tracked. ``rst_n`` pulses alone and
       the DRAM cache keeps its contents; the sweep invalidates every tag and
       the queue drops its unissued writebacks. Software sees ``INIT_BUSY``
       fall and sets ``PREDICT_EN``; a read of line 5 is predicted clean and
       returns stale data. Held probes never get their release.
     - None in the RTL, since the reset is meant to clear the tracker. The
       interface and the integration notes now require software to clean or
       invalidate the DRAM cache before setting ``PREDICT_EN``, and the home
       agent to reissue every probe left unreleased.
     - ``+test=core_reset_loss``: no writeback and no release after the
       reset, both lines not clean while ``PREDICT_EN`` is 0 and clean once
       it is set without cleaning, a reissued probe released at once. Fails
       on ``init_sweep_keeps_tags.sed``.
     - Behaves as now specified; bench run passed
   * - DR-11
     - An upset vector bit can leave a queue entry that never frees
     - Region A has only line 5 dirty; an upset clears that bit in the
       vector SRAM, which has no parity. A is evicted with a good tag, so an
       entry with no dirty line enters the queue. If entries freed only at
       the transfer of their last line, its credit would be lost, a probe to
       A held forever and cleaning stopped behind it.
     - Already handled: the queue drops an entry with no dirty line when it
       comes to it. The interface now gives the edge at which it frees, and
       that it counts in ``EVICTIONS`` only. The lost line stays the listed
       limit of an upset vector bit.
     - ``+test=vector_upset``, by ``tb/run_vector_upset.sh`` (the bench
       clears the bit in the macro's model, which a sign-off run may not
       do): the entry frees at the stated edge, the probe on it is released,
       ``OCCUPANCY`` returns to 0, no writeback is issued for it, the entries
       around it are written back, and ``CQ_DEPTH`` evictions are absorbed
       afterwards. Fails on ``empty_entry_kept.sed``.
     - Already handled; run passed
   * - DR-12
     - An APB write answered with PSLVERR during a core reset can still take
       effect
     - ``pclk`` edges at 0, 10, 20 and 30 ns; the request setting
       ``PREDICT_EN`` rises at 0 as the core enters reset, the APB side sees
       the reset by 20 ns and ends the access with PSLVERR, and the core
       leaves reset at 25 ns. A core whose request synchronizer were reset
       would see the request low, then rising, and perform the write.
     - Already handled: ``drt_sync`` has no reset, the core refuses a request
       that it has not seen low since the reset, and the APB side waits for
       the acknowledge to fall before each request. The interface now says
       that PSLVERR comes exactly when the access was not performed and that
       the synchronizer flops are not reset.
     - ``+test=apb_reset_sweep``: the case itself, then 204 points with the
       reset starting from 10.25 ns before to 14.75 ns after the request and
       lasting 5 to 27 ns, both in 0.5 ns steps; ``CTRL`` is read after the
       init sweep. With ``+sweep=full``, all 2,295 pairs: 982 refused, 8
       performed after the reset, 1,306 performed before it and undone.
       Fails on ``request_taken_after_reset.sed``.
     - Already handled; run passed

Project findings
----------------

Faults and weaknesses found by the project itself after the review, with their
cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - #
     - Finding
     - Case
     - Fix or reason for none
   * - P-1
     - The S2 CAM lookup's term for the entry pushed in the same cycle can
       never fire for a lookup (found while writing the Murphi models)
     - A request in S2 during E(k+1) to E(k+2) meets a push at E(k+2) only if
       a write was accepted at E(k-3), and that write leaves slot k empty.
     - None: the probe search needs the term (``pipeline_probe_misses_push``),
       and the lookup keeps it in the RTL as ``doc/plan.rst`` states. Listed
       here as logic that cannot act for a lookup.
   * - P-2
     - A region can stand in the queue twice only with three or more entries
     - Allocating V again evicts some other region first, so A (V), B (other)
       and C (V) are needed while A still holds lines.
     - None needed at ``CQ_DEPTH`` 12 to 20. ``+test=queue`` makes the case
       at ``CQ_DEPTH`` 20; the message model runs with three entries.
   * - P-3
     - The reset edges in ``doc/interface.rst`` were one edge early
     - ``rst_n`` falls before edge 1: stage one is set at edge 1, stage two
       at edge 2, so the ready flops clear at edge 3 and the other flops at
       edge 4, where the interface said the second and third edges.
     - Fixed: the interface now has the ready flops low from edge 3 and every
       other flop reset at edge 4.
   * - P-4
     - The watermark hold was not defined when ``HIGH`` is not above ``LOW``
     - ``WATERMARK.HIGH`` = 2, ``LOW`` = 4, ``OCCUPANCY`` = 3: the hold
       should both set (3 >= 2) and clear (3 <= 4).
     - Fixed: the interface now says that the hold sets.
   * - P-5
     - The setup margin on ``wb_ready`` is thin
     - place-4 meets with +5.8 ps on ``wb_ready`` to
       ``u_cleanq/current_region[0]``. Placed variants of the same RTL gave
       between -18 and +9 ps, because ABC merges ``wb_ready`` into the shared
       enable tree of about 120 flops. Earlier: place-1 -168.0 ps, place-2
       -74.0 ps, place-3 -165.7 ps.
     - Next: a module boundary around the flops that ``wb_ready`` selects,
       so that ABC cannot restructure across it. Checked again with P-8:
       placed again on this machine, the RTL of 55e9331 gave -12.5 ps on
       ``wb_ready`` (25 endpoints; +36.9 ps to ``current_region[0]``) and the
       RTL of 32aa4cf -14.9 ps (15 endpoints, to ``u_probe/store[3]``;
       -2.7 ps to ``current_region[0]``). The queue's and the probe buffer's
       netlists are the same in both, so the spread is placement alone, and
       P-8 neither closes nor widens it. On sign-off's extraction of the
       routed route-3 (RTL 55e9331, after the ECO's repair on those wires):
       +5.4 ps, ``wb_ready`` to ``u_cleanq/current_region[12]``
       (``runs/route-3.rst``). On the routed P-8 RTL before its ECO
       (route-5, the flow's extraction, which equals sign-off's;
       ``scripts/port_slack.tcl`` at SS): -20.1 ps at ``wb_ready``, the
       worst of the ``wb_*`` group. After route-6's two ECO passes (release
       1.0; sign-off, ``runs/route-6.rst``): -2.3 ps, ``wb_ready`` to
       ``u_probe/store[1].entries[16]``, and -0.1 ps to ``entries[14]``,
       the only two setup misses of the block. The path goes from the
       port buffers through ``u_cleanq``'s select logic and two wire
       repeaters into the probe store: 398 ps from the port to the flop,
       after the input's 610 ps budget, which counts from the clock of a
       reference register at 352 ps. Closed in route-7
       (``runs/route-7.rst``): the ECO reads its parasitics before the SDC,
       so that it chooses the reference register on extracted clock
       arrivals, and repairs setup again on each pass's new global route;
       after three passes sign-off gives setup met at SS (+13.5 ps, worst
       path ``u_merge/victim_select[4]`` to ``u_probe/store[0]``); the
       worst setup paths at TT and FF start at ``wb_ready``, with +169.5
       and +227.9 ps.
   * - P-6
     - The model check covered one bench trace only
     - ``scripts/model_check.sh`` passed every plusarg of ``design.json`` to one
       run, so only ``+test=workload`` was checked. The traces of
       ``registers``, ``dr5``, ``dr6``, ``dr7`` and ``resets`` disagreed with
       the checker. In each case the interface sided with the RTL and the
       bench, and the model or the checker was wrong. Reset lines give the
       edges before the change and follow the next edge's lines, which the
       checker called out of order. The model let ``CTRL.INJECT`` read 1 for
       five edges after the allocation that used it, where it returns to 0 at
       that allocation (Parity), so its hypotheses overflowed in
       ``registers`` and ``dr7``. It took every APB reset as a write of any
       value to any register, where a write in flight takes effect once or
       not at all (Resets), so ``dr5`` and ``dr6`` overflowed too. With only
       its completion in the trace, a CTRL write could have acted anywhere
       after the access before it. The model's core reset edges were also
       looser than the interface (predictions due at edges 3 and 4 optional,
       probes from edge 2 and requests from edge 257 after the rise).
     - Fixed in ``model/``. The bench now prints each APB access's first
       cycle and every access that an APB reset cuts, and the model takes
       INJECT as used once and the reset edges as the interface gives them.
       ``scripts/model_check.sh trace`` (part of ``make model-check``) checks
       the twelve runs of ``design.json`` and ``+test=vector_upset``, each by
       name, and all 13 pass. Four bad inputs, each one line off
       ``tests/cases/model_edges.trace``, fail as they must.
   * - P-8
     - In S5 the victim select crossed the die twice in one cycle: route-2
       sign-off setup -75.9 ps, ``u_merge/victim_select[3]`` to
       ``u_probe/store[1].entries[2]``, 85 endpoints, TNS -1,474 ps
       (``runs/signoff.txt``)
     - ``victim_select`` was registered in the corner square and gated the
       rank-two words inside each way; the ways ORed back into the merge
       feed the push region, its compare with the probe region and the probe
       mask. For way 3, at the north edge, the select went out and the word
       came back in the same cycle.
     - Fixed in commit 32aa4cf: the ways send their rank-two words ungated,
       and ``drt_merge`` keeps ``victim_select`` and makes the one-hot AND-OR
       at the corner, so only the words cross, once. No register was added,
       moved or removed, and the probe rule is unchanged: a Yosys equivalence
       run (``equiv_make``, ``equiv_simple``, ``equiv_induct``) proved every
       register input and port of the old and new RTL equal, with the 16
       macros and the clock gates as cut points (the 1,087 unproven cells
       are those cut points' outputs). So no reviewer was needed. Run on
       32aa4cf: ``signoff run --only lock,design,bench,coverage,mutants``
       passes; ``+test=queue`` passes and fails on the bad input
       ``tests/cases/victim_gather_ungated.sed`` (``tb/check_bench_fails.sh``);
       the Murphi runs ``pipeline_probe_misses_push`` (stops as it must) and
       ``pipeline_probes`` (passes). Placed at SS with ideal clocks
       (``scripts/victim_timing.tcl``, ``runs/victim_timing.txt``; the old
       RTL placed again on the same machine, ``runs/victim_timing_55e9331.txt``):
       the select's worst path +56.1 to +99.6 ps, the way-3 words to the
       probe store +142.4 to +240.9 ps; all rank-two words together +64.3 ps,
       from way 4, whose flop also drives a scan-chain wire at placement.
       34,599 to 34,021 cells. Routed to global route only (run route-4c,
       ``runs/route-3.rst``): setup -32.6 ps and hold +21.7 ps at FF on the
       global route's estimate, as route-3's old RTL (-32.1 ps, +13.2 ps).
       Meanwhile route-3 showed that the route-2 miss came mostly from the
       flow's extraction: with sign-off's via resistances and an ECO on
       those wires, the old RTL reached -2.4 ps at sign-off, on two queue
       paths, and the victim select was no longer among the worst. Route-5
       took the P-8 RTL to detailed route with 0 router violations; sign-off
       on that database before the ECO gives setup -44.0 ps on 84 endpoints,
       worst ``u_cleanq/slot[14].u_entry/region[4]`` to
       ``u_cleanq/work[18]``; the five worst paths that sign-off reports
       all end in the queue's ``work`` and ``current_region`` registers, as
       on route-3 (``runs/route-5.rst``). Route-6 (release 1.0) took it
       through two ECO passes: -2.3 ps on 2 endpoints, both from
       ``wb_ready`` (P-5); no victim-select path is among the misses.
   * - P-7
     - The block is well under its planned size
     - At ``CQ_DEPTH`` 20, the top of the accepted range, synthesis gives
       34,599 standard cells and 16 macros (place-4, ``runs/unit_cells.txt``),
       about 28% under the planned 48,000.
     - The planned size is corrected to the measured count in
       ``doc/plan.rst``; nothing is padded or cut.
   * - P-9
     - The bench accepted the next queue entry chosen at other edges than
       the one the RTL uses
     - The last line of A is loaded into ``wb`` while B (another row) waits;
       C, A's row partner, enters at that edge or later while A's line still
       waits. The bench took C before B as well as B before C, and a first
       line one edge after its entry entered. Two engines that order so
       (``choice_includes_entering.sed``, ``choice_repeated_while_blocked.sed``)
       passed all twelve runs of the bench of 13867e1.
     - Fixed in the specification and the bench: ``doc/interface.rst``
       (Cleaning queue) states the edge of each choice and that the order is
       fixed, the bench checks exactly that choice, and ``+test=queue`` has
       three directed rounds of the case. Both edits fail ``+test=queue``
       ("starts the wrong region").
   * - P-10
     - An access that the core performed could be answered with PSLVERR
       after a short core reset (issue 25)
     - The APB side abandoned an access on the first reset sample taken
       after its request rose, while the core took its first request
       sample after its reset as proof that the request was low. Both
       hold only while the request delay d and the reset level delay d2
       add to less than one clk period; the constraints bound each alone
       to 1,111 ps. A reset ending just as a write starts then gave
       PSLVERR for a write that took effect. By the same rule, a write
       performed at the edge at which the core's reset level rises, with
       the acknowledge slower than the reset level, could be abandoned;
       at the specified clocks that case needs clk slower than about
       1.9 ns.
     - Fixed (3f1ec20): an access is abandoned only on two reset samples
       in a row, the first taken at the edge at which the request rose,
       with the acknowledge low at the second. With one reset the windows
       then need d + d2 above one clk plus one pclk period, or the
       acknowledge a pclk period slower than the reset level. A second
       short reset whose reset level rises at the edge that performs the
       write, with the acknowledge delay d3 above d2, still gives PSLVERR
       when (P - d - d3)/4 < C < P/5 (P the pclk period, C the clk
       period): the rule holds for crossing delays of up to 1111 ps each
       at clk periods from 1111 ps to 1.9 ns with pclk at 10 ns.
       ``tb/run_crossing_delays.sh``
       (``make bench-crossing``) runs the reset sweeps with the three
       crossing paths delayed to 1.1 ns and judges each point by the
       writes the core performed; the rule before the fix
       (``abandon_on_one_reset_sample.sed``) fails it with "PSLVERR, yet
       the core performed the write", the second case at clk 2.5 ns.

Mutant survivors
----------------

The survivors below are those of
``signoff run signoff/gauge_drt.toml --only mutants -j 2`` for the default
draw and ``--seed`` 1, 2 and 3. They were first found on the RTL of 55e9331
with the bench of 13867e1. On the RTL of 32aa4cf (P-8) the four draws were
run again (``-j 4``): the same mutants survive, with the default draw's
mutant 21 now numbered 22, except that seed 1 drew a new one, 28, which the
bench then let through; the bench of this table's commit kills it. Each
survivor was given a test that kills it, or the reason why no port-level test
can. Each change that a test kills was also made by hand in a copy of the RTL
(``tests/cases/*.sed``), and ``tb/check_bench_fails.sh`` shows that run
failing on it. The design and the draw were not changed.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw (RTL 32aa4cf)
     - Caught with the bench before
     - Caught now (all, control)
     - Survivors now
   * - default
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 7, 11, 22 (all); 96 (control)
   * - seed 1
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 100, 106 (control)
   * - seed 2
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none
   * - seed 3
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 0, 1, 14 (all); 106 (control)

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Draw
     - Mutant
     - Outcome
     - Test that kills it, or why no port-level test can
   * - seed 1
     - 28 (all): ``drt_way.v:80``, ``~parity_error`` stuck at 1 in
       ``owned`` of way 2
     - Killed
     - ``+test=registers``, last part: socket 10 allocates way 2 of an empty
       set with ``CTRL.INJECT`` set, so that way is valid, owned by socket
       10 and has a parity error. Other sockets allocate the other seven
       ways, and four read hits in another set raise socket 10's counter to
       7. A write miss of socket 10 in the set then has no valid way with
       correct parity of its own, so it takes the pseudo-LRU way among all
       eight, way 0, whose region is evicted; the bench's model chooses that
       victim and checks that it is not way 2. ``CLEAN_EN`` is 0 over the
       write, so the entry waits in the queue while ``STATUS.OCCUPANCY`` is
       read. With the change, way 2 counts as owned and is taken, its word
       is dropped without a queue entry, and the occupancy reads 0
       ("STATUS.OCCUPANCY 0 after the write miss, expected 1";
       ``owned_parity_ignored.sed``). The case stands at the end of the test
       so that the random draws of the parts before it are unchanged.
   * - seed 2
     - 104 (control): ``drt_cleanq.v:182``, ``rest_any[14]`` stuck at 0 in
       ``rest_any[LOW] & rest_any[LOW+1]`` of ``rest_many``
     - Killed
     - ``+test=queue``: entries whose dirty lines end in each pair of
       neighbouring lines, alone and after a lower line. With the change, an
       entry ending in lines 13, 14 and 15 ends at line 14 ("writeback of
       region ... stopped before its last line";
       ``line_pair_counted_once.sed``).
   * - seed 3
     - 28 (all): ``drt_merge.v:183``, bit 7 of ``first_way & second_way``
       stuck at 0 in ``second_under_first``
     - Killed
     - ``+test=hazards``: for each way, a write that allocates region A into
       the way, a write that evicts A from it at the next slot, and a read of
       another line of A at the slot after. The read's SRAM read comes before
       A's tag lands and its queue search before A's entry, so only the two
       writes before it show A in the queue. With the change, the read is
       predicted clean ("predicted clean, expected not clean";
       ``eviction_under_allocation_way7.sed``).
   * - default
     - 22 (all; 21 on the RTL of 55e9331): ``drt_cleanq.v:280``, ``current_any`` inverted into
       ``any_before``; 96 (control): ``any_before`` stuck at 0
     - Stay in the sign-off bench; killed by ``+test=vector_upset``
     - ``any_before`` holds, for the cycles after the engine took an entry,
       whether it holds one. It acts only through ``drop_current`` and
       ``idle_take``, both gated by ``work_empty``, and only while
       ``took_entry`` is 0. Work is then empty only in the first cycle after
       the reset (where ``any_before`` is 0 in both designs), or when the
       engine took an entry with no dirty line while the last line before it
       waited on ``wb``. Requests at the ports cannot make such an entry, so
       no port-level test can see these changes: they do not move the edge
       at which an entry with lines is chosen (that edge is now stated in
       ``doc/interface.rst``, Cleaning queue, and checked exactly by the
       bench; see P-9). ``+test=vector_upset`` (``tb/run_vector_upset.sh``,
       which reaches into a vector macro's model and so cannot be a run of
       the sign-off bench) now probes the entry with no dirty line taken
       while the last line before it waits: with either change the engine
       takes the next entry, frees the empty one only when it comes round
       again, and the probe's release comes late ("rls_valid low, expected
       release of probe"; ``empty_entry_taken_again.sed``,
       ``empty_entry_flag_inverted.sed``).
   * - default
     - 7 (all): ``drt_regs_counter.v:39``, bit 23 of ``count + 32'd1``
       stuck at 0 in counter bank 3 (``NEW_BITS``)
     - Stays
     - It shows only when the count passes 2^23 - 1: 8,388,608 new-bit
       writes, at least 16.8 million cycles at one per two cycles, against
       40 s for all bench runs together. The counters cannot be loaded.
   * - default
     - 11 (all): ``drt_clkgate.v:9``, the clock of PLRU set 50's gate
       inverted
     - Stays (equivalent in a zero-delay simulation)
     - The set's flops take at the falling edge the data that they would
       take at the next rising edge, since data and enable come from flops.
       Their only reader is the S3 read at that rising edge, which takes the
       pending update through the bypass whenever the set being written is
       the set read. Only the timing of a half-cycle path changes, which a
       bench cannot see.
   * - seed 1
     - 100 (control): ``drt_plru.v:30``, ``pending_valid`` stuck at 1
     - Stays (equivalent)
     - Every S4 slot, valid or not, leaves its set's state in the pending
       register; a slot that makes no update leaves the state it read, which
       S3 read with the pending bypass and S4 corrected from the slot ahead.
       That is the set's current state, so writing it back and bypassing it
       change nothing. In the first cycles after a reset, before the slots'
       set-equal flags follow real indices, every set is 0 and no request is
       taken (the init sweep holds ``req_ready`` low for 256 cycles).
   * - seed 3
     - 0 (all): ``drt_merge.v:175``, ``plru_pending_valid`` stuck at 1 in
       ``pending_same_set``
     - Stays (equivalent)
     - When the slot ahead was the same set and made no update, S4 takes the
       pending register's row instead of its own S3 read. That row is the
       state the slot ahead read, which is the set's current state, as is the
       S3 read: the two are equal (the reason of mutant 100).
   * - seed 3
     - 106 (control): ``drt_cleanq.v:255``, ``work_moved`` stuck at 0 in
       ``~work_moved`` of ``work_empty``
     - Stays (equivalent)
     - The term differs only when the work moved without taking an entry
       (``work_moved`` 1, ``took_entry`` 0). That move loaded a line that was
       not the last, so the work was not empty and ``empty_before`` is 0:
       the term is 0 either way.
   * - seed 3
     - 1 (all): ``drt_ingress.v:184``, bit 0 of ``s3_op``'s reset value
       inverted
     - Stays (equivalent)
     - The reset value reaches ``s4_op`` only in the first cycle after the
       reset, when ``s4_valid`` is 0 (``s3_valid`` is reset). Every use of
       ``s4_op`` is qualified by ``s4_valid``: predictions, the write slot,
       SRAM writes and events directly, and the socket counters through
       ``count_enable``, which opens their gate.
   * - seed 3
     - 14 (all): counter bank 1 (``PRED_CLEAN``), ``event_pending`` without
       its reset
     - Stays (equivalent under the reset rule)
     - The interface requires the clock to run for at least four cycles with
       ``rst_n`` low, so the logic reset lasts at least two cycles. The event
       (``pred_clean``, a flop of the same reset) is 0 from the first edge of
       the logic reset, so the flag takes 0 at the second, and the count is
       held at 0 until the reset ends.
   * - seed 1
     - 106 (control): counter bank 5 (``EVICTIONS``), ``clear`` stuck at 0
       in ``~clear`` of ``event_pending``
     - Stays (looks like a clear one cycle earlier)
     - The change counts an event of the clear's own cycle, so a later read
       can return one more than the design gives; it is the count that the
       design gives when the clear acts one cycle earlier. The cycle at
       which the core performs an APB write is not fixed (the crossing), and
       an event counts within eight edges, so no port-level check can tell
       the two apart.

The former table also listed ``~|port_last`` stuck at 0 in the drop of an
entry with no dirty line. Commit 55e9331 replaced that expression (the drop
now uses ``last_offered``), so no draw of this RTL makes that mutant. The
equivalences above are reasoned from the RTL; none was proved by a tool (the
sign-off's own proof did not decide them within its limit).

A weakness found while adding the case for mutant 28: the default draw's
mutant 5 (``drt_ingress.v:212``, ``s4_socket[0]`` stuck at 0 in
``s3_socket_eq2``) is caught only by the random traffic of
``+test=registers`` in which counters are cleared while they count. A first
version of the mutant 28 case, placed in the middle of that test, shifted
those random draws, and mutant 5 then survived (26 of 30); a copy of the RTL
with that change by hand confirmed it against both benches. The case now
stands last, and mutant 5 is caught again, but by chance of the draw.

Commit a240e30 adds the directed test, at the end of ``+test=hazards`` so
that the parts before it keep their random draws. In each of 16 empty sets,
socket 5 owns one way alone and its counter has its top bit set; a write
of socket 5 allocates a new region there, a read of another set follows,
and a second write to the same set comes two edges after the first, so
that only the merge stage's correction from the second slot shows the
first write's way and owner. When the second write is socket 5's (8 sets)
it must evict the region the first allocated; when it is socket 4's (8
sets, counter top bit set, no way of its own in the set) it must not. The
mutant made by hand (``tests/cases/second_slot_socket_bit0.sed``) fails
that test with "starts the wrong region" (``tb/check_bench_fails.sh``).
``signoff run signoff/gauge_drt.toml --only lock,design,bench,coverage,mutants``
on a240e30 (clean clone, empty HOME) passed, with the default draw's
survivors 7, 11, 22 (all) and 96 (control), as in the table above.

On the RTL of 3f1ec20 (two flops added to ``drt_apb.v`` for issue 25),
``--only mutants`` (``-j 3`` and ``-j 4``) with the default draw and seeds 1
and 3 gave the survivors of the table above. Seed 2 drew a new mutant, 10:
bit 7 of the held request's word address (``u_apb.apb_request_address[7]``)
stuck at 0, which the bench let through, since its unmapped accesses were
at random addresses. ``+test=registers`` now ends with a write and a read at
the addresses of CTRL and STATUS with each word address bit from 4 to 9
set alone; each must fail with PSLVERR, and CTRL must keep its value. The
mutant made by hand (``tests/cases/request_address_bit7_low.sed``) fails it
with "APB access to unmapped 200 completed without PSLVERR"
(``tb/check_bench_fails.sh``).
