Gauge-DRT interface
===================

Gauge-DRT tracks which 64-byte lines of a DRAM-cache channel are dirty, in 4 KB
regions. A read request gets a prediction: clean means the line is known not to
be dirty in the DRAM cache, so the read can go straight to memory. A write marks
its line dirty. When a write needs room in a full set, the tracker evicts a
region into the cleaning queue, which writes its dirty lines back before the
region is forgotten. Coherence probes to a region that is being cleaned are held
until its writebacks have been issued.

This document gives everything seen at the ports and registers, cycle by cycle
where it matters. All numbers that a testbench needs are given here once.

Conventions
-----------

Edges are rising edges of ``clk`` unless stated. A transfer happens at an edge
where both valid and ready are high. A request accepted at edge E\ :sub:`k` is
said to be accepted at *k*, and E\ :sub:`k+n` is *n* edges later. Every output
of the block comes straight from a flip-flop, so a value that is "loaded at
E\ :sub:`j`" is visible in the cycle after E\ :sub:`j` and is sampled by the
receiver at E\ :sub:`j+1`.

``CQ_DEPTH`` is the number of cleaning-queue entries, 20 in this design.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1111 ps (900 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - Request offered
   * - ``req_ready``
     - out
     - 1
     - clk
     - Request can transfer at the next edge
   * - ``req_addr``
     - in
     - 46
     - clk
     - Byte address. Region = ``req_addr[45:12]``, line = ``req_addr[11:6]``
   * - ``req_op``
     - in
     - 2
     - clk
     - ``00`` read, ``01`` write, ``10`` and ``11`` reserved
   * - ``req_socket``
     - in
     - 4
     - clk
     - Requesting socket, 0 to 15
   * - ``req_tag``
     - in
     - 12
     - clk
     - Request tag, returned with the prediction
   * - ``pred_valid``
     - out
     - 1
     - clk
     - Prediction, one cycle per read or reserved request
   * - ``pred_clean``
     - out
     - 1
     - clk
     - 1: the line is predicted clean
   * - ``pred_tag``
     - out
     - 12
     - clk
     - ``req_tag`` of the request predicted
   * - ``prb_valid``
     - in
     - 1
     - clk
     - Coherence probe offered
   * - ``prb_ready``
     - out
     - 1
     - clk
     - Probe can transfer at the next edge
   * - ``prb_region``
     - in
     - 34
     - clk
     - Region probed (address bits 45 to 12)
   * - ``prb_id``
     - in
     - 8
     - clk
     - Probe identifier, returned with its release
   * - ``rls_valid``
     - out
     - 1
     - clk
     - Probe release offered
   * - ``rls_ready``
     - in
     - 1
     - clk
     - Release can transfer at the next edge
   * - ``rls_id``
     - out
     - 8
     - clk
     - ``prb_id`` of the probe released
   * - ``wb_valid``
     - out
     - 1
     - clk
     - Writeback offered
   * - ``wb_ready``
     - in
     - 1
     - clk
     - Writeback can transfer at the next edge
   * - ``wb_addr``
     - out
     - 40
     - clk
     - 64-byte line address (address bits 45 to 6) to write back
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs (tied low in the RTL; chains are stitched in the layout)

The requester keeps a valid high, with its data unchanged, until it transfers.
The block does the same on its own outputs: once ``wb_valid`` or ``rls_valid``
is high it stays high with unchanged data until the transfer.

Requests and predictions
------------------------

Every accepted request is processed in acceptance order, as if each finished
before the next began. The pipeline forwards results between requests in flight,
so a request always sees the effect of every request accepted before it.

A read (``req_op`` = ``00``) or a reserved request (``1x``) gets exactly one
prediction. It is loaded into ``pred_valid``, ``pred_clean`` and ``pred_tag`` at
E\ :sub:`k+4`, so the receiver samples it at E\ :sub:`k+5`: the latency is five
edges, for every read, always. Predictions come in acceptance order, and
``pred_valid`` is high for one cycle per prediction. There is no backpressure on
predictions. Writes get no prediction.

A read of region G, line L is predicted clean (``pred_clean`` = 1) when all of
these hold, and not clean otherwise:

1. ``CTRL.PREDICT_EN`` is 1;
2. the set of G is not poisoned (see `Parity`_), counting a parity error that
   this read finds itself;
3. G is not in the cleaning queue as this read sees it (see
   `Cleaning queue`_);
4. G is not tracked, or G is tracked and its dirty bit for line L is 0.

A reserved request is always predicted not clean, changes no state, and counts
in ``READS``.

``CTRL.PREDICT_EN`` is read by the request in the cycle ending at E\ :sub:`k+4`.
Reads in flight while software changes it can see either value.

req_ready
~~~~~~~~~

``req_ready`` is low for a transfer at E\ :sub:`j` when any of these holds:

* the core domain is in reset, or the init sweep is running (see `Resets`_);
* a write was accepted at E\ :sub:`j-3`. Every write therefore takes two
  acceptance slots: a write at *k* leaves the slot at *k*\ +3 empty, because the
  request there would read the SRAMs in the cycle in which the write lands;
* credits: every write takes one cleaning-queue credit when it is accepted.
  A write that evicts no region returns it at E\ :sub:`k+4`; an eviction keeps
  it until the region's entry frees. ``req_ready`` is low whenever a write
  transferring at E\ :sub:`j` would find no credit left. A returned credit reaches
  ``req_ready`` up to two cycles late, so ``req_ready`` can be low for up to
  two cycles while a credit is free;
* the watermark hold is set (see `Registers`_). It may act up to two cycles
  after the occupancy crosses a watermark.

One ``req_ready`` serves reads and writes, so a credit or watermark hold stops
reads too. A request that is accepted is never held afterwards: its prediction
always leaves five edges later.

Throughput: reads transfer one per cycle. Writes transfer one per two cycles on
average, whether or not they set a new bit (for example writes at *k*, *k*\ +1
and *k*\ +2, then none at *k*\ +3 to *k*\ +5).

Tracker
-------

Sets and ways
~~~~~~~~~~~~~

The tracker has 256 sets of 8 ways. A way holds a region's tag, its owner socket
(the socket whose write allocated it), a valid bit, three parity bits and a
64-bit dirty vector (bit L for line L).

The set index of region G is computed from its tag T = G[33:8] and the 32-bit
``HASH_SEED`` S::

    y     = T ^ S[25:0]                                   (26 bits)
    f     = y[7:0] ^ y[15:8] ^ y[23:16] ^ {S[31:26], y[25:24]}
    index = G[7:0] ^ f

Tag and index together give back the region, which the cleaning queue needs.

Reads
~~~~~

A read that hits (G tracked in way w) makes w the most recently used way of its
set and increments the counter of its socket, saturating at 7. A read that
misses changes nothing.

Writes
~~~~~~

A write that hits sets its line's bit in way w's vector (a new bit when it was
0), makes w the most recently used way, and decrements its socket's counter,
saturating at 0.

A write that misses allocates: it chooses a victim way v (below), and v then
holds region G, owner ``req_socket``, valid, and a vector with only bit L set.
v becomes the most recently used way. If v held a valid region with correct
parity, that region and its vector are evicted into the cleaning queue. If v
held a word with a parity error, its old content is dropped without writebacks,
since its address is unknown. A write to a region that is in the cleaning queue
but not tracked allocates it again; the queue entry continues.

Victim choice
~~~~~~~~~~~~~

1. The lowest-numbered way that is invalid with correct parity.
2. Otherwise, if the counter of ``req_socket`` is 4 or more (its top bit is 1)
   and at least one way of the set is valid, has correct parity and is owned by
   ``req_socket``, the pseudo-LRU way among those ways.
3. Otherwise the pseudo-LRU way among all eight.

Counters are 3 bits, one per socket, reset to 3. Only hits move them.

Pseudo-LRU
~~~~~~~~~~

Each set has a 7-bit tree b[6:0], reset to 0. b[0] chooses between ways 0 to 3
(0) and 4 to 7 (1); b[1] between ways 0-1 (0) and 2-3 (1); b[2] between 4-5 (0)
and 6-7 (1); b[3], b[4], b[5], b[6] between the two ways of the pairs 0-1, 2-3,
4-5 and 6-7 (0 picks the lower way). The pseudo-LRU way is found by following
the bits from b[0]. Making way w (bits w2 w1 w0) most recently used sets::

    b[0]            = ~w2
    b[1 + w2]       = ~w1
    b[3 + 2*w2 + w1] = ~w0

and leaves the other bits. The search restricted to a set of ways M follows a
bit only when the subtree it points to holds a way of M, and takes the other
subtree otherwise.

Parity
~~~~~~

A tag word is: tag ``[25:0]`` (region bits 33 to 8), owner ``[29:26]``, valid
``[30]``, parity ``[33:31]``. Parity bit 31+i is the even parity of the word bits
j in 0 to 30 with j mod 3 = i. The all-zero word (written by the init sweep) has
correct parity.

A way whose tag word has a parity error never matches. Every read, write or
reserved request reads its set; a read or write that finds a parity error in any
way of its set poisons the set, counts once in ``PARITY_ERRORS``, and sets
``STATUS.PARITY``. Every later read of a poisoned set is predicted not clean.
Poison bits are cleared only by a core reset and its init sweep. The vector word
has no parity: a flipped vector bit is not detected. A dirty bit upset to 0
loses its line, which is then predicted clean and never written back; a bit
upset to 1 adds the writeback of a clean line. When the lost bit was the
region's only dirty bit, the region's eviction makes a queue entry with no
dirty line (see `Cleaning queue`_).

``CTRL.INJECT`` produces a parity error from the ports: while it is 1, the next
allocation writes its tag word with parity bit 31 inverted, and ``CTRL.INJECT``
returns to 0 at that allocation. An allocation accepted at k uses ``INJECT`` as
it stands before E\ :sub:`k+4`. If it used it, the allocation accepted at
k+1 does not, ``INJECT`` returns to 0 at E\ :sub:`k+5`, and a ``CTRL`` write
performed at E\ :sub:`k+5` takes the written value.

Cleaning queue
--------------

An evicted region enters the queue at E\ :sub:`k+5` of the write that evicted
it, and is in the queue just after that edge. An entry holds the region and its dirty vector as it
stood after every write accepted before the evicting write.

The queue issues one writeback per transfer on ``wb``, back to back while
``wb_ready`` is high. ``wb_addr`` is {region, line}. It works on one entry at a
time and issues that entry's dirty lines in ascending line order. The order of
the entries is fixed, and so is the edge at which the next one is chosen:

* The next entry is chosen at the edge at which the last line of an entry is
  loaded into the ``wb`` outputs, among the entries that were in the queue
  before that edge: the oldest one in the same DRAM row (8 KB: the region with
  the same bits 33 to 1), or else the oldest entry. An entry that enters at
  that edge waits for the following choice. The chosen entry stays chosen while
  that last line waits on ``wb``.
* When no entry is waiting at that edge, the next entry is the first one to
  enter the queue at or after that edge. It is chosen at the edge after it
  enters, whether or not the last line before it has transferred, so an entry
  of the same row that enters later still goes after it.

An entry's first line appears on ``wb`` at the earliest at the second edge
after it entered the queue. While ``CTRL.CLEAN_EN`` is 0, no new line is
loaded, and a line already offered stays offered.

A writeback has issued when it transfers. An entry frees, and returns its
credit, at the edge where its last line transfers. ``STATUS.OCCUPANCY`` counts
entries not yet freed.

Requests at the ports cannot make an entry with no dirty line, but an upset in
a vector SRAM can (see `Parity`_). Such an entry enters the queue, counts in
``EVICTIONS`` and is seen by reads and probes like any other. It is taken in
its turn, in the order above, and frees without a writeback, returning its
credit, at the later of two edges: the second edge after it entered the queue,
and the edge after the entry taken before it freed. A probe held on it is
then released as on any freed entry. The next entry is chosen at the edge at
which it frees, in the order above, with its own row first.

A read accepted at *k* sees region G in the queue when an entry for G was made by
a request accepted before it and has not freed at or before E\ :sub:`k+1`.

Probes and releases
-------------------

A probe accepted at *k* records a mask of the queue entries for its region that
exist just after E\ :sub:`k+1`: an entry that enters at E\ :sub:`k+1` is
included, and one whose last line transfers at E\ :sub:`k+1` is not. A freed
entry clears its bit in every mask. The probe becomes ready at the edge where
its mask is empty, which is E\ :sub:`k+1` for a probe that matched nothing. A
probe that matched at least one entry counts in ``PROBES_HELD``.

Ready probes are released in the order in which they became ready, and probes
that became ready at the same edge in acceptance order. The oldest ready probe
is loaded into ``rls_valid`` and ``rls_id`` at the first edge after it became
ready at which the ``rls`` outputs are empty or transferring. So a probe that
matches nothing can transfer its release at E\ :sub:`k+3` at the earliest, and
one whose last matching line transfers at edge F at F+2 at the earliest.

The probe buffer holds four probes, from acceptance until their release
transfers. ``prb_ready`` for a transfer at E\ :sub:`j` is high exactly when
fewer than four probes are held just after E\ :sub:`j-1` and the core domain is
not in reset.

A probe sees evictions that have entered the queue by E\ :sub:`k+1`. The order
between a probe and a write whose eviction enters the queue later is free: a
probe is never held for a region that was evicted after it was looked up.

Registers
---------

Registers are reached over APB (``pclk``) but live in the core domain. Every
access crosses to ``clk`` and back by a four-phase handshake, so ``apb_pready``
stays low for several cycles of each clock; the number is not fixed.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``PREDICT_EN`` (reset 0); [1] ``CLEAN_EN`` (reset 1); [2]
       ``INJECT`` (reset 0, returns to 0 at the allocation it corrupts)
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] ``INIT_BUSY``; [1] ``HOLD`` (watermark hold); [2] ``PARITY``
       (sticky, write 1 to clear); [3] ``SEED_LOCKED``; [12:8] ``OCCUPANCY``
   * - 0x008
     - ``HASH_SEED``
     - RW
     - [31:0] seed (reset 0). A write while ``SEED_LOCKED`` is 1 fails with
       PSLVERR and changes nothing
   * - 0x00C
     - ``WATERMARK``
     - RW
     - [4:0] ``LOW`` (reset ``CQ_DEPTH`` - 1); [20:16] ``HIGH`` (reset
       ``CQ_DEPTH``)
   * - 0x010
     - ``READS``
     - RC
     - Reads and reserved requests accepted
   * - 0x014
     - ``PRED_CLEAN``
     - RC
     - Predictions with ``pred_clean`` = 1
   * - 0x018
     - ``WRITES``
     - RC
     - Writes accepted
   * - 0x01C
     - ``NEW_BITS``
     - RC
     - Writes that set a new bit, allocations included
   * - 0x020
     - ``ALLOCATIONS``
     - RC
     - Writes that allocated a way
   * - 0x024
     - ``EVICTIONS``
     - RC
     - Regions that entered the cleaning queue
   * - 0x028
     - ``WRITEBACKS``
     - RC
     - Writebacks transferred
   * - 0x02C
     - ``PROBES_HELD``
     - RC
     - Probes that matched at least one entry
   * - 0x030
     - ``PARITY_ERRORS``
     - RC
     - Requests that found a parity error in their set

