Gauge-DRT plan
==============

Gauge-DRT is the dirty-region tracker of one DRAM-cache channel. It watches
the channel's requests and keeps, for the 4 KB regions that have been written,
a 64-bit vector of the 64-byte lines that are dirty in the DRAM cache. A read
whose line is not marked dirty, in a region that is not being cleaned, is
predicted clean and can go straight to memory without the DRAM-cache tag
check. A write marks its line dirty. When a set overflows, a region is evicted
into the cleaning queue, which writes its dirty lines back to memory and holds
coherence probes to that region until the writebacks have issued.

The block is one flat level, ``gauge_drt``, on ASAP7 at 900 MHz, 34,599
standard cells (planned about 48,000, see `Size`_) and 16 SRAM macros in an
L-shaped outline, built to the long-life grade.
The processor carries eight of them, one per channel. What is seen at the ports
and registers, cycle by cycle, is specified in ``doc/interface.rst``; this
document is the design behind it. Chip integration reads
``doc/integration.rst``.

Function
--------

Every request is a 64-bit word: a 46-bit byte address, a 2-bit opcode, a 4-bit
socket and a 12-bit tag. The region is address bits 45 to 12 (34 bits) and the
line is bits 11 to 6. Reads get exactly one prediction each, in acceptance
order, five edges after acceptance, with no backpressure. Writes get none.
Reserved opcodes are accepted, change nothing, and are answered not clean.

The tracker has 8 ways of 256 sets. Each way holds a region's tag, its owner
socket (the socket whose write allocated it), a valid bit, three parity bits
and the dirty vector. A read is predicted clean when prediction is enabled,
its set is not poisoned, its region is not in the cleaning queue, and the
region is either untracked or tracked with the line's bit clear. Everything
else is answered not clean, which is always safe: the cost of a wrong "not
clean" is one DRAM-cache tag check.

Throughput is one request per cycle for reads and one per two cycles for
writes. The cleaning queue absorbs ``CQ_DEPTH`` back-to-back overflows before
``req_ready`` holds the next request. ``CQ_DEPTH`` is 20, the top of the
accepted range of 12 to 20; the bench run ``+test=overflow`` absorbs 20.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1111 ps
     - Core: pipeline, tables, cleaning queue, probes, registers
   * - ``pclk``
     - 10 ns
     - APB slave only; asynchronous to ``clk``

Each reset (``rst_n`` for the core, ``presetn`` for APB) is asynchronous and
active low at its port and passes a three-flop synchronizer in its own domain
(``rtl/drt_reset_sync.v``). The first two flops synchronize it. The second
stage clears the port ready flops (``req_ready``, ``prb_ready``, and on the
APB side ``apb_pready``), and the third, one cycle later, is the synchronous
reset of every other flop. A ready flop is therefore already low at the edge
where the logic behind it enters reset, so no transfer is accepted into logic
that is being reset (DR-6). There are no asynchronous flops; the clock of a
domain must run while its reset is held.

After a core reset the init sweep writes every tag word invalid, all eight
ways in parallel, one set per cycle for 256 cycles, while ``req_ready`` stays
low. Vector words are written whole on allocation and need no sweep.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Mode
     - ``clk``
     - ``pclk``
     - Notes
   * - ``func``
     - 1111 ps
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, every port held to 4 ns

Pipeline
--------

A request is accepted at edge E0 and its prediction is loaded at E4, so the
receiver samples it at E5. Five cycles is the most the requirements allow, so
no stage can be added and no accepted request may wait. Every hold acts on
``req_ready`` before acceptance.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Ends
     - Work
   * - S1 hash
     - E1
     - Accepted request register to set index (keyed hash). The SRAM address,
       enable and write registers are loaded, one copy per leg of the L.
   * - S2 read
     - E2
     - The 16 macros sample the address at E2. The region is looked up in
       the cleaning-queue CAM.
   * - S3 compare
     - E3
     - Read data arrives about 250 ps after E2 (derated). Each way captures
       its words, compares the tag and checks parity. Per leg, the hit-gated
       vectors are ORed. Hit, valid, owner and parity flags of all eight ways
       and the two leg vectors are registered at the corner. The set's PLRU
       row and poison bit are read from flops.
   * - S4 decide
     - E4
     - Legs combined. Forwarding from the two requests accepted just before.
       The requesting socket's counter is read. Prediction (loaded into the ``pred_*`` flops at E4). New-bit merge,
       victim choice, PLRU and counter update, write decision, credit
       return. The victim's words are corrected from the same history and
       registered for S5.
   * - S5 write
     - E5
     - The merged vector, or tag and vector on an allocation, is written at
       E5, with the set's PLRU row and poison bit. The victim's tag and
       vector are gathered from the second capture
       rank (one-hot AND-OR, in ``drt_merge`` at the corner beside the
       registered victim select) and pushed into the cleaning queue at E5.

