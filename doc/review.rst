Gauge-DRT review
================

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. They worked cases through
it and reported nine faults, each with its failing case. The fixes are in
``doc/plan.rst`` and ``doc/interface.rst``. No requirement was eased.

Each finding below names the test or run that must show it closed. Bench runs
are named by their plusargs and flow runs by their stage; the names are the
planned ones. The Murphi runs are ``make model`` targets, described in
``doc/plan.rst``. Status says only what has run.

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
       same region, other set; latency exactly 5) and ``+test=throughput``
       (``pred_latency_max_cycles``, ``read_interval_cycles``,
       ``newbit_write_interval_cycles``). Murphi: ``pipeline_requests``,
       ``pipeline_no_write_slot``.
     - Murphi runs done; bench not run
   * - DR-2
     - A region twice in the cleaning queue releases its held probe early
     - With ``wb_ready`` low, V is evicted into entry A, allocated again,
       evicted again into B; a probe tied to one entry is released when A
       drains while B still holds lines.
     - The probe records the mask of all matching entries, including the one
       pushed in its search cycle and excluding one freeing then; release when
       the mask is empty.
     - ``+test=probe_twice`` (this sequence; release only after B's last
       writeback transfers). Murphi: ``messages``,
       ``messages_probe_one_entry``.
     - Murphi runs done; bench not run
   * - DR-3
     - The last writeback waiting at the ``wb`` port drops out of the CAM
     - Entry E's last line sits in the ``wb_*`` flops with ``wb_ready`` low;
       if E frees then, a read of that line is predicted clean before its
       writeback and a probe to the region is released at once.
     - A writeback has issued when it transfers; an entry frees, and returns
       its credit, at the transfer of its last line.
     - ``+test=wb_last_line`` (hold ``wb_ready`` low on the last line, then a
       read of the line and a probe to the region). Murphi: ``messages``,
       ``messages_free_at_offer``, ``pipeline_free_at_load``.
     - Murphi runs done; bench not run
   * - DR-4
     - Victim words corrected from a history that no longer holds the write
       they missed
     - W (socket 5) sets line 5 of V in set s; X writes another set; A
       (socket 2) misses in set s and evicts V. Corrected at S5, V enters the
       queue without line 5, which is later predicted clean while dirty.
     - At S4, match the history of the two requests before against the
       victim one-hot, register the corrected words for S5, never use the
       request's own write.
     - ``+test=victim_history`` (this sequence, and with W an allocation into
       the victim way; writebacks carry every dirty line). Murphi:
       ``pipeline_requests``, ``pipeline_victim_at_s5``.
     - Murphi runs done; bench not run
   * - DR-5
     - A reset of one domain alone replays or invents an APB access
     - A ``CTRL`` write enabling prediction is done by the core; ``rst_n``
       pulses before the acknowledge reaches ``pclk``; after reset the core
       sees the request still high and writes ``CTRL`` again during the
       sweep.
     - Four-phase level handshake. After a core reset a request found high
       gets an error acknowledge and no effect; after an APB reset the APB
       side waits for the acknowledge to be low.
     - ``+test=reset_core_apb`` and ``+test=reset_apb`` (each reset alone
       during an APB write in flight, and an access in the first cycle after
       each reset; register contents and PSLVERR).
     - Not run
   * - DR-6
     - Ready flops accept a transfer at the edge where the logic enters reset
     - ``prb_valid`` and ``prb_ready`` high when the synchronized reset
       rises; the ready flop, loaded from logic not yet in reset, lets the
       probe transfer into logic in reset and it is never released. The same
       for ``req_ready``.
     - Three-flop reset synchronizer: stage two clears the ready flops, stage
       three resets the rest; ready rises after reset only from the logic's
       own state.
     - ``+test=reset_core`` (each reset with ``req_valid`` and ``prb_valid``
       high; no transfer into logic in reset, every accepted probe released
       or discarded as specified).
     - Not run
   * - DR-7
     - Flops behind a closed clock gate miss their synchronous reset
     - A queue entry, a counter bank or a PLRU row whose gate enable is low
       during reset keeps its old state.
     - Every clock gate's enable includes its domain's logic reset.
     - ``+test=reset_core`` in mid-traffic with a full queue and counting
       counters; afterwards the queue is empty, counters are zero and the
       PLRU is in its reset state, seen through ports and registers.
     - Not run
   * - DR-8
     - Ways 4 to 7 do not fit the south leg; the outline arithmetic was wrong
     - A 204 x 204 um box gives a 118 x 86 um south arm; four ways in a row
       need 126.6 um and two rows leave about 2 um of band.
       (5,300 + 8,618) / 0.53 is 26,260 um2, not 27,800.
     - Box sized from the macro rows: 220 x 190 um, legs 86 um, notch 134 x
       104 um; west arm two by two, south arm one row; resized at RTL freeze.
     - Flow: first placement on this floorplan, its picture, a legal macro
       placement, and the project's utilization measure over the L.
     - Not run
   * - DR-9
     - One 850 ps stage budget is too kind for S3 and leaves no skew margin
     - S3 starts 252 ps after the edge and crosses 150 to 170 um, so logic
       designed to 850 ps misses; 850 ps stages leave about 53 ps for skew
       against 84 ps measured with 72 gated branches.
     - S3 at about 700 ps before derates, wire included; other stages about
       800 ps, keeping about 100 ps for skew.
     - Flow: placed timing at SS with every derate in, with S3 reported as
       its own path group.
     - Not run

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

Project findings
----------------

Faults found by the project itself after the review, with their cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - #
     - Finding
     - Case
     - Fix or reason for none
   * - P-1
     - The S2 CAM lookup's term for the entry pushed in the same cycle can
       never fire
     - A request in S2 during E(k+1) to E(k+2) meets a push at E(k+2) only if
       a write was accepted at E(k-3), and that write leaves slot k empty.
     - Drop the term from the lookup compare; keep it in the probe search,
       which needs it (``pipeline_probe_misses_push``).
   * - P-2
     - A region can stand in the queue twice only with three or more entries
     - Allocating V again evicts some other region first, so A (V), B (other)
       and C (V) are needed while A still holds lines.
     - None needed at ``CQ_DEPTH`` 12 to 20. The bench's ``+test=probe_twice``
       needs three free entries; the message model runs with three.
   * - P-3
     - The reset edges in ``doc/interface.rst`` are one edge early
     - ``rst_n`` falls before edge 1: stage one is set at edge 1, stage two
       at edge 2, so the ready flops clear at edge 3 and the other flops at
       edge 4, where the interface says the second and third edges.
     - Interface to be corrected (``req_ready`` low from the third edge,
       every other flop reset from the fourth), with one more edge allowed
       for the synchronizer's first stage.
   * - P-4
     - The watermark hold is not defined when ``HIGH`` is not above ``LOW``
     - ``WATERMARK.HIGH`` = 2, ``LOW`` = 4, ``OCCUPANCY`` = 3: the hold
       should both set (3 >= 2) and clear (3 <= 4).
     - Interface to state which wins, or that a write with ``HIGH`` <=
       ``LOW`` fails with PSLVERR.