A read returns every field of a register as it stands at one clk edge.
Unused bits read 0 and ignore writes. RC counters are 32 bits, wrap, and are
cleared by any write (the write data is ignored); reads do not clear them. A
counter that counts in the cycle of the clear keeps the clear. A counter counts
its event within eight edges of it (request and prediction events at most eight
edges after acceptance, a writeback within two edges of its transfer, a held
probe two edges after acceptance), so counts are exact once traffic has been
quiet for eight cycles. A parity error found in the cycle in which software
clears ``STATUS.PARITY`` leaves it set. An access to any other address fails with
PSLVERR, reads 0 and changes nothing. Writes to ``STATUS`` clear ``PARITY`` when
bit 2 is 1 and change nothing else.

``SEED_LOCKED`` is set at the edge where the first write after a core reset is
accepted. A ``HASH_SEED`` write performed by the core at that same edge still
succeeds, and that write uses the new seed. Since the crossing delay is not
fixed, the order between a ``HASH_SEED`` write and the first write request is
free: the seed write either succeeds, and every write uses the new seed, or
fails with PSLVERR.

The watermark hold sets when ``OCCUPANCY`` reaches ``HIGH`` or more and clears
when it falls to ``LOW`` or less. When both hold at once (``LOW`` at or above
``HIGH``), the hold sets. The hold is judged at every edge, so a ``WATERMARK``
write with ``HIGH`` at or below ``OCCUPANCY`` sets it, and ``HIGH`` 0 keeps
``req_ready`` low. While it is set, ``req_ready`` is low.