The two capture ranks in each way (S3 and S4) keep the raw words until S5
needs the victim's, so the 784-bit bus crosses the corner only once, as hit
flags and two ORed vectors. In S5 each way sends its rank-two words to the
corner ungated; the victim select never leaves the corner, so no S5 path goes
out to a way and back (design review P-8).

Write-slot rule and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request accepted at Ek reads the macros at E(k+2); a write accepted at Ek
writes them at E(k+5). The macros have one port, so a request accepted at
E(k+3) after a write would read at the very edge where the write lands. We
keep that slot empty: a write accepted at Ek drives ``req_ready`` low for the
transfer at E(k+3), through a two-deep shift register into the ``req_ready``
flop. Every write, new bit or not, takes two acceptance slots, which meets one
write per two cycles. The S4 write decision never reaches the port.

The requests accepted at E(k+1) and E(k+2) read the macros before the write of
Ek lands, so S4 corrects each request from the writes of the two requests
accepted just before it, never from its own. The history carries the set, the
way, the tag word, the vector word and the evicted region of each of the two.
With that correction:

* a write to the region of the write just before merges into it in the same
  cycle, with no bubble;
* a request to a region that an older request has just allocated sees a hit;
* a request to a region that an older request has just evicted sees a miss,
  and sees the region in the cleaning queue;
* the victim's words are corrected by matching the history's set and way
  against the victim one-hot (DR-4), and registered for S5.

Requests accepted three or more slots earlier need nothing: a write at E(k-3)
is impossible by the slot rule, and a write at E(k-4) or earlier has landed
by E(k+1). The PLRU row and poison bit that S4 decides wait one cycle in a
pending register and are written at E(k+5), with the SRAM write. S3 reads them
with that pending update bypassed, so S4 lacks only the update of the request
one slot ahead, which it takes from the pending register. The socket counter
is read at S4 with the same bypass.

A write that hits a line whose bit is already set writes no SRAM; it still
takes its two acceptance slots.

Credits
~~~~~~~

Every write takes a cleaning-queue credit when it is accepted, whether or not
it will evict, because the eviction is known only at S4. S4 returns the credit
if the write evicts nothing; otherwise the queue entry holds it until the
transfer of its last writeback. ``req_ready`` falls one cycle ahead whenever a
write in the next cycle would find no credit, and also while the watermark
hold is set. One ready serves reads and writes, so these holds stop reads too.

Memories and words
------------------

Per way there is one ``fakeram7_256x34`` (8.93 x 42 um) for the tag word and
one ``fakeram_256x64`` (16.72 x 42 um) for the vector, behind
``rtl/drt_sram_tag.v`` and ``rtl/drt_sram_vec.v``. Both are single-port with
one cycle of read latency and no write mask, so every vector update is a
read-modify-write of the whole word. A read with the enable low returns X in
the model, so read data is used only in the cycle after its read and captured
in flops when needed later.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Word
     - Bits
     - Field
   * - tag
     - [25:0]
     - Region tag, region address bits 33 to 8
   * - tag
     - [29:26]
     - Owner socket
   * - tag
     - [30]
     - Valid
   * - tag
     - [33:31]
     - Parity: bit 31+i is the even parity of bits j of [30:0] with j mod 3 = i
   * - vector
     - [63:0]
     - Bit i set: line i of the region is dirty

A tag word with a parity error never matches. The set is marked poisoned (256
flops, cleared by the sweep), and every later read of it is predicted not
clean. A corrupt way chosen as victim is dropped without writebacks, since its
address is lost. The vector word has no spare bit, so a flipped vector bit is
not detected; this is a stated limit of the design.

Set hash
~~~~~~~~

The index mixes the region tag T = G[33:8] with the 32-bit ``HASH_SEED`` S and
folds it onto the low region bits::

    y     = T ^ S[25:0]
    f     = y[7:0] ^ y[15:8] ^ y[23:16] ^ {S[31:26], y[25:24]}
    index = G[7:0] ^ f

The stored tag and the index give back the full region (G[7:0] = index ^ f),
which the victim path needs for its writebacks. The seed can be written only
until the first write after a core reset, since a new seed would strand the
regions already tracked. ``SEED_LOCKED`` is set by the write's acceptance,
not by its SRAM write.

PLRU and victim choice
----------------------

Each set has a 7-bit tree PLRU in flops (256 rows, one clock gate per row).
Hits and allocations make their way most recently used; reads of untracked
regions change nothing. The tree bits and the update are given in the
interface document.

The victim choice is adapted from the reference paper on an adaptive LLC
replacement policy with a per-core replacement policy selection counter,
section "Adaptive cache replacement policy for last-level-cache" and its
Algorithm 1. There, each core has a 3-bit saturating counter that rises on
clean hits and falls on dirty hits; its top bit picks the victim among clean
blocks (0) or among the missing core's dirty blocks (1), with LRU as fallback.
Every tracked region is dirty by construction, so we keep the counter and the
split by owner and drop the clean/dirty classes:

* an invalid way with correct parity, the lowest-numbered, is taken first;
* otherwise, when the requesting socket's counter has its top bit set and the
  socket owns a valid way in the set, the PLRU-oldest of its own ways (a
  masked tree search);
* otherwise the PLRU-oldest way of the set.

The 16 counters are 3 bits, reset to 3, moved only by hits: +1 on the
socket's read hits and -1 on its write hits, saturating at 0 and 7. Reads
stand for the paper's clean hits and writes for its dirty hits. The tree PLRU
takes the place of the paper's true LRU.

Cleaning queue and probes
-------------------------

The queue has ``CQ_DEPTH`` entries of region (34 bits), dirty vector (64
bits) and state, one clock gate per entry. It issues one 64-byte writeback per
cycle while ``wb_ready`` allows: the current entry's dirty lines in ascending
order, then the oldest entry in the same 8 KB DRAM row (two neighbouring
regions), else the oldest entry. A writeback has issued when it transfers. An
entry frees, and returns its credit, at the transfer of its last line, so a
line waiting in the ``wb_*`` flops is still found by the CAM (DR-3).

Every lookup (at S2) and every probe searches the region CAM. A read to a
region in the queue is predicted not clean; a write to it allocates the region
again in the tracker, and the queue entry carries on. A region can therefore
stand in the queue more than once.

A pushed region takes the lowest free entry. The writeback engine takes an
idle entry one edge after it enters and loads its first line one edge after
that. An entry with an empty vector frees without a writeback; requests at
the ports cannot make one.

A probe records the mask of every matching entry, including an entry pushed
at S5 in its search cycle and excluding one whose last line transfers in that
cycle. Each free clears its bit in every mask, and the probe is released when
its mask is empty (DR-2). Probes that match nothing are released at once. The
held-probe buffer has four entries; releases leave in the order the probes
became ready, and ``prb_ready`` falls when the buffer is full.

Registers
---------

All registers live in the core domain and are reached over APB by a
four-phase level handshake: the APB side raises a request with address and
data held, the core answers with an acknowledge, and both fall before the next
access. ``apb_pready`` stays low while an access crosses. After a core reset a
request found already high gets an error acknowledge and no effect; after an
APB reset the APB side waits for the acknowledge to be low before its next
request, so a reset of one domain alone neither replays nor invents an access
(DR-5). An access that the core performs just before a core reset keeps its
acknowledge high until the request falls, so it completes without error and
its effect is then wiped by the reset. An APB access takes 5 ``pclk``
cycles; the interface promises software no latency.

Counter events are registered before they count, so a read of a counter
lags its events by one edge. The register map (``CTRL``, ``STATUS``, ``HASH_SEED``, ``WATERMARK``
and nine 32-bit counters) is in ``doc/interface.rst``.

Clock gating and scan
---------------------

Clock gates are ``drt_clkgate`` cells (``ICGx1_ASAP7_75t_L``) with their test
enable on ``scan_en``: one per PLRU row (256), per queue entry, per counter
bank and per way's capture registers. Each enable ORs in its domain's logic
reset so that gated flops take their synchronous reset (DR-7).

Scan is full: every flop becomes a scan flop (SDFH, QN only, so the chains
invert). There are 8 chains balanced by length, ``clk`` and ``pclk`` flops in
separate chains, and no chain ends on the first stage of a synchronizer. The
chains are stitched by location after global placement by the project's own
odb script; ``scan_out`` is tied low in the RTL.

Clock tree
----------

``clk`` enters at the west edge and ``pclk`` at the north edge of the west
arm; each port drives one BUFx16f beside it, and the tree builder
(``flow/cts.tcl``) starts from there with LVT buffers only. Nets above the
last buffer level (buffers and clock gates only) are routed on M6 and M7,
and the estimates price them at those layers; leaf nets use the signal
layers. The clock layer report (``make clock-layers``) lists every net of
the tree by layer.

Two steps follow the builder, each measured on the tree it built:

* The builder delays the branch of the free registers (behind no clock
  gate) to match its estimate of the gated branches and overshoots. Series
  delay buffers on the free branch are taken out until the means of free and
  gated registers agree, so that scan paths between them need fewer hold
  buffers and the port registers sit near the mean.