The APB side holds ``apb_pready`` low while an access crosses, and while its own
domain is in reset. ``apb_pslverr`` is 1 with ``apb_pready`` for: an unmapped
address, a locked ``HASH_SEED`` write, an access that begins while the APB side
sees the core domain in reset, and an access that the core finds pending when it
leaves reset. An access begins at the first pclk edge that samples ``apb_psel``
high once the acknowledge of the access before it is seen low; the APB side
raises its request there. A failed access has no effect. A read that fails with
PSLVERR returns 0.

Resets
------

Each reset is asynchronous at its port and is synchronized in its own domain.
The clock of a domain must run while its reset is low, for at least four of its
cycles.

Core reset alone (``rst_n``):

* Count as edge 1 the first ``clk`` edge at which ``rst_n`` is sampled low.
  The ready flops are loaded low at edge 3, so no request or probe transfers at
  edge 4 or later, and every other core flop takes its reset value at edge 4.
  A request or probe that transfers at edge 3 is discarded by that reset. No
  transfer is accepted once the logic is in reset. ``rst_n`` rising is counted
  the same way: the ready flops may rise from edge 3 after the first edge that
  samples it high, and the logic leaves reset at edge 4.
* Requests in flight are discarded and get no prediction. Held probes are
  discarded and get no release. The cleaning queue is emptied without issuing
  its writebacks. ``pred_valid``, ``wb_valid`` and ``rls_valid`` are low.