* The 16 way macros are left off the tree while it is built and then hung
  on it, two to a BUFx12f just beyond the channel end where their clock pins
  sit, about 100 ps before the mean register arrival. A macro needs 50 ps of
  hold on its inputs and gives 218 ps from clock to output, and its write
  paths have some 500 ps of setup to spare, so the early clock removes the
  hold buffers on its inputs and gives the read paths the same time.

The SDC is read again after the tree, so that port budgets count from the
mean register arrival, and timing is repaired at SS for setup and at SS and
FF for hold, with ``scan_en`` free so that shift paths are covered.

In route-2 (``runs/measures.txt``, extracted wires) the ``clk`` registers
see a mean insertion delay of 331 ps at SS and 201 ps at FF, with 100.4 ps
and 71.6 ps of skew; the port registers lie within 48.3 ps of the mean, and
the macros 102 ps before it. ``pclk`` has 2.6 ps of skew over its 86
registers.

Vt and grade
------------

LVT is the base. SLVT is used only where a path needs it and stays at or
below 35% of cells, counted by the project's own script; RVT is allowed.

The grade is derived from the installed kit by a script and only tightens it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Late derate on cells at SS
     - 1.05 (OCV) x 1.05 (aging) = 1.1025, on macros too
   * - OCV on cells and nets, every corner
     - 5% early and late
   * - Macros (typical view only)
     - 10%
   * - Maximum transition
     - 100 ps on data nets, 60 ps on clock nets
   * - Clock nets above the last buffer level
     - M6 and M7 only

The script writes one Tcl fragment that the SDC and every flow stage source.
The two grade reports are the derated SS setup report and a per-net clock
layer report.

Floorplan
---------

The outline is an L around the home agent: a bounding box whose northeast
third is the notch. The die is the L polygon itself (``flow/floorplan.tcl``
gives ``initialize_floorplan`` a polygon die and core). The box is sized from
the macro rows first and from the cell area second, because the macros cannot
turn: their M4 pins and M4 supply stripes need R0 or MY.

A way is a tag macro, a 6 um pin channel and a vector macro side by side:
8.93 + 6 + 16.72 = 31.65 um wide and 42 um tall.

The box as built is sized from the cell area measured after the clock tree
and its repair in run route-1 (the frozen netlist at the first outline),
since the tree, the repair and above all the hold buffers add 18% to the
cells of the placed design:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Notch height
     - two rows of ways and a 20 um gap: 2 x 42 + 20 = 104 um, plus 0.5 um
       that the rounding of rows and macro tracks takes
   * - Cells
     - 7,114 um2 after the tree and repair (6,052 um2 placed)
   * - L
     - 28,800 um2: (7,114 + 8,618) / 28,800 = 54.6% after the tree,
       (6,052 + 8,618) / 28,800 = 50.9% placed, both within 53% +/- 3
   * - Box and notch
     - box 1.5 x L = 43,200 um2, notch 14,400 um2
   * - Notch width
     - 14,400 / 104.5 = 137.8 um, which holds the south row of ways
       (4 x 31.65 + 1.08 = 127.7 um) with 10 um to spare
   * - Legs
     - (leg + 137.8) x (leg + 104.5) = 43,200 gives 87.36 um
   * - Bounding box
     - 225.16 x 191.86 um, widths rounded down to whole sites and heights
       to whole rows
   * - Macros
     - 8 x (8.93 + 16.72) x 42 = 8,618 um2

The rows stop 1.08 um inside every edge, so that the outermost rails and
their vias lie inside the die, clear of the pins.

West arm. Ways 0 and 1 sit on the corner square and ways 2 and 3 against the
north edge, two by two against the west edge, with 20 um between the two rows
where the channels open. The ways take 2 x 31.65 = 63.3 um of the arm's
width, which leaves a logic band of about 22 um along the notch.

South arm. Ways 4 to 7 stand in one row along the south edge from its east
end, with about 10 um to spare, which joins the corner square. The logic band lies
above the row.

Tag macros are placed MY (pins east) and vector macros R0 (pins west), so the
two pin edges of a way face its 6 um channel. A macro's clock pin is at its
top, so ways 2 and 3, whose channels open only to the south, are mirrored
about the x axis (tag R180, vector MX): every way's clock pins then sit at
the channel end that opens into rows. The channel has no rows, and
soft blockages keep the placer out of the 8 um beyond each end of a channel,
where its wires fan out. ``flow/floorplan.tcl`` stops with an error if the
ways do not fit the outline.

The first cut, 220 x 190 um with 86 um legs, gave 50.8% at place-1. The
second, 212.4 x 188.2 um with 84.2 um legs, was sized from the placed cells
of place-1 and gave 55.1% at place-4 and 59.1% after the tree (route-1),
where global routing overflowed in the corner square. The first draft's box
of 204 x 204 um failed the macro rows (DR-8): its south arm was 118 x 86 um,
too short for four ways in a row (126.6 um), and two rows of 42 um left
about 2 um of band. Its area was also computed wrongly: at the cell area then
assumed, (5,300 + 8,618) / 0.53 = 26,260 um2, not 27,800 um2.

Each macro's pin edge faces a channel that opens into a logic band without
crossing another macro on M1 to M4. No unit is fenced; the placer puts them
along the data flow, and the picture of place-4 (``runs/layout_placed.png``)
shows the compare, merge and victim logic in the corner square. The plan for
the units:

* ``drt_ingress`` between the west pins and the elbow;
* each ``drt_way`` beside its two macros, in the band its channel opens into;
* the elbow holds ``drt_merge``, ``drt_victim``, ``drt_plru`` and the S3
  corner registers;
* ``drt_cleanq`` and ``drt_probe`` between the elbow, the notch's inner corner
  and the south pins;
* ``drt_apb`` and ``drt_regs`` near the APB pins on the north edge of the west
  arm.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``req_*``, ``pred_*``
   * - Notch west edge, near the inner corner
     - ``prb_*`` (facing the home agent)
   * - Notch south edge, near the inner corner
     - ``rls_*`` (facing the home agent)
   * - South
     - ``wb_*``
   * - North, west arm
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_*``

Buses cross macros on M5 to M7 only where needed. M6 and M7 also carry the
clock trunk from the west edge to the elbow and both arms, so trunk and buses
are planned together at the elbow.

The power grid (``flow/pdn.tcl``) has M1 and M2 rails, M5, M6 and M7 straps,
and an M8/M9 mesh fed from the block's M9 pins, with M5 straps over the macros
down to their M4 pins. The vias use a cut pitch of 0.078 um between M6 and M7
and 0.114 um between M8 and M9. The static drop is planned at most 2% per
rail, with 4 mW per vector macro and 2.5 mW per tag macro. Sign-off's ``ir``
check on route-2, fed at the M9 block pins, gave 1.849% (12.9 mV), worst at
the supply pin of way 2's tag macro (``make measure-ir``).

Budgets
-------

The period is 1111 ps with 30 ps of setup uncertainty. The late derate at SS
is 1.1025 on cells and macros (OCV and aging), and the macros carry their own
10% on top.

S3 starts at the macro's clock-to-output: 218 ps x 1.10 x 1.05 = 252 ps after
derates. That leaves 1111 - 30 - 252 = 829 ps after derates, or 829 / 1.1025
= 752 ps before them. We keep about 50 ps for the corner register's setup and
the skew between the macro clock and that register, which leaves about 700 ps
before derates from the macro pin to the corner register. About 160 um of wire
(110 to 130 ps) is inside that figure, so the way compare and leg OR get about
570 ps.

Every other flop-to-flop stage is planned at about 800 ps of logic and wire
before derates. With about 80 ps for the launching flop's clock-to-output and
the capturing flop's setup, (800 + 80) x 1.1025 = 970 ps, and
1111 - 30 - 970 = 111 ps remain for the skew between gated branches of the
tree, about 100 ps. The same sum at the first draft's 850 ps leaves about
55 ps, against 84 ps of skew measured on this kit with 72 gated branches
(DR-9). The 80 ps allowance and the skew remain planning figures until the
clock tree has run.

Ports count from the mean clock arrival at their registers: 500 ps in and out
on the west, 445 ps on the notch edges, 610 ps on the south, 4 ns on APB.

The hardest paths, in order: S3 (macro out, way compare, leg OR, to the
elbow); S5 (S4 register to the far macros' write data, four macros per leg,
50 ps macro setup); S4 (forwarding, victim search, victim word correction);
the CAM (34-bit compare x ``CQ_DEPTH`` x 2 ports); the 256:1 PLRU read. A
path that misses is fixed in the RTL or the floorplan, never by a stage.

Placed timing of place-4 (commit 55e9331, ``runs/placed_timing.txt``): setup
at SS at 1111 ps, ideal clocks, placement parasitics, every grade derate and
30 ps uncertainty. No endpoint fails.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path group
     - Worst slack, ps
     - Note
   * - ``S3_read``
     - +198.1
     - macro output to the corner registers
   * - ``macro_write``
     - +575.0
     -
   * - ``clk``
     - +90.4
     -
   * - ``pclk``
     - +9591.5
     -
   * - ``inputs``
     - +5.8
     - worst of the block: ``wb_ready`` to ``u_cleanq/current_region[0]``
   * - ``outputs``
     - +104.3
     -