* Registers, counters, pseudo-LRU trees, socket counters and poison bits take
  their reset values, and ``HASH_SEED`` unlocks.
* After ``rst_n`` rises, the init sweep writes every tag word of all eight ways
  invalid, one set per cycle (256 cycles) while ``req_ready`` stays low and
  ``STATUS.INIT_BUSY`` is 1. The first request can transfer at edge 261,
  counting as edge 1 the first edge that samples ``rst_n`` high. ``prb_ready`` rises within three cycles of the
  synchronized reset ending, and probes during the sweep are released at once,
  since the queue is empty.
* A request offered in the first cycle after ``rst_n`` rises waits for
  ``req_ready`` and is then processed against the empty tracker. Because
  ``CTRL.PREDICT_EN`` is 0 after reset, its prediction is not clean.
* The APB side sees the core reset through a synchronizer. An access that
  begins while it sees the reset fails with PSLVERR and has no effect. An access
  that was crossing when the reset came fails the same way or, if the core had
  already performed it, completes. The APB side gives up an access in flight
  only when two of its samples in a row of the core's reset level, the first
  taken at the pclk edge at which the request rose, show the core in reset,
  and the acknowledge is low at the second; the core then has not performed
  the access and will not. This holds for crossing delays of up to 1111 ps
  each, at clk periods from 1111 ps to 1.9 ns with pclk at 10 ns. An access
  found pending after the reset fails with PSLVERR and is not performed. No
  access is performed twice.