The margin on ``wb_ready`` is thin: placed variants of the same RTL gave
between -18 and +9 ps, because ABC merges the port into the shared enable tree
of about 120 flops in the queue. The next fix is a module boundary around the
flops that ``wb_ready`` selects, so that ABC cannot restructure across it
(P-5 in ``doc/design_review.rst``). SLVT is 31.0% of cells at synthesis and 22.3%
after placement in place-4 (``runs/slvt_share.txt``), under the 35% limit.

Size
----

The first synthesis was counted per unit, and ``CQ_DEPTH`` was then set
within 12 to 20 to come nearest 48,000 cells. The first full RTL gave 32,061
cells at ``CQ_DEPTH`` 16 (place-1). Each queue entry costs about 600 cells, so
48,000 would need more than 40 entries. ``CQ_DEPTH`` is now 20, the top of its
range.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Synthesis
     - ``CQ_DEPTH``
     - Standard cells
   * - cq16 (RTL of commit 55e9331, ``runs/unit_cells_cq16.txt``)
     - 16
     - 32,189
   * - place-4 (commit 55e9331)
     - 20
     - 34,599

Synthesis at ``CQ_DEPTH`` 20 (commit 55e9331, run place-4,
``runs/unit_cells.txt``), standard cells per unit with macros apart:

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Unit
     - Planned (generic cells)
     - Measured (ASAP7 cells)
     - Note
   * - ``drt_ingress``
     - 900
     - 1,164
     -
   * - ``drt_way`` (x8)
     - 8 x 650 = 5,200
     - 8 x 795 = 6,360
     -
   * - ``drt_merge``
     - 2,500
     - 2,891
     -
   * - ``drt_plru``
     - 4,500
     - 6,789
     - 256 clock gates
   * - ``drt_victim``
     - 600
     - 492
     -
   * - ``drt_cleanq``
     - 1,500 + 600 x ``CQ_DEPTH``
       (11,100 at 16)
     - 12,708
     - at ``CQ_DEPTH`` 20
   * - ``drt_probe``
     - 700
     - 991
     -
   * - ``drt_apb``, ``drt_regs``
     - 2,800
     - 374 + 2,606 = 2,980
     -
   * - ``drt_ctrl``
     - 600
     - 201
     -
   * - ``drt_reset_sync`` (x2), top
     -
     - 2 x 7 + 9 = 23
     -
   * - Total
     - 28,900
     - 34,599
     - 4,999 um2, 7,658 flops, 16 macros

The measured total counts 315 clock gates and synchronizer flops. The design
is 34,599 standard cells and 16 macros, about 28% under the planned 48,000
with ``CQ_DEPTH`` at the top of its range. The planned size is corrected to
this measured count; nothing is padded or cut.

RTL freeze
----------

The RTL was frozen at commit 55e9331, and every figure of the routed runs
(route-1, route-2) comes from that RTL. The second review's three cases
(DR-10 to DR-12) were run on it and needed no change. From here on, every RTL
change names its reason in its commit and in ``doc/design_review.rst``: a
report, a review finding or a failing test.

The freeze moved to commit 32aa4cf for route-2's sign-off setup miss (-75.9
ps, ``u_merge/victim_select[3]`` to ``u_probe/store[1].entries[2]``, design
review P-8): the victim select stays at the corner and the ways send their
rank-two words ungated. Every register and port behaves as at 55e9331 (Yosys
equivalence, P-8). The figures of route-1 and route-2 remain those of
55e9331; the new RTL is placed only (P-8), not yet routed.

The freeze moved to commit 3f1ec20 for design review P-10 (issue 25): the
APB side gives up an access in flight only on two reset samples in a row
(``rtl/drt_apb.v``, two flops more). No other file of ``rtl/`` changed;
route-16 is the first run on this RTL. Later commits changed only comments
in ``rtl/drt_apb.v``.

The outline joined the design at the freeze. It was sized from the cell
area measured after the clock tree and repair of route-1 (section
Floorplan): a box of 225.16 x 191.86 um, legs of 87.36 um, the notch the
northeast third (137.8 x 104.5 um), and the south row of four ways fitting
with 10 um to spare.

Release 1.0
-----------

Release 1.0 is the commit at which ``make signoff``, from a clean checkout
with an empty build folder, and ``signoff run --release`` both ran to their
end, with the README's figures taken from that run. It was made from run
route-6 (``runs/route-6.rst``): ``make signoff`` from a clean clone, its
stages at d5ae5fa (the ECO that routes every net again, with the clock
trunk guides on M6 and M7), its own checks run again with ``make -k`` at
5c4e193 and at 664c45f (three own-check scripts mended on the run's
outputs). The release commit, 8ea7ffb, tagged ``release-1.0``, adds only the run's
records, documents and pending rows to 664c45f; the ``--release`` run and
its verdicts are in ``runs/release-1.0.rst``.

The block is not signed off at release 1.0: sign-off gives SIGNOFF OPEN,
with setup (-2.3 ps on 2 endpoints from ``wb_ready``), data transition (73
pins at SS) and clock transition (11 register clock pins at TT) on the
pending list, and the project's clock layer report fails on 66 trunk nets
with short runs below M6. The release goes on from this routed database,
the best so far; the README says what is open and why.

After release 1.0: route-7
-------------------------

Route-7 (``runs/route-7.rst``) keeps the RTL, the floorplan and every
stage up to detailed route, and changes the ECO on the routed database:

- each pass repairs on the extracted wires as before, with its
  parasitics read before the SDC, a repeater half way along each clock
  trunk net whose wire takes a clock buffer's input past 80 ps at SS, a
  twin of a clock driver at the centre of the loads it takes, a buffer
  beside each output whose driving buffer stands more than 10 um away,
  and a hold margin of 10 ps;
- after the global route of every net, each pass repairs slew and setup
  again on that route's estimates (``flow/eco_route.tcl``), since the new
  route takes some nets the long way round the crowded gcells at the
  notch's inner corner; hold is not repaired there, as that estimate
  reads hold about 18 ps worse than the routed wires;
- each pass is a make stage of its own, so that a pass can be added
  without making the earlier ones again; the ECO runs three passes.

Route-7's ``make signoff`` (three passes, flow of 23d0e64) met setup at SS
(+13.5 ps, where route-6 had -2.3 ps), hold (+6.8 ps) and the register
clock pins' 60 ps at TT (worst 58.7 ps), and brought the pins over 100 ps
from 73 to 4, all on the clock net into one twin clock buffer. It gave
SIGNOFF FAIL on that net, on the skew of one port register (58.6 ps
against 55.6 ps, a result of the ECO's clock repeaters) and on the two
pending rows under which nothing failed any more. The block is not signed
off; ``runs/route-7.rst`` gives the diagnosis and the next steps.

Route-8 to route-16
-------------------

Each of these runs is ``make signoff`` from a clean clone with an empty
build folder, in CI's emptied environment, on the RTL of 32aa4cf (route-16:
3f1ec20); each
changed the flow where the run before it had failed, and each record in
``runs/`` gives the diagnosis, the scratch runs that decided the change,
and the figures before and after.

- Route-8 (``runs/route-8.rst``, b33ab60): a clock trunk net within the
  data limit gets its driver a size up rather than a repeater, and a
  driver's twin stands half way to its loads. Clock-net pins over 100 ps
  and register clock pins over 60 ps closed; it ended at SIGNOFF FAIL on
  setup (-6.3 ps, paths from the queue slots into ``u_cleanq/work``
  through shift-path hold cells) and one router marker at the notch's
  edge.
- Route-9 (``runs/route-9.rst``, 6968eaa): scan chains stitched clock gate
  by clock gate and a 10 ps hold margin for the shift paths. Setup met
  (+4.1 ps) and utilization over the L came back to 54.7%; it ended at
  SIGNOFF FAIL on one router marker at the notch's edge and 10 register
  clock pins over 60 ps at TT.
- Route-10 (``runs/route-10.rst``, 5f2a1c9): obstruction strips along the
  notch's edges, input hold repaired at the ports, clock gates that lead
  the mean register arrival delayed onto it, and four ECO passes. Routing
  clean and both slew classes closed; it ended at SIGNOFF FAIL on one hold
  endpoint at FF (-3.8 ps), moved there by the fourth pass's full
  re-route.
- Route-11 (``runs/route-11.rst``, c6527f0): a last ECO pass that repairs
  hold alone and routes only the nets it touched, keeping every other
  wire. **SIGNOFF PASS** (27 checks). Of the project's own checks, the
  clk skew (104.5 ps at SS against 100 ps) and the clock trunk wire below
  M6 (67 nets) fail and stay open with pending rows.
- Route-12 (``runs/route-12.rst``, 7b65ca6): a clock trunk driver's
  larger sizes timed before a repeater is made. It did not act where the
  skew comes from (the driver there was already a BUFx24), and the run
  repeated route-11's figures. A twin of the driver in place of the
  repeater (08cc7df) gave 91.2 ps in a scratch run of the fourth pass
  (dev26); the next clean-checkout run is the first full run with it.
- Route-13 (``runs/route-13.rst``, 9ae9df3): the twins. The clk skew
  closed (66.5 ps at SS); it ended at SIGNOFF FAIL on 3 data pins of one
  net at 104.2 ps, which the fourth pass's detailed route had taken past
  the limit and the last pass did not repair. The last pass now sizes
  such nets' drivers on the extracted wires (c908d93); scratch run dev31
  on route-13's build gave SIGNOFF PASS with it.