* So PSLVERR is given exactly when the access was not performed. A write that
  the core performed before the reset completes without PSLVERR, and the reset
  then returns the register to its reset value, as it does after any earlier
  write. This can only happen to an access that began before ``rst_n``
  fell.
* The flops of the crossing synchronizers (request, acknowledge and the core's
  reset level) take no reset; they keep following their inputs through a reset
  of either domain. After a core reset the core performs no access until it has
  seen the request low, in a cycle at least two cycles after its logic left
  reset. A request that it finds high before that is answered with an error
  acknowledge, and the APB side raises no new request until that acknowledge
  has fallen.

A core reset alone loses what the tracker knows, while the DRAM cache keeps
its contents. The init sweep invalidates every tracked region, the writebacks
still queued are never issued, and held probes are never released. A line that
was dirty before the reset is therefore predicted clean once prediction is
enabled again. Two rules follow for the rest of the system:

* Software must clean or invalidate every line of the DRAM cache that can be
  dirty from before the reset before it sets ``CTRL.PREDICT_EN``. Until then
  every read is predicted not clean, since ``PREDICT_EN`` resets to 0.
  ``STATUS.INIT_BUSY`` falling does not make prediction safe.
* The home agent must reissue every probe that was accepted and not released
  when the core reset came. A reissued probe is held only on entries made
  after the reset, so one reissued before any new eviction is released at
  once.

APB reset alone (``presetn``):

* The APB side's flops take their reset values and ``apb_pready`` is low until
  the APB side has left reset. Core registers, requests, probes and writebacks
  are not affected.
* A write in flight when ``presetn`` falls takes effect once or not at all.
* After the reset the APB side waits until the core's acknowledge of any old
  access has fallen before it starts a new one. An access that begins in the
  first ``pclk`` cycle after ``presetn`` rises is held by ``apb_pready`` and
  then completes normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Writes to one region at distance 1 (*k*, *k*\ +1)
     - The second merges into the first in the same cycle, with no bubble. Both
       bits end set; each write counts a new bit if its own bit was new.
   * - Writes to one region at distance 2
     - As at distance 1: the second sees the first's bit.
   * - Writes to one region at distance 3
     - Cannot happen: the slot at *k*\ +3 after a write is empty.
   * - Writes to one region at distance 4
     - The second reads the SRAMs after the first has landed.
   * - A write, then a read of the same line (any distance)
     - The read is predicted not clean.
   * - An allocation that evicts V, then a request to V
     - V is not tracked for the request, and V is in the queue, so a read is
       predicted not clean and a write allocates V again.
   * - A write that allocates region G, then a write to G at distance 1 or 2
     - The second write hits the new way.
   * - A lookup in the cycle a victim enters the queue
     - The read sees the victim's region in the queue.
   * - A probe in the cycle a victim enters the queue
     - The entry is in the probe's mask.
   * - A probe in the cycle a region's last line transfers
     - The entry is not in the mask; with no other match the probe is released
       at once.
   * - A region twice in the queue (evicted, allocated again, evicted again)
     - Both entries are in a probe's mask; the release waits for both.
   * - A read of a line whose writeback is offered but not transferred
     - The entry has not freed, so the read is predicted not clean.
   * - ``HASH_SEED`` write against the first write
     - Order free; see `Registers`_.
   * - A counter event in the cycle the counter is cleared
     - The clear wins.
   * - A reserved opcode
     - Predicted not clean, counted in ``READS``, no other effect.
   * - Queue full
     - ``req_ready`` stays low until an entry frees; nothing is lost.
   * - Watermark hold
     - ``req_ready`` stays low from ``HIGH`` until ``OCCUPANCY`` falls to ``LOW``.
   * - Init sweep
     - ``req_ready`` low for 256 cycles after each core reset.

Measured figures
----------------

The testbench prints these from its runs:

* ``FIGURE read_interval_cycles``: mean cycles between accepted reads in a read
  stream with no holds (1.0 expected).
* ``FIGURE newbit_write_interval_cycles``: mean cycles between accepted writes
  that each set a new bit (2.0 expected).
* ``FIGURE pred_latency_max_cycles``: the largest latency seen (5).
* ``FIGURE overflows_absorbed``: evicting writes accepted back to back with
  ``wb_ready`` held low before ``req_ready`` stays low.
* ``FIGURE clean_queue_depth``: ``STATUS.OCCUPANCY`` after that burst.