- Route-14 (``runs/route-14.rst``, 4f89b3b): SIGNOFF PASS from a clean
  checkout, with the same four passes as route-13 and the last pass's
  driver sizing. The own checks pass but the clock trunk wire below M6
  (71 nets), most of which lies under the M6 and M7 supply straps, where a
  moved guide has no free track; probes with the low guides away from the
  pins replaced on the trunk layers and the trunk guides grown by one
  gcell left 33 nets.
- Route-15 (``runs/route-15.rst``, 3b7751a): those guide steps in every
  full ECO pass (82ec21f), and a clock driver repair in the last pass for
  register clock pins that the fourth pass's route leaves over 55 ps at
  TT (3b7751a), without which scratch run dev32 had failed sign-off on
  9 pins. SIGNOFF PASS (27 checks); the own checks pass but the clock
  trunk wire below M6, now 39 nets and 47.8 um.
- Route-16 (``runs/route-16.rst``, 065038a): the APB side's rule for
  giving up an access of design review P-10 (3f1ec20), and the clock
  repair aimed at the grade's 60 ps at the slow corner on every pin of a
  clock net, with an own check of every pin at every corner in both
  modes. SIGNOFF PASS (27 checks, setup +0.2 ps at SS); the clock
  transition check passes (worst 54.6 ps at SS); the clock trunk wire
  below M6 (60 nets, 81.0 um) and one Liberty read-back (+16.73 ps
  against +15 ps) fail.

Protocol model checking
-----------------------

The ordering of writebacks, probes and predictions is the block's main job, so
it is model-checked in Murphi (rumur) before the RTL. Two models are in
``model/murphi/``, and ``make model`` runs them outside CI (each run on two
threads with a five-minute limit; a time-out fails).

``messages.m`` is the message level. The tracker handles each request in one
step in acceptance order; the queue, the ``wb`` port, memory, the probe
buffer, the ``rls`` port and the home agent each move at any speed.
Evictions travel to the queue as messages. Any valid way may be the victim and
the queue may take any entry next, which covers every choice of the socket
counters, the PLRU and the DRAM row rule. A writeback of a line that is not
pending, a release of a probe that is not waiting, or an eviction that finds
no free entry is an error.

``pipeline.m`` is the pipeline, one clock edge per rule: S1 to S5 with the
write history of the two previous requests, the write-slot rule, the single
macro port, the PLRU and counter bypass, victim correction, credits, the
cleaning queue with the ``wb`` flops, and the probe search and masks with the
``rls`` flops. Port inputs are chosen freely every cycle. At each S4 the
forwarded words, PLRU and counter are checked against the sequential state
(the macros with every decided write landed), and an evicted region's words
against the sequential victim.

Both check that no read is predicted clean while its line is dirty and not
written back, that no probe is released while an entry it matched still holds
lines, that credits are conserved, and (message level) that evictions,
writebacks and probes can always drain. Dirtiness is tracked apart from the
queue's own state: lines are pending from the push until memory takes their
writeback.

What we decided while writing them:

* Two regions never overflow two ways, so both models use three regions.
* A region stands in the queue twice only with three entries or more, because
  allocating it again evicts another region in between. The message model
  therefore runs with three entries; at two, the DR-2 case cannot occur.
* The pipeline model runs with one socket (counters not modelled, so the
  owner-masked victim choice is left to the message model's free victim),
  reads of one line only and at most five writes from an empty tracker in
  the request configuration, and with writes only (at most six) in the probe
  configuration. Each full configuration ran past five minutes. Every DR case
  needs at most five writes. The drain check runs at the message level only,
  with two queue entries.
* With one set and a queue of two, regions are symmetric, so they are
  scalarsets. Parity, poison, the seed, the watermark, ``CTRL`` and the APB
  crossing are not modelled.
* The pipeline model corrects PLRU and counters at S4 from both history
  entries. The RTL's read in S3 with the pending update bypassed, and the
  counter read at S4 with the same bypass, are equivalent.
* The CAM lookup at S2 never needs the entry pushed in the same cycle: that
  push belongs to a write accepted three slots before the lookup's request,
  and the write-slot rule leaves that request's slot empty. The probe search
  does need it. The lookup keeps the term all the same (P-1 in
  ``doc/design_review.rst``).

On the plan, all four configurations finish without error; the largest, the
message model with three entries, explores 11.1 million states in 211 s. Each
fault of the earlier drafts is kept as a numbered fault in the models, and
``make model`` requires each to stop its model on the property it breaks. The
models found no fault in the plan; writing them found the last two points
above. The figures are in ``doc/design_review.rst``.
