Hadleigh-LSC design plan
========================

Hadleigh-LSC is the cache index and segment cleaner of one flash port group
of the storage DPU. The host compresses 16 KiB blocks and appends them to
64 KiB segments in DRAM. We keep the map from block address to segment,
offset and length, we account for the live bytes in each segment, and we
choose and clean segments so that the log always has room. The organisation
is the log-based cache of "MORC: A Manycore-Oriented Compressed Cache"
(section "Introducing log-based caches"): lines are appended to an active
log in fill order, an address-indexed line-map table redirects each request
to its log, and when space runs out a log is flushed off the critical path,
writing back only its dirty lines. Our segments are MORC's logs and the index
is its line-map table. Cleaning takes the place of the flush, except that it
copies the live blocks into a new segment instead of writing them back.

The engine runs at 900 MHz in ASAP7 and was planned as about 112,000 cells
and 36 SRAMs: four instances of the partition ``lsc_index_slice`` and the top
``hadleigh_lsc``. The synthesized count is under `Size`_. What is seen at the ports and in the registers is given in
the "Hadleigh-LSC interface specification" and is not repeated here. This
note fixes the structure, pipeline, floorplan, clocking, power and test of
the implementation, and derives their sizes and margins.

Figures marked *(est.)* rest on the estimates listed under `Estimates`_ or
on the typical-only SRAM models. The first synthesis and floorplan replace
them.

Levels and names
----------------

==================  ===========================================================
Item                Name
==================  ===========================================================
top level           ``hadleigh_lsc``
partition           ``lsc_index_slice``, instances ``u_slice0`` (north-west),
                    ``u_slice1`` (north-east), ``u_slice2`` (south-west),
                    ``u_slice3`` (south-east)
sizing parameter    ``QUEUE_DEPTH`` of ``lsc_index_slice``: 16, the RTL default
                    with which the partition is hardened (4 to 16 accepted)
shared definitions  package ``lsc_pkg``
segment logic       ``lsc_segment_manager`` (append engine, live-byte table,
                    cleaner, AXI4 master and descriptor port)
SRAM macros         ``fakeram_256x64`` (8 in each slice, 2 at the top),
                    ``fakeram7_2048x39`` (2 at the top)
==================  ===========================================================

Clocks and modes
----------------

===========  ==========  ======================================================
Clock        Period      Source
===========  ==========  ======================================================
clk          1.111 ns    west pin at the spine's mid-height, 900 MHz
lite_clk     2.222 ns    south pin beside the AXI4-Lite pins, clk divided by
                         two, synchronous and phase-aligned with clk at the pins
scan clock   10 ns       both clock pins in the shift mode
===========  ==========  ======================================================

Both clocks come from one source, so the paths between them are timed as
synchronous paths. A path from clk to lite_clk or back has one core period,
because each second clk edge meets a lite_clk edge.

=====  =====================  ===========  ===========  ===========
Mode   Clocks                 test_mode    scan_enable  bist_enable
=====  =====================  ===========  ===========  ===========
func   1.111 ns and 2.222 ns  0            0            0
shift  10 ns, both clocks     1            see below    0
bist   1.111 ns and 2.222 ns  0            0            1
=====  =====================  ===========  ===========  ===========

In the shift mode of both levels scan_enable is left free, so shift and
capture are both timed at the test clock, and the enable itself is timed
where it switches. test_mode holds all
SRAMs disabled. In the bist mode the functional logic is held as in core
reset while March C- runs at the core clock. Each mode has its own constraint set, and the layout is
timed on the union of the three.

Index and hashing
-----------------

A block address is 42 bits in 16 KiB units. The slice and bucket are one
11-bit index::

   fold11(u)              = u[10:0] ^ u[21:11] ^ {2'b00, u[30:22]}
   {slice[1:0], bucket[8:0]} = addr[10:0] ^ fold11(addr[41:11])
   stored tag             = addr[41:11]

Because the stored tag is the whole upper part of the address,
``addr[10:0] = index ^ fold11(tag)`` recovers the address, so the map is one
to one and no two addresses share a tag in one bucket. For any fixed upper
part the low eleven bits map onto all 2,048 buckets once, so an even address
spread loads the four slices and both banks evenly. Each index bit is the XOR
of at most four address bits, two gate levels inside the crossbar cycle.
Some values for the testbench:

=================  =====  ======  ============
addr               slice  bucket  tag
=================  =====  ======  ============
0x000_0000_0800    0      1       0x0000_0001
0x200_0000_0000    0      256     0x4000_0000
0x012_3456_78AB    1      188     0x0246_8ACF
0x3FF_FFFF_FFFF    3      0       0x7FFF_FFFF
=================  =====  ======  ============

Each slice holds 512 buckets of four ways in eight macros. Bucket bit 8
selects the bank and bits [7:0] the row, and macro ``u_sram_b<bank>_w<way>``
holds way ``way`` of that bank. A lookup reads the four ways of one bank at
once. The entry layout is in ``lsc_pkg`` (parity, valid, destaged, tag,
segment, offset, length less one).

Replacement is pseudo-LRU over the destaged ways only. A way that is not
destaged holds the only copy of its block, so it is never a victim, and a
WRITE that finds no invalid and no destaged way is answered FULL. This is the
split of "Improving Cache Performance by Combining Cost-Sensitivity and
Locality Principles in Cache Replacement Algorithms" (section "LACS
Implementation"), where the victim is taken from the low-cost blocks of the
set when it has one and by recency otherwise, with the difference that for us a dirty
block is not expensive but forbidden. The cleaner applies the same idea to
segments: it takes the emptiest sealed segment, so the cost is the live bytes
to copy, and among equals the oldest.

Slice pipeline
--------------

Every slice port is registered on both sides with only wire between, and
flow control is by credits in both directions, so no combinational path
crosses the partition boundary.

=====  ========================================================================
Stage  Work
=====  ========================================================================
S0     input register, request queue (``QUEUE_DEPTH`` entries, bypassed when
       empty), bucket hazard check against S1 to S4
S1     SRAM address and enables to one bank
S2     SRAM read, four tag compares and way select into the hit-and-way
       register. All eight raw words are registered as well.
S3     entry select, parity check, condition check (DESTAGE, CHECK, RELOCATE),
       pseudo-LRU update or victim choice, new entry and response built
S4     SRAM write for updates, response queue (``QUEUE_DEPTH`` entries) and
       output register
=====  ========================================================================

A request whose bucket matches an update in S1 to S4 waits in S0 until that
update's write has been issued, so a later request to a bucket always reads
the written entry. The pipeline model shows that the compare against S1 and
S2 is enough (see `Protocol models`_). An S4 write takes its bank's port, and an S1 read of the
same bank then waits one cycle. The bank port carries 0.25 accesses a cycle
under the sustained load (see `Sustained load`_), so this stall costs little.

Nothing but the way select sits between the SRAM read data and the
hit-and-way register. The BIST collar is on the macro inputs only, and BIST
compares read data from the registered S2 words, which is why all eight are
registered and not only the four of the bank that was read.

After ``rst_n``, or when ``bist_enable`` falls, the slice writes all ways
invalid, all eight macros at once, in 256 cycles, and holds ``req_credit``
back until then. A victim table of four segments, written by SET_VICTIM, is
selected by ID bits [4:3] of CHECK and RELOCATE, so four victims can be in
cleaning at once.

Budget of the S2 cycle
~~~~~~~~~~~~~~~~~~~~~~

The SRAM read, the tag compare and the way select share one cycle, and the
BIST collars sit at those macros, so this cycle is budgeted on its own. At
the slow corner *(est.)*:

==============================================  =========
Item                                            ps
==============================================  =========
period                                          1,111
setup uncertainty                               −30
SRAM clock to read data, 218 ps typical +10%    −240
setup of the hit-and-way flop                   −25
clock skew, SRAM clock pin to the register      −20
left for wire, 31-bit compare, valid, way       796
select
==============================================  =========

The compare and select are about nine gate levels, about 350 ps at the slow
corner, so the cycle keeps about 450 ps of margin *(est.)*. The first placed
slice, with ideal clocks, kept about 500 ps on these paths, and its worst path
was in S3 instead (88 ps of slack from the bucket register through the
victim choice to the response). The SRAM has a typical timing view only,
which is why its delay carries the 10% derate.

Credits and queue depth
~~~~~~~~~~~~~~~~~~~~~~~

A request credit travels from the slice's S0 through the slice's output
register and the top's credit register before the top can send again, a loop
of about five cycles, the same as the response credits' loop for which the
top's landing buffers hold five entries. With ``QUEUE_DEPTH`` = 4 the top
can send four requests every five cycles, 0.8 a cycle for one slice, against
the sustained need of 0.375. Depth therefore sets only the burst that a
slice absorbs while its bank or its response path is busy, and the
sustained rate holds at any accepted depth.

Top units
---------

The top holds the host ports, the crossbar, the segment manager, the CSR
block, the top BIST status and the reset distribution.

Host ports
  Input and output registers at the west pins. A commit tracking table of 32
  entries of 29 bits (host tag, WRITE flag and segment) gives each commit
  in flight a 5-bit ID and pairs the two beats of a DESTAGE.
Request crossbar
  Hash, a two-entry queue for each stream (lookup, commit, cleaner) and
  slice, round-robin with lookups first, and credits. The response side has
  a buffer of five responses for each slice, loaded from the slice pins, which
  covers the response credit loop of five cycles, and
  merges them to the lookup port, the commit path and the cleaner. It sits
  between the west units and the live-table block.
Segment manager
  Append engine, live-byte table, scanner, cleaner, AXI4 master and copy
  port, and March C- of the four spine macros (below).
CSR block
  On lite_clk. Load fields are copied into the core only when CTRL.enable is
  written 1 and the engine is idle. The core keeps its own enable, which a
  core reset clears and a lite reset leaves. Counters and error bits are
  sticky in the core domain.

The streams through the top are:

=========  =====================================================================
Stream     Path
=========  =====================================================================
lookup     west input register, hash and crossbar into the spine register
           beside the slice, slice, landing register, merge, west output
           register
commit     west input register, DESTAGE pairing and tracking entry, allocation
           for a WRITE (NO_SPACE answered here without a slice request), hash
           and crossbar, slice, landing register, tracking lookup of the host
           tag, west output register. The outcome goes to the append engine
           and any replaced, evicted or removed location to the decrement
           queue. SEAL goes to the append engine only.
cleaner    candidate queue, SET_VICTIM to four slices, summary read, CHECK,
           copy descriptor, batch end (completion word cleared, fence, poll),
           RELOCATE, live count 0, grace period, FREE
=========  =====================================================================

Segment manager
~~~~~~~~~~~~~~~

=======================  ==================================================
Module                   Work
=======================  ==================================================
``lsc_append``           host and cleaner streams, decrement routing, SEAL,
                         one FIFO of table operations
``lsc_append_stream``    open and closing segment of one stream, segments
                         waiting for their summary write
``lsc_summary_stage``    the two staging macros as two rings of 128 beats,
                         write descriptors and a beat FIFO
``lsc_live_table``       the two live-table macros, initialisation, arbiter
                         and read-modify-write pipeline
``lsc_decrement_queue``  eight entries, merging equal segments
``lsc_scanner``          free queue, free count, candidate queue, sweep
``lsc_cleaner``          victim slots, CHECK tags, batch, fence and
                         RELOCATEs
``lsc_axi_master``       AW, W, B, AR and R, in order, one ID
``lsc_copy_port``        descriptor output register and one spare entry
=======================  ==================================================

Every output toward AXI4 and the copy engine comes from a register, and so
do ``m_axi_bready`` and ``m_axi_rready``.

Allocation
  Each stream holds an open and a closing register with its count, the
  commits still outstanding and the flag that records a successful WRITE.
  Outcomes (``host_done`` and RELOCATE answers) and decrements for these
  segments change the flops, so a commit makes at most one table update. A
  closing segment is added to the table once nothing is outstanding. If its
  summary is not yet written it waits in a list of four for the write
  response, and turns SEALED when that arrives and the SEAL condition holds.
  An allocation is answered two cycles after it is accepted, and one
  allocation a cycle is sustained. The staging macros act as one buffer of
  256 beats of 128 bits (even entries in one macro, odd in the other), rows
  0 to 127 for the host stream and 128 to 255 for the cleaner. A segment
  starts on a new row, a burst of 16 beats is written when 16 rows are full,
  and the tail is written at close.
Live-byte table
  Segment ``s`` is in macro ``s[0]``, row ``s[11:1]``. One pipeline that
  never stalls does all table work: P0 arbitration, P1 read, P2 read data
  registered and forwarding compared, P3 forward, parity check and modify,
  P4 write with new parity, P5 a copy of P4 for forwarding. A request is not
  granted in a cycle in which the operation in P3 would write the same
  macro, so each macro sees at most one access a cycle. Priority runs from
  the append engine through the cleaner, the free-queue claim, the
  decrement queue and the diagnostic read to the sweep, except that the
  sweep goes first after three cycles without a grant. A request is blocked
  by the macro rule for at most three cycles, so the sweep is granted at
  least once in seven cycles. After ``rst_n`` the table is written FREE in
  2,048 cycles.
Scanner
  A sweep over the segments below SEGMENT_LIMIT, one a grant, and the
  result of each decrement keep a candidate queue of eight sealed segments
  below LIVE_THRESHOLD and a queue of four free segments. A segment taken into the free queue is written OPEN with
  its cleaner flag set, so the sweep can never hand it out twice.
Cleaner
  The cleaner takes victims only between batches and waits for all four
  SET_VICTIM answers before a victim's first CHECK. A summary read is at
  most 8 beats, and at most 16 entries are between their read request and
  the end of their CHECK, with eight CHECK tags. Each live block is
  allocated in the cleaner segment, its descriptor queued and its RELOCATE
  kept in a batch of at most 16. Batches follow each other strictly, so the
  next batch copies nothing until every RELOCATE of the last has answered.
  A batch ends at 16 copies, before a copy that needs a new cleaner segment
  while the last one is still closing, when nothing is left to check, and
  as soon as one of its victims has every entry checked and every live
  block in the batch. That victim is done after the relocations and its
  slot is free for the next. Summary reads serve one victim at a time, in
  turn, so a victim taken later never holds back an earlier one.

========== ==================================
Request    Slice request ID
========== ==================================
SET_VICTIM ``{slot, 3'b000}``
CHECK      ``{slot, tag}``
RELOCATE   ``{slot, 2'b00, segment}``, segment 0 or 1 of the batch
========== ==================================

The interface specification leaves these points to the implementation:

* Any table operation that would leave a segment SEALED with a count of 0
  leaves it CLEANING with its age stamped instead, so that it is freed
  without a summary read after the grace period.
* The final count of a closed segment is added to its entry, not written
  over it, so a decrement that reaches the table first is kept.
* The age is stamped when a SEALED or CLEANING count reaches 0, and again
  by a finished victim's last decrement if the victim is still CLEANING at
  0. The grace period runs from the stamp. The sweep never frees a segment
  that a victim slot still holds, but the slot is let go when the victim is
  done, before its last decrement reaches the table. A victim whose count
  reached 0 more than GRACE cycles earlier can therefore be freed before
  that second stamp. Either way it becomes FREE only once it is done and at
  least GRACE cycles after its count reached 0.
* The stamp is the age counter, which can lag the true time by 63 cycles,
  so a drained segment is freed only once the counter has moved
  ``ceil(GRACE / 64) + 1`` units past the stamp, at least GRACE + 1 cycles
  after its count reached 0. The unit count is held at 16,383, so a GRACE
  above 1,048,448 cycles is cut to that. The age field wraps every 2^20
  cycles, and a segment that the sweep misses in the window up to the wrap
  is freed in a later round, so GRACE should stay well below 2^20 cycles.
* A SEAL is served in the host stream when it names the open segment, the
  closing one or one waiting for its summary write. A second SEAL of such a
  segment is answered BAD_REQUEST, because the stream keeps a sealed flag
  for each of them.
* A cleaner segment with copies that no completed fence covers yet is
  written to the table OPEN and waits. Each completed fence covers all
  copies allocated before it. While such a segment waits and no batch holds
  a copy, the cleaner ends a batch without copies so that a fence is sent.
* The last decrement of a victim, which judges its count, leaves the
  cleaner only while no host decrement waits in the commit port or the
  append engine, so that a block the host removed before the victim's last
  answer is counted first.
* A fence timeout returns all victims in cleaning to SEALED, drops its
  outstanding CHECKs and counts each copy of the batch as a failed
  relocation. An error response to the completion-word write does the same,
  without ERROR.fence_timeout. The timeout counts from the cycle in which
  the fence is queued for the copy port.
* An error response to a summary write sets ERROR.axi only, and the segment
  counts as written.
* A slice answer with an unexpected status is taken as a failed RELOCATE
  while one is outstanding, else as a DEAD CHECK.
* COPY_COUNT counts copies, not fences.
* A diagnostic read that arrives while one still waits replaces it.
* RESERVE is taken as at least 2, LIVE_THRESHOLD as at most 768 and
  SEGMENT_LIMIT as 8 to 4,096.
* A change of SEGMENT_LIMIT moves the free count by the difference of the
  limits. This is exact only while every segment between the two limits is
  FREE, which holds before the first segment is opened after an
  initialisation. A lower limit applied later leaves the free count too high
  and leaves segments drained above the new limit CLEANING, so software
  changes the limit only between a core reset and its first enable.
* STATUS.idle leaves the sweep out, because the sweep never stops.

Lookup latency
--------------

The edge that accepts a lookup is edge 0, and lookup_rsp_valid is sampled
high at edge 8, one cycle inside the bound of 9:

====  =======================================  =====================
Edge  Register loaded                          Unit
====  =======================================  =====================
0     west input register                      host ports
1     spine register beside the slice          crossbar (hash, queue
                                               bypass, arbitration)
2     slice input register                     slice S0
3     SRAM address and enables                 slice S1
4     hit-and-way register                     slice S2
5     slice output register                    slice S3
6     landing register beside the slice        crossbar
7     west output register                     response merge
====  =======================================  =====================

Edges 1 to 2 and 5 to 6 are the partition boundary, with a register on each
side. The spare cycle is kept for the crossbar, whose wire runs up to about
170 um from the west registers to the slice 1 and 3 registers *(est.)*. If
the first layout misses timing there, a register stage goes in at edge 1 and
the latency becomes 9.

Sustained load
--------------

With addresses spread evenly the engine takes one lookup a cycle and one
commit every two cycles. A DESTAGE takes two beats, SEAL reaches no slice,
and any other request is one slice request.

==================================  ============  ==============================
Resource                            Use a cycle   Arithmetic
==================================  ============  ==============================
commit port beats                   at most 1     0.5 commits, at most 2 beats
                                                  each
slice request port                  0.375         (1 + 0.5) / 4 slices
slice bank port (single port)       0.25          reads 0.375 / 2 banks, writes
                                                  0.5 / 4 / 2 = 0.0625
live-table macro port               at most 0.5   0.5 updates / 2 macros, each
                                                  a read and a write
staging macro port                  0.5           0.5 entries / 2 macros, each
                                                  written once and read once
AXI4 write data                     25%           0.5 entries x 8 B of 16 B
==================================  ============  ==============================

Relocations, CHECKs, SET_VICTIM and the scanner use what is left: 0.625 of
each slice request port, 0.75 of each bank port and half of each live-table
port.

Cleaning capacity
-----------------

The cleaner frees victims in rounds of one batch each. It takes victims only
between batches, starts no batch before the last one's RELOCATEs have
answered, and ends a batch as soon as one of its victims has every entry
checked and every live block in the batch, so in the steady state a round
finishes one victim. The steps of the interface specification (section
"Segments and cleaning") give a round these parts:

#. For each 16 summary entries of the victim, a summary read of 8 beats
   (one AXI4 round trip ``L``, then the beats) and 16 CHECKs, about
   ``L + 34`` cycles. At most 16 entries may be in flight, so the reads of
   one victim follow each other, but the first 16 entries of the next
   victim can be read and checked while the last batch waits for its fence.
#. A copy descriptor for each live block, overlapped with the CHECKs.
#. Batch end: the completion word is cleared (``L``), the fence is sent and
   completes in the copy engine (``2L`` assumed, a read and a write), and
   the poll that sees it returns (``L``).
#. One RELOCATE a cycle for each copy, and about 30 cycles of SET_VICTIM
   answers, relocation answers and queues.

So a round takes about ``T = 4L + (r − 1)·(L + 34) + c + 30`` cycles for a
victim of ``r`` summary reads and ``c`` live blocks, and frees one victim.
Copying fills the cleaner segment by the victim's live fraction ``f``, so
the net gain is ``1 − f`` segments a round. The first table is for blocks
of 64 units (4 KiB), so a victim has 16 entries, one summary read and
``16f`` live blocks. The live fraction is at most 0.75 because
LIVE_THRESHOLD is at most 768 units. Figures are segments per 1,000 cycles,
gross and net *(est.)*.

========  ==============  ==============  ==============  ==============
L         f = 0.10        f = 0.25        f = 0.50        f = 0.75
========  ==============  ==============  ==============  ==============
100       2.3 / 2.1       2.3 / 1.7       2.3 / 1.1       2.3 / 0.57
200       1.2 / 1.1       1.2 / 0.90      1.2 / 0.60      1.2 / 0.30
400       0.61 / 0.55     0.61 / 0.46     0.61 / 0.31     0.61 / 0.15
========  ==============  ==============  ==============  ==============

The round is bound by the four AXI4 round trips of the fence, so the gross
rate hardly depends on the live fraction and falls with ``L`` almost in
proportion. The model assumes that the copy engine moves a batch within
``2L``. A slower copy engine bounds the gross rate at
``1000·B / (f · 65,536)`` segments per 1,000 cycles for ``B`` bytes a cycle
of copy bandwidth: at 32 B a cycle that is 4.9, 2.0, 0.98 and 0.65 for the
four live fractions, and the lower of the two bounds applies.

Against this stands the segment use of WRITEs. At the full commit rate with
every commit a WRITE, 0.5 WRITEs a cycle of mean length ``b`` units use
``500·b / 1024`` segments per 1,000 cycles. The last column is the WRITE rate
that cleaning alone keeps up with at ``L`` = 200 and ``f`` = 0.25.

=============  ===================  ===============  ======================
Mean block     Segments used per    Cleaner net      WRITEs a cycle kept
               1,000 cycles         (L 200, f 0.25)  up by cleaning alone
=============  ===================  ===============  ======================
1 KiB (16)     7.8                  0.48             0.031
4 KiB (64)     31                   0.90             0.014
8 KiB (128)    62                   0.90             0.007
16 KiB (256)   125                  0.90             0.004
=============  ===================  ===============  ======================

The cleaner therefore covers only a few percent of a WRITE-only stream. The
sustained rate holds for WRITEs as long as segments empty completely through
INVALIDATE, rewrites and evictions, because a sealed segment whose count
reaches 0 is freed without a summary read, at the cost of one table update.
Beyond that the free pool falls to RESERVE and WRITEs are answered NO_SPACE,
while all other commits go on. The testbench's workload run recycles a pool
of 16 segments and counts its NO_SPACE answers.

A drained segment turns FREE when the sweep next reaches it after GRACE.
The sweep visits only the segments below SEGMENT_LIMIT and gets at least one
grant in seven cycles, so the worst case from a count of 0 to FREE is
``64·ceil(GRACE / 64) + 64 + 7·SEGMENT_LIMIT + 4`` cycles: 436 in the
workload run (GRACE 256, SEGMENT_LIMIT 16) and 32,836 at the reset values.
For a victim the bound counts from its last decrement. At a gross rate
``g`` per 1,000 cycles about ``4.1·g`` segments sit in their grace period
with the default GRACE of 4,096 (5 at ``g`` = 1.2), well inside the pool.

Floorplan
---------

The die is a rectangle of three bands. The north band holds ``u_slice0``
and ``u_slice1``, the middle band is the spine with the top logic and the
four top macros, and the south band holds ``u_slice2`` and ``u_slice3``. The
two partitions of a band sit flush with the die's west and east edges with a
channel of 10.044 um between them (10 um rounded up to whole sites, the limit
being 12 um), and each partition abuts the spine. One partition master is
placed four times so that its pin group always faces the spine:

=========  ===========  ===========  =======================================
Instance   Position     Orientation  Spine-facing edge of the master
=========  ===========  ===========  =======================================
u_slice0   north-west   R0           south
u_slice1   north-east   MY           south
u_slice2   south-west   MX           north
u_slice3   south-east   R180         north
=========  ===========  ===========  =======================================

Partition
~~~~~~~~~

The partition's outline follows from its cells and macros. The first
synthesis of the slice replaced the estimate of 24,000 cells at 0.14 um².
The average cell came out at 0.14 um² as assumed, and the count depends on
the queue depth:

======================  =============  ===========  ===========
QUEUE_DEPTH             4              8            16
======================  =============  ===========  ===========
cells                   13,301         16,142       20,406
registers               3,421          4,133        5,549
cells with scan (um²)   2,245 (est.)   2,679        3,512
core width (um)         86.6 (est.)    91.37        100.39
======================  =============  ===========  ===========

The partition is hardened at depth 16, the accepted depth nearest the cell
estimate:

================================  =====================================
Figure                            Arithmetic
================================  =====================================
cells, scan flops included        3,512 um²
macros                            8 x 16.72 x 42 um = 5,618 um²
core area at 54%                  (3,512 + 5,618) / 0.54 = 16,907 um²
core height                       4 x 42 um + 3 gaps of 0.096 um =
                                  168.29 um, rounded up to 624 rows of
                                  0.27 um = 168.48 um
core width                        16,907 / 168.48 = 100.35 um, on whole
                                  sites 100.39 um
margin                            four rows, 1.08 um on each side
partition outline                 102.55 x 170.64 um
================================  =====================================

The core height is one column of four macros, so the height is fixed by the
macros and only the width follows the cell area. The macros of a column
stand two M4 tracks apart. Their lowest read pin lies 48 nm above the macro
edge and M4 wants 72 nm beside a wide shape, so abutting macros left that
pin no legal access, and one track put the obstructions too close. The eight macros
stand in two columns along the west and east core edges, pins facing the
logic between them. The west column is mirrored (MY) and the east column is
R0, because the macros have their pins on one long edge. Ways 0 and 1 of a
bank are in the west column and ways 2 and 3 in the east, so each bank's
four ways face its own compare logic. Bank 0 takes the south half, next to
the pins, and bank 1 the north half.

The partition has 218 pins (listed under `Pins`_). They stand in one group at
the middle of the spine-facing edge, on M5 at four tracks a pin
(0.192 um), so the group is 41.7 um wide, and ``clk`` is exactly at the
middle. The partition routes on M1 to M6 and presents its supply on M6.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A port path runs from a register in the spine to a register in the slice, or
back, with only wire between, so it owns the whole period less the setup
uncertainty (1,081 ps). We cut it at the partition pin and give the side
outside the slice 40% of the period, for inputs and outputs alike. Delays
count from the mean clock arrival at the slice's registers, so the skew
between the levels falls to the outside share.

=================  ===============  ================  ============
Mode               input max (ps)   output max (ps)   minimum (ps)
=================  ===============  ================  ============
func, bist         444              444               0
shift (10 ns)      4,000            4,000             0
=================  ===============  ================  ============

=========================================  ==========  =====================
Outside share of an input                  ps          Note
=========================================  ==========  =====================
spine register, clock to output            80          SS, 5% late derate
wire up to 60 um on M4 and M5, one         100
repeater
skew between the levels                    100         the flat limit
total                                      280         of 444
=========================================  ==========  =====================

Inside, the slice keeps 637 ps (1,081 less 444) for the port buffer, the wire
to its register, the scan mux and the setup time, which took about 150 ps in
the first placed slice. Outputs are the mirror image. Hold inside the slice is
repaired against a launch at the mean arrival, and hold at the spine's
registers is the top's own check. The same figures stand in the slice's
constraints and in its sign-off configuration, and the top's constraints for
the paths to and from the slice pins must fit inside the outside share.

Spine
~~~~~

The first synthesis of the top gave 58,738 cells and 14,770 registers on
8,467 um², against the estimate of 16,000 cells. After one round of area
cuts in the front units (commit d5a64ca, run ``top-final-1``) it gives
52,670 cells and 13,318 registers, which the corrected size bar of 105,400 takes (see `Size`_ below). Placed with scan flops and
repair (run ``top-place-3``, with the depth-16 slice) the top's cells take
9,708 um².

=============================  ============================================
Figure                         Arithmetic
=============================  ============================================
spine height                   166.6 um live-table macro + 2 x 10 um,
                               rounded up to 692 rows = 186.84 um
spine width                    die width, 215.784 um
top macros                     2 x 20.33 x 166.6 + 2 x 16.72 x 42 =
                               8,178 um²
top cells, placed              9,708 um²
spine utilization              (9,708 + 8,178) / (215.784 x 186.84) = 44%
=============================  ============================================

The spine's height is set by the live-table macros. The 10 um above and
below them hold the registers beside the pin groups of the slices and the
slice buses that run along the spine. Margins of 6.5 um overflowed the
global route on M6 under the west live-table macro, where the south nets
reach the spine beside the buses of the south slices. With 10 um the
overflow came down to 44 tracks in top-place-3.

The SRAMs stand where the floorplan puts them and the placer sets the logic
around them. From west to east, with each unit at the mean position of its
registers in top-place-3:

================  ===========================================================
x (um)            Content
================  ===========================================================
0 to 105.8        commit port (x 26), lookup port (45), response merge (61),
                  crossbar (68), decrement queue (75), append engine (84)
105.8 to 126.2    west live-table macro, MY, pins facing east
126.2 to 146.2    live-table logic column, with the cleaner (124), the
                  live-table pipeline (128) and the CSR block (135)
146.2 to 166.5    east live-table macro, R0, pins facing west
168.5 to 185.2    the two staging macros, stacked about the spine's middle,
                  MY so that their pins face east, with the summary stage
                  (166) and the scanner (175)
185.2 to 215.8    AXI4 master (196) and descriptor port (206), 30.6 um of
                  rows
================  ===========================================================

The live-table column's middle stands halfway between the spine's centre
and the pin groups of slices 1 and 3 (0.75 times the die width less 0.25
times the partition width, 136.16 um), and the staging macros stand
against the blank side of the east live-table macro. The floorplan stops if
fewer than 16 um of rows remain east of them. With partitions narrower than
about 111 um the west live-table macro starts a little west of the centre
(2.1 um here), so the crossbar settles west of the live-table block, at
x = 68 instead of the centre at 107.9. Its arms are about 17 um to the pin
groups of slices 0 and 2 and about 96 um to those of slices 1 and 3. The
pin groups of slices 1 and 3 (x 143.6 to 185.3) lie over the east
live-table macro and the staging macros. Their registers sit in the 10 um
strips next to the pins, and the buses run west along the strips and over
the macros on M5 to M7, which the macros leave free (they block M1 to M4
only).

Die
~~~

======================  ======================================  ==============
Figure                  Arithmetic                              top-place-3
                                                                (um)
======================  ======================================  ==============
partition               from its abstract                       102.708 x
                                                                170.370
channel                 10 um on whole sites of 0.054 um,       10.368
                        grown until the mirrored slices' M5
                        pins fall on the top's tracks
die width               2 x 102.708 + 10.368                    215.784
die height              2 x 170.370 + 186.840                   527.580
die area                                                        113,843 um²
======================  ======================================  ==============

A mirrored slice's pin lands on the top's M5 track only if the die width
less twice the track offset (12 nm) is a whole number of M5 pitches
(48 nm). The channel therefore grows from 10.044 um one site at a time, six
sites for the 102.708 um slice (two for the depth-8 slice of 93.528 um).
The floorplan stops if it would pass 12 um. Rows are cut 2 um beside and
1 um above and below each macro, and pieces narrower than 14 um are
dropped, since they would get no tap, so both channels carry only wires.

The placed area is 4 x 9,130 + 9,708 + 8,178 = 54,406 um², 48% of the die.
Since top-place-3 the slice has grown one row for the gaps between its
macros and lost 0.16 um of width, so the next top floorplan is about
215.35 x 528.12 um with a 10.26 um channel *(est.)*.
The top routes signals on M1 to M7 and its supply on M7 to M9. Over the
partitions it has M7 only.

Top port budgets
~~~~~~~~~~~~~~~~

The budgets of the host, AXI4, descriptor and AXI4-Lite ports stand as the
requirements give them, counted from the mean clock arrival at the top's
registers. The ports that they leave open take these:

=========================  ========  =========  ====================================
Ports                      In (ps)   Out (ps)   Reason
=========================  ========  =========  ====================================
rst_n                      500       none       the host ports' budget
lite_rst_n                 1,000     none       the AXI4-Lite budget
test ports, func, bist     222       222        a fifth of the core period
BIST status, func, bist    none      444        the slices' own split
test ports, shift          3,000     3,000      the slices' 4,000 ps less the
                                                route across the top and skew
=========================  ========  =========  ====================================

Most test ports run straight to the slices' pins. At the core clock the
top leaves a fifth of the period outside its pins, because the route to
the far slice takes most of the slices' 444 ps. In func and bist the scan
data ports carry no path that matters, since scan_enable is held at 0 and
the scan flops take their functional input. In shift, at the 10 ns test
clock, the slices allow 4,000 ps outside, and the top keeps 3,000 ps after
the longest route across it (482 ps) and 100 ps of skew. The derivation is
in the top's budget notes, section "Test port budgets by mode".

Pins
~~~~

Pin counts are taken from the port lists of ``hadleigh_lsc`` and
``lsc_index_slice``. Every top pin has a slot of 0.192 um.

=================  =====  ==========================================  ========
Edge               Pins   Ports                                       Span
=================  =====  ==========================================  ========
west               328    lookup 163, commit 163, clk and rst_n       63 um
east               492    AXI4 master 394, copy descriptors 98        94.5 um
south              281    AXI4-Lite 114, lite_clk and lite_rst_n,     54 um
                          test 165 (scan 160)
total              1,101
partition edge     218    requests 82, responses 98, clk and rst_n,   41.7 um
                          test 36
=================  =====  ==========================================  ========

West and east pins stand on M4 within the spine's part of the edge
(186.8 um), centred on the spine's mid-height. On the west ``clk`` is at the
middle with ``rst_n`` below it, the lookup port above and the commit port
below. The partitions own M1 to M6 in their bands, so no west or east pin can
stand beside a partition.

The south pins stand on M7 about the mouth of the south channel, with
``lite_clk`` at the middle, the AXI4-Lite port next to it on both sides and
the test ports outside that. The row is wider than the 10 um mouth, and the
top may use only M7 over the south partitions, so the south nets run north
on M7 over ``u_slice2`` and ``u_slice3`` to the spine (about 170 um).

Clocking
--------

``clk`` enters at the west pin on the spine's mid-height and runs to the
spine's centre, from where an H of equal arms reaches the four partition
clock pins at the middle of each spine-facing edge. Each partition builds its
own tree from that pin. Macro clock pins hang on the register tree. Top
sinks, flops and macros alike, are balanced to the partitions' sinks.

==========================================  =========  ==========================
Segment                                     Budget     Arithmetic
==========================================  =========  ==========================
west pin to a partition clock pin           200 ps     longest arm 258 um,
                                                       so about 0.78 ps an um
inside a partition, pin to sinks            250 ps     5,549 flops and 8 macros
                                                       on 103 x 171 um,
                                                       175 ps mean as routed
insertion to any flop or macro              450 ps     200 + 250
cap, every mode                             600 ps     150 ps of margin
skew within a partition                     40 ps      14 ps as routed
partition pins, spread of the four arms     20 ps
top sinks against partition sinks           within     balanced to the same
                                            the above  window
skew over the whole engine                  60 ps      20 + 40, limit 100 ps
==========================================  =========  ==========================

All budgets are at the slow corner. Only the slice's tree is built so far:
one tree of 215 buffers in three levels for the flops, with each SRAM clock
pin on a copy of its nearest leaf buffer, which clocks the SRAMs 20 to 40 ps
after the flops. The routed slice (run ``slice-final-2``) has a mean
insertion of 175 ps and 14 ps of skew at SS with extracted parasitics, and
meets setup at SS by 141 ps and hold at FF by 9 ps. The top's figures are
estimates. The cap of 600 ps matches the
neighbouring engines of the DPU, so the margin of 150 ps is kept for the flat
tree and is not spent on skew repair. The insertion delay of each sink falls
between 390 and 450 ps, which keeps the global skew within 60 ps against the
100 ps limit. The slice's port budget sets aside the whole 100 ps for skew
between the levels, so the port paths close even at the limit. The top has
14,770 sinks of its own in its first synthesis (13,318 in the final one),
more than any partition, so its tree must be built
to the partitions' latency and not to its own shortest.

The derated skew that the own clock check prints is the latest late
arrival at any sink, the slices' registers and SRAMs included, less the
earliest early one. At release 1.2 it read 100.0 ps at SS (run
``make-signoff-4``): the latest sink was inside ``u_slice3`` (381.7 ps), the
earliest a crossbar flop at the top (281.8 ps). The tree builder balances
the top's registers against the slices' clock pins plus the clock tree
path of the slices' timing views, and that path leaves out each slice's
SRAMs, which its own check puts up to 46 ps after its registers. The top's
registers so came out about 30 ps ahead of the middle of the slices' window
of sinks (157 to 203 ps behind the slice pin at SS with the derates), while
their own window, 65 ps wide with the derates, would fit inside it. Spare
flops were not the cause: the earliest of them came within 2 ps of the
earliest functional flop.

After the tree is built, buffers now go in ahead of every branch that
leaves the slices' trunk, until the mean late arrival at the top's
registers stands ``SLICE_INSIDE_LATENCY`` (190 ps) past that at the slices'
clock pins (``flow/hadleigh_lsc/cts_finish.tcl``). The 190 ps put the
middle of the top's window (20 ps before its late mean) at the middle of
the slices' window (170 ps past the pins' late arrival). One BUFx4 a branch
(about 26 ps) meets it on this tree. The slices' trunk, and so the
insertion of the latest sink, is unchanged. The own check then printed
76.2 ps at SS and 53.6 ps at FF in every mode, with 378.9 ps of insertion
at the latest sink, inside ``u_slice3`` (runs ``top-13-grid`` and
``make-signoff-5``, whose layouts are the same).

``lite_clk`` enters at the middle of the south pin row and feeds only the
CSR block. Its tree is balanced to ``clk`` at the crossing registers, so that
the two clocks stay phase-aligned inside the block as they are at the pins.
Clock gates are ICG cells behind a wrapper (``lsc_clock_gate``) with their
test enable on ``scan_enable``. From release 1.5 each SRAM is clocked
through a gate opened by its chip enable, and the register banks that load
on an enable sit behind gates: 54 in each slice and 174 at the top. No gate
opens on a port of the engine. In the layout an SRAM's gate stands at its
macro's clock pin. It is clocked either from the input net of one of the
four leaf buffers nearest to it or through a feed buffer of its own, placed
at the driver of such a net and fed from one level up, in whichever way
and size clocks the macro nearest to the mean register arrival. The gate is
slower than a leaf buffer, so straight from a leaf input net it puts its
macro 20 to 30 ps behind the registers, and all 36 gates take a feed.

The gated trees are deeper, and a slice's window of sinks is the largest
part of the top's skew, since the top counts it from each slice pin with
the pins' own spread and derates added. Three steps hold the top to the
90 ps bar:

- The SRAM gates' feed buffers (above) put a slice's sinks 203 to 258 ps
  behind its pin at SS with the derates, a window of 55 ps. With the gates
  on leaf input nets it was 72 ps on the same RTL, the latest sink an SRAM
  at 280 ps. Hanging the gates one level up without a feed loaded those
  nets and slowed their registers to 283 ps.
- The register tree's delay aims the top's mean register arrival 254 ps
  past the slices' pins (``SLICE_INSIDE_LATENCY``), which lines the top's
  earliest registers up with the slices' earliest sinks. A delay buffer
  that overshoots the aim is taken out again.
- After routing, the ECO tries sizes for each slice pin's own trunk buffer
  that bring the pins' extracted arrivals to their mean, and keeps them only
  if the extracted spread narrows (``flow/common/eco.tcl``). On the layout
  of release 1.6 the sizes widened the spread from 8.6 to 17.4 ps, because
  the router joined the resized buffer's input net again with a third more
  resistance, and they were left out.

Setup is repaired to 50 ps in the tree stage and, after routing, again to
55 ps wherever it reads under 45 ps. On the layout of release 1.6 (run
``make-signoff-8``) the own check reads 86.4 ps of derated skew at SS and
56.4 ps at FF. The latest sink is a top register of the append engine at
461.3 ps and the earliest a sink inside ``u_slice0``.

Resets
------

Both resets are synchronous to their own clock and pipelined to their loads.
``rst_n`` enters on the west beside ``clk`` and reaches each slice through
the top's reset pipeline and the slice's own ``rst_n`` port register.
``lite_rst_n`` enters on the south and resets the CSR block only. From
release 1.2 the core reset's last copy also enters the lite pipeline, so
``rst_n`` resets the CSR block too. What each reset does at the ports, and
their minimum widths, are in the interface specification (section "Resets,
enable and BIST").

Power
-----

Sign-off's power on the workload's activity is 183.0 mW for the engine and
36.1 mW for each slice at release 1.5 (run ``make-signoff-7``), against
287.2 and 58.4 mW at 1.4. The clock gates set most of the difference: an
SRAM's clock pin draws its full energy on every edge, enabled or not, so
each macro is now clocked only in the cycles that read or write it, and
the register banks that load on an enable no longer clock every cycle.
Clock and register power fell by 71% in the slice (8.98 to 2.56 mW) and
by 42% at the top (21.18 to 12.37 mW). The SRAM figures rest on the kit's
typical-only models and a fixed macro power in the sign-off configuration,
so they are estimates (``runs/power_15.rst``, ``runs/make_signoff_7.rst``).

The block has one supply pair, VDD at 0.7 V and VSS. The static IR-drop
limit of 3% of the supply is shared between the levels:

=========  =========  ==========  ===============================================
Level      Share      At 0.7 V    Path
=========  =========  ==========  ===============================================
top        2.5%       17.5 mV     bumps, M9, M8 and M7 mesh, down to the
                                  partitions' M6 supply pins and to the top's
                                  own cells
partition  0.5%       3.5 mV      M6 supply pins through M5 to M1 to each cell
sum        3%         21 mV       the limit, on each rail
=========  =========  ==========  ===============================================

The two drops add because they are in series. Current for a partition cell
flows from the bumps through the top's grid to the partition's M6 pins and
then through the partition's own grid, so its supply is the bump voltage less
the top's drop at the pins less the partition's drop from the pins. Each
level is checked alone: the partition with ideal supply at its pins, the top
with each partition as its current drawn at its pins. The top gets the larger
share because it carries all of the block's current over up to 35 um from
the nearest bump. A partition's supply pins are its M6 straps at 5.4 um
across its whole area, so its own current only runs down the via stack and a
few um along the rails.

Sign-off judges the top with each partition as one current, its own
run's power, drawn at the middle of each of its M6 supply straps. At
release 1.2 that model set the worst drop of both rails (VSS 2.49%, VDD
2.27%, run ``make-signoff-4``): every one of a partition's 31 straps of a
rail carries about 2.7 mA from its middle along 0.288 um of M6 (1.3 ohm an
um) to the nearest M7 strap of its net, which stood 1.8 to 4.2 um away,
then up six V6 cuts and along 0.544 um of M7 to an M8 strap up to 5 um
away. The top's own cells saw at most 7 mV. The rail with fewer bumps (VSS,
40 against 44) and the longer way from a partition's middle to a bump
column was the worse.

The grid is therefore built from the partitions outward:

- An M7 pair, VSS and VDD 0.544 um wide and 0.256 um apart, stands over the
  middle of every partition. The pitch divides the 112.8 um between the
  west and east partitions' middles into 11 steps of 10.255 um, close to
  the old 10.688 um, so the M7 share of the area stays at 10.6%.
- Cuts between M6 and M7 stand 80 nm apart in both directions (48 nm of
  spacing against the 45 nm rule), 21 cuts at each crossing where there
  were 6.
- M8 and M9 carry no signals, so their 1.6 um straps stand 1.0 um apart,
  the least that the technology's spacing table allows beside metal over
  1 um wide, at 5.2 um a pair. The earlier 10 um and 8 um pitches left the
  current of a partition strap up to 5 um on M7.
- Bumps of each rail stand on a 50 um grid, with the VSS grid offset by
  half a pitch along x only. Both rails then get the same 11 rows and
  4 columns, 44 bumps each, and each VSS column lies between two VDD
  columns. The pattern is centred on the die and each 16 um pad lies
  wholly inside it.

Sign-off takes each bump as source points every 2 um along the M9 straps
of its own net under its pad (``make bumps-top`` writes them into
``signoff/hadleigh_lsc.bumps.toml``). Trial solves of the 1.2 layout with
each change in turn, with the same sources and the instance powers of
``make-signoff-4``, gave the steps below (``runs/top_power_grid.rst``).

==========================================  ==========  ==========
Grid                                        VSS         VDD
==========================================  ==========  ==========
release 1.2 (sign-off: 2.49%, 2.27%)        2.48%
M7 pair over each partition's middle,       1.95%
80 nm cuts
and M8 and M9 at 5.2 um, bumps in common    1.00%       1.15%
rows
the 1.3 layout (sign-off: the same)         1.00%       1.15%
==========================================  ==========  ==========

=====================================  ==============  ========================
Consumer                               Power           Arithmetic
=====================================  ==============  ========================
slice, macros included                 41.8 mW         layout tool, TT, 20%
                                                       activity, 3.5 mW a
                                                       macro
four slices                            167 mW          4 x 41.8 mW
top staging macros                     7 mW            2 x 3.5 mW
live-table macros                      12 mW           2 x 6 mW
top logic and clock tree               about 37 mW     14,770 flops at the
                                       *(est.)*        slice's 2.5 uW a flop
                                                       (13.8 mW / 5,549)
total                                  about 223 mW    319 mA at 0.7 V, about
                                       *(est.)*        7.3 mA a VDD bump
=====================================  ==============  ========================

The sign-off power check on the workload's activity later measured 58.2 mW
a slice and 285.6 mW for the block (run ``make-signoff-1``), 28% above this
estimate, mostly in the slices' SRAMs.

The slice figure is the layout tool's estimate at an assumed activity. A slice
draws about 41.8 mW on 0.0175 mm², so its density of about 2.4 W/mm² is the
highest in the block, against about 1.4 W/mm² in the spine *(est.)*. The
layout tool's IR estimate for the slice, fed at its M6 pins with the same
activity, is 0.18% on VDD and 0.17% on VSS against the share of 0.5%.
Sign-off's own IR check on the workload's activity is in the integration
notes.

Test
----

Scan
~~~~

Every flop is a mux-D scan flop on a chain. A chain holds flops of one clock
only. We plan at most 500 flops a chain against the limit of 600. The RTL
fixes 12 chains in each slice and 32 at the top, 80 scan ports, numbered as
in the interface specification (section "Test and clock ports").

The slice is sized for ``QUEUE_DEPTH`` = 16, the largest accepted depth, so
any accepted depth fits. The count from the plan's registers agrees with
the first synthesis within a few flops:

==============================================  =========  =========
Slice registers                                 Depth 16   Depth 8
==============================================  =========  =========
pseudo-LRU, 512 buckets x 3                     1,536      1,536
S2 raw words, 8 x 64                            512        512
request queue, 80 bits an entry                 1,280      640
response queue, 96 bits an entry                1,536      768
input and output registers, 81 + 97             178        178
S1 and S2 request and control                   178        178
S3 to S4 write data, address and response       175        175
victim table, 4 x 12                            48         48
credits, pointers, init, BIST, reset            100        100
total from the plan                             5,543      4,135
total from synthesis                            5,549      4,133
flops a chain over 12 chains                    463        345
==============================================  =========  =========

At depth 16 the longest chain is about 463 flops, within the planned 500 and
137 short of the limit.

The top does not fit its 12 chains. Its first synthesis has 14,770
registers:

====================================================  =========
Top unit                                              Flops
====================================================  =========
cleaner                                               2,872
landing buffers, 4 x 7 x 84                           2,380
crossbar lanes                                        2,224
summary stage                                         1,377
commit tracking table, 32 x 38                        1,255
commit port (pending, allocations, input, seals,      958
decrements)
append engine                                         841
scanner                                               715
live table and decrement queue                        606
AXI4 master and copy port                             562
core control, BIST status, reset                      385
CSR block (lite_clk)                                  323
lookup port                                           181
other                                                 91
total                                                 14,770
====================================================  =========

Our count from the plan's registers came to about 9,300. Most of the
difference is in the cleaner and the summary stage, whose buffers the plan
did not size.

The first top databases had the RTL's original 12 chains, about 1,230
flops a chain, twice the limit. The stitch in top-place-3 keeps each chain
within one clock and so made 11 chains of 1,313 flops on ``clk`` and one of
327 on ``lite_clk``. At 500 a chain the top needs 30 chains (29 on clk and
one for the lite-side CSR flops), and at least 26 at the limit of 600. The
RTL now gives the top 32 chains, which leaves 31 chains of about 466 flops
on ``clk`` and one of 327 on ``lite_clk`` *(est.)* until the top is
synthesized and stitched again. The scan buses are 80 bits wide. The top
has since been rebuilt with 13,318 registers, so its 31 core-clock chains
hold about 420 flops each (``make scan-top`` gives the measured figure).

Memory BIST
~~~~~~~~~~~

March C- runs ten operations a word (w0; r0,w1; r1,w0; r0,w1; r1,w0; r0). One
controller in each slice tests its eight macros in parallel, and at the top
one tests the two staging macros and one the two live-table macros, so the
2,048-word live-table macros set the time:

==========================================  ============  =====================
Item                                        Cycles        Arithmetic
==========================================  ============  =====================
slice controller, 256 words                 2,566         256 x 10 + 6
top controller, 2,048 words                 20,486        2,048 x 10 + 6 element
                                                          transitions and drain
enable and done pipelines                   about 4       *(est.)*
bist_done after bist_enable rises           about 20,490  limit 25,000, so
                                                          4,510 cycles (18%) of
                                                          margin
==========================================  ============  =====================

Spare cells
-----------

Both levels carry groups of spare cells, so that a functional fix found
after tape-out can go in by changing metal and vias alone. The groups are
placed and fixed by their own layout stage (``2_spares``, after the floorplan
and before global placement), so the synthesized netlists and their cell
counts do not change. The stage (``flow/common/spares.tcl``) finds the rows,
the placed macros and taps and the hard blockages by query, and reads the
reach and the clock from each level's ``spares.tcl``.

Group contents
~~~~~~~~~~~~~~

A group holds the cells that late fixes in a block like this one most often
need. They are LVT cells, the threshold of the design's registers and clock
buffers, because a spare's threshold cannot be changed by metal.

==============  =====  ==========  ============================================
Cell            Count  Width (um)  Use
==============  =====  ==========  ============================================
INVx2           2      0.216       inversion, a mux select
NAND2x1         2      0.324       gating, with the inverters any AND or OR
NOR2x1          2      0.324       gating, a qualifier on a valid or a status
AOI22x1         1      0.540       two-term select or merge, inverted
OAI22x1         1      0.540       two-term qualify, inverted
AO22x1          1      0.486       a 2:1 mux with one inverter (the kit has no
                                   mux cell)
XOR2x1          1      0.648       parity and compare fixes
BUFx4           2      0.378       a repeater for a longer fix, a hold delay
SDFHx1          2      1.350       a register bit, the scan flop of the
                                   design's registers
TIELOx1         1      0.162       holds every input of the group low
==============  =====  ==========  ============================================

The fifteen cells stand in two abutting rows, 3.29 um and 4.27 um long
(2.04 um2), so every cell of a group lies within 2 um of the group's centre.

* Every input, the flops' D, SI and SE included, is tied to the group's own
  TIELOx1, and every output is left open. One tie cell serves the group's 32
  inputs over about 5 um of wire, and a fix that uses a cell lifts only that
  cell's inputs off the tie net.
* The spare flops' clock pins are on the core clock tree (``clk`` at each
  level). A used flop then needs no clock route and is already balanced with
  the registers around it, whereas a flop off the tree would need a clock
  wire from the nearest leaf whose delay the fix would have to balance by
  hand against the 100 ps skew limit. The cost is one clock pin a flop on
  the tree (148 in each slice, 488 at the top) and their clock power, given
  under Power with the measured figure.
* The spare flops are on no scan chain. A spare holds no state that a test
  needs, and its D is a constant, so a chain through it would lengthen shift
  without covering logic. A fix that uses a spare flop as a register bit
  joins it to a chain with the same metal change (SI from its neighbour on
  a chain, SE to ``scan_enable``).
* Every spare instance and tie net is marked dont_touch in the database, so
  repair, resizing, buffer removal, the timing ECO stage and later stages
  leave them alone. The clock tree step clears the mark on the flops while
  it moves their clock pins to its leaf nets, and sets it again after the
  tree. Scripts find the spares by the name prefix ``spare_g<N>_``, followed
  by the kind and copy (``spare_g12_nand1``), and the tie net
  ``spare_g<N>_tie``.

Reach and spacing
~~~~~~~~~~~~~~~~~

A fix joins a path at some cell and adds the spare's own delay and the
wire to the spare and back. The reach is set so that a fix still meets on a
path that keeps the smallest setup margin of the design, the top's 45 ps at
release 1.0.

==========================================  ==========  =======================
Item                                        Value       Arithmetic
==========================================  ==========  =======================
spare's own delay, NAND2x1 at SS, 20 ps     28 ps       kit Liberty, 3 fF load
slew
signal wire capacitance                     0.17 fF/um  platform wire estimate
an x1 driver at SS                          5.1 ps/fF   kit Liberty, NAND2x1
wire of one leg of the detour               2.4 fF      14 um x 0.17
delay added by the detour at the driver     12 ps       2.4 fF x 5.1
added to the path                           40 ps       28 + 12, below 45
reach, cell to the farthest spare           14 um
reach, cell to a group's centre             12 um       14 less 2
allowance for a centre off its point        2 um        site grid, taps, other
                                                        groups
lattice pitch                               10 um       12 less 2
==========================================  ==========  =======================

Distances are wire runs (x plus y). The groups stand on a lattice of points
10 um apart in y and 20 um in x, every other line shifted by 10 um, so the
diamonds of 10 um around the points tile the rows with one group to 200 um2.
Each point takes the nearest free slot (two abutting row pieces with the
group's width free); points off the rows take a group only where a slot lies
within a pitch, as along macros and at the edges of the spine. A last pass
adds a group wherever a row point is still out of reach. At the top the
rows are in the spine only; the channels between the slices are 10.3 um
wide and hold no rows, so no group stands there.

==============================  ==============  ==============
Figure                          Slice           Top
==============================  ==============  ==============
groups                          74              244
cells                           1,110           3,660
area                            151.0 um2       498.1 um2
farthest cell from a centre     11.07 um        11.07 um
==============================  ==============  ==============

The outlines stay as at release 1.0. The slice's utilization with the
spares counted is 56.1% at placement, against the 54% target (55.2% at
release 1.0), and the top's channels stay at 10.26 um against 12 um.
``make targets-slice`` and ``make targets-top`` hold every group whole, fixed
and free, and every placed cell within 12 um of a group's centre.

Verification
------------

The top-level testbench drives ``hadleigh_lsc`` only through its ports and
judges it against the interface specification, from which it was written.
Every run is a plusarg ``+test=NAME`` of one bench top,
``hadleigh_lsc_tb``, built the same way in Verilator and in the four-state
simulator (``make bench`` and ``make bench-verilator``).

* The host agent keeps the host contract of the integration notes, and an
  assertion checks that a pending DESTAGE is dropped after a later WRITE or
  INVALIDATE of its block.
* The AXI4 slave holds a sparse DRAM and answers with random ready and
  latency, write data ahead of its address included. It checks burst form,
  the completion-word write, that each address falls in the summary area
  or is the completion word, and that each summary entry names the block
  placed at its offset.
* The copy engine model completes copies in any order after a random delay
  and writes a fence's sequence only after all earlier copies. It can be
  slow, drop a fence, complete a fence after its timeout or leave a matching
  word in DRAM, and it checks that the word was cleared, with its response,
  before each fence.
* The AXI4-Lite master runs on ``lite_clk`` with address and data in either
  order. Both clocks come from one process, in phase.

Each WRITE's data is a signature of its address and a version. Every HIT is
judged against the states the block went through while the lookup was in
flight, and the DRAM at the answered location must hold that version's
signature when the answer arrives and again up to 128 cycles later. A
cleaner copy counts as a location of the block only after the fence that
covers it has completed, so an early relocation, a relocation of an
abandoned batch or a reuse inside the grace period shows as a bad answer or
bad data. The reference model (``lsc_ref_model``) holds the index with its
pseudo-LRU bits, both append streams and the life of each segment and
block. Where the order is free it accepts any allowed outcome and narrows
to the one it saw.

===============  ==============================================================  ================
Run              Checks                                                          Covers
===============  ==============================================================  ================
workload         1 lookup a cycle and 1 commit beat every 2 cycles with the      DR6, rate and
                 cleaner running and SEGMENT_LIMIT 16, so the pool goes round    latency goals
                 in the 10,000-cycle window. Prints ``FIGURE lookup_rate``,
                 ``FIGURE commit_rate`` and ``FIGURE lookup_latency`` (must
                 be 8, accepting edge to sampling edge). Drained segments
                 must leave CLEANING within GRACE.
bist             March C- to ``bist_done`` (``FIGURE bist_cycles``), clean       BIST goal
                 macros pass, done held and dropped, initialisation and enable
                 again.
bist_faults      stuck bits in four passes, each of the 36 macros caught on      DR9
                 its own bit of BIST_FAIL_LO or BIST_FAIL_HI
bist_midtraffic  ``bist_enable`` under traffic, then traffic from an empty       DR8
                 index
resets           ``rst_n`` alone under traffic with a fence completing during    R2-5, R2-6
                 the reset, ports quiet, lite registers kept, enable written
                 during initialisation, requests in the first cycle after.
                 ``lite_rst_n`` alone twice under traffic, first-cycle access.
csr              reset values, clamping, strobes, write orders, counters,        DR7, DR12
                 diagnostic reads, no handshake before enable, a base written
                 while enabled applied only at the next idle enable, live
                 parity and AXI4 errors
index            empty index, four ways then FULL, rewrite then DESTAGE of the   DR1, DR12
                 first location, eviction of destaged ways only, pseudo-LRU
                 walk predicted exactly, bad requests, same-cycle lookup and
                 WRITE, index parity
space            SEGMENT_LIMIT 8 and RESERVE 2: NO_SPACE with INVALIDATE,        DR4, DR5, R2-1,
                 DESTAGE and SEAL answered behind it, live counts at seal,       R2-2, R2-4
                 recovery, a late DESTAGE after reuse, FULL WRITEs whose
                 segments free without SEAL
cleaner          four victims of three 240-unit blocks, so a batch meets the     DR3, DR5, R2-3
                 end of a second cleaner segment, an unsealed emptiest segment
                 never read, a relocation that fails after a rewrite
fences           matching word left in DRAM, slow copies, dropped fence, fence   DR2
                 after its timeout
protocol         the protocol models' counterexamples that no other run sets     model cases
                 up: a held DESTAGE and a reused location, a lookup racing
                 INVALIDATE and WRITE, a SEAL of the open segment held for its
                 WRITE, requests behind a bad entry, a victim emptied between
                 copy and relocation, back-to-back updates of one bucket
===============  ==============================================================  ================

The other model cases run where they fit: the copy across a core reset in
``resets``, the stale completion word in ``fences``, and NO_SPACE before an
INVALIDATE and a FULL-only segment in ``space``. A SET_VICTIM right before a
RELOCATE cannot be set up from the ports, since a summary read and a fence
lie between them.

BIST cycles count from the edge that samples ``bist_enable`` to the edge
that samples ``bist_done``. The bench holds ``test_mode``, ``scan_enable``
and ``scan_in`` at 0, and DR10 and DR11 are covered by the sign-off IR check
and the scan chain script. The AXI4-Lite master makes one
access at a time, tags are unique among outstanding requests, and where
lookups race the commits of a bucket an EVICTED answer is only checked to
name a destaged block of that bucket.

The bench's pending list names two runs as failing on design faults:

* ``workload``: drained segments outlived GRACE and most WRITEs were
  answered NO_SPACE, because the sweep walked all 4,096 segments at the
  lowest priority.
* ``protocol``: ERROR.victim_not_empty was set for a victim whose last block
  was invalidated during its batch, though its live count is 0.

The segment manager has since been changed for both (the sweep bound and
the order of a victim's last decrement), and the runs are to be repeated.
``space`` and ``fences`` failed on a second SEAL, on SEAL of segment 0 and
on cleaner segments with abandoned copies, and pass on the corrected RTL.

One point that the interface specification leaves open is taken as
follows. The AXI4 interconnect and the copy engine are reset while
``bist_enable`` is high, as with ``rst_n``, because BIST drops the work in
flight as a core reset does.

Protocol models
---------------

Two Murphi models were checked with rumur before the RTL of the cleaner and
the slice: a message model (``model/lsc_protocol.m``) of the host, append
engine, slice, cleaner, copy engine and completion word, and a pipeline
model (``model/lsc_slice_pipeline.m``) that steps the slice from S0 to S4 one
clock edge at a time. ``make model`` builds and runs each configuration
with a limit of 300 s each, outside CI. Every rule the specification adopted
has a switch, and a run with the switch turned back must end in its named
counterexample, or ``make model`` fails.

The message model checks ownership (no two mappings share a location, none
points into a FREE segment, each mapping is in its segment's summary, live
counts equal mappings), data (a mapping whose data write is done holds
the latest version, a lookup answer in use still reads its block, a
RELOCATE commits only onto a landed copy, a destaged mapping has its latest
version in flash), order, and deadlock as a liveness property. The whole
model did not finish at two blocks and three or four segments, so it runs in
three cut-down configurations:

=================  ======  ====  ========  =====  ===================================
Run                Blocks  Ways  Segments  Port   Left out
=================  ======  ====  ========  =====  ===================================
protocol_host      2       2     3         2      cleaner
protocol_cleaner   2       2     3         1      DESTAGE
protocol_deadlock  1       1     3         2      core reset
=================  ======  ====  ========  =====  ===================================

All three leave out more than one victim and batches of more than one copy
(so the fence before a third cleaner segment is modelled but not exercised),
block lengths, SEGMENT_LIMIT, timing, the clean flag, parity and AXI4 errors,
the CSR enable and lite reset, more than one slice, and copies completing
out of order. The pipeline model has one bank with two ways, one pseudo-LRU
bit, one victim slot and three requests in flight, and checks in S3 that
each request sees the table with all earlier writes applied. It leaves out
the queues and credits, four ways, the second bank, BIST and
initialisation.

protocol_host and protocol_cleaner pass at 5.6 and 8.4 million states. The
counterexamples with a rule turned back:

==================  ========================================================
Run                 Counterexample
==================  ========================================================
late_destage        a held DESTAGE matches the block's new copy at a reused
                    location (R2-4)
destage_in_flight   a DESTAGE built from a lookup that raced the block's own
                    INVALIDATE and WRITE matches the reused location
seal_in_flight      SEAL of the open segment with a WRITE still in the port
                    seals a segment whose data write is outstanding
copy_after_reset    a copy taken before a core reset lands on new data (R2-5)
stale_completion    a power-up completion word equal to the first sequence
                    lets a RELOCATE precede its copy (DR2)
write_waits         a WRITE waiting for space blocks the INVALIDATE and SEAL
                    that would free it (R2-2)
full_needs_seal     segments of FULL WRITEs wait for SEALs that never come
                    (R2-1)
early_free          a victim freed before its batch ends is reused, and the
                    CHECK copies an unwritten slot
hazard_s1_only      S0 comparing against S1 only reads a bucket before the
                    update two stages ahead writes it
parity_strict       a LOOKUP that invalidates a bad entry does not hold the
                    request behind it, which reads the bad entry again
victim_table_s4     a SET_VICTIM written in S4 is missed by a RELOCATE one
                    cycle behind
==================  ========================================================

With S0 comparing against S1 and S2 the pipeline model passes, because an
update in S3 writes in the next cycle while the request behind it waits for
the bank port. The compare against S3 and S4 is therefore redundant, and
the RTL may leave it out.

The models decided these rules, which now also stand in the interface
specification. The host rules are in the integration notes (section "Host
contract"):

* A WRITE that finds no free space leaves the open host segment open. The
  segment closes on the next WRITE that finds space, or when the host seals
  it.
* A WRITE that must close a full open segment while the closing register
  still holds a segment with unanswered commits waits for them. It is not
  answered NO_SPACE, because those commits are ahead of it and always
  answer.
* A victim whose count reaches 0 during its batch stays CLEANING until the
  batch's relocations have answered, and becomes FREE once it is done and
  at least the grace period after its count reached 0.
* After a fence timeout the cleaner segments holding the abandoned copies
  count as unfenced. They turn SEALED only after a later fence completes,
  and the cleaner sends a fence with no batch when a closing cleaner segment
  waits for one and no batch follows.
* SET_VICTIM writes the victim table in S3, where CHECK and RELOCATE read
  it.
* A request in S0 may leave in the cycle in which the matching update is in
  S4, since its write is issued in that cycle. A request waits in S0 at most
  4 cycles when nothing else holds the pipeline.
* A LOOKUP or CHECK that finds a bad entry writes the way invalid without
  holding later requests. A request to the bucket accepted up to 3 cycles
  behind it can still see the bad entry, and is then answered PARITY as
  well or treats the way as occupied.
* A WRITE, INVALIDATE, DESTAGE or RELOCATE that uses a way with bad parity
  is answered PARITY, changes nothing but writing that way invalid, and
  leaves the pseudo-LRU bits alone.

Size
----

The engine's cell count now rests on synthesis at both levels:

=================  ==============  =============  ==============
QUEUE_DEPTH        slice cells     top cells      engine cells
=================  ==============  =============  ==============
4                  13,301          52,670         105,874
8                  16,142          52,670         117,238
16                 20,398          52,670         134,262
=================  ==============  =============  ==============

The first estimate of about 112,000 cells assumed 24,000 a slice and 16,000
at the top. The slice came in under its estimate at every accepted depth. The
top came out at 3.3 times its estimate, because the first estimate left out
the storage that the plan itself fixes: the stream queues of the crossbar,
the 32-entry commit table, the landing buffers of the response merge and
the cleaner's batch, which hold most of the top's 13,318 registers.
The corrected estimates are the frozen RTL's own figures, 20,400 cells a
slice at depth 16 and 52,700 at the top, and the size bars are twice those,
40,800 and 105,400 cells. The engine is 4 x 20,398 + 52,670 = 134,262 cells
as synthesized at the hardened depth, 20% over the first total, and no logic
is added or taken out to meet that figure.

Estimates
---------

==================================================  ===================================
Estimate                                            Replaced by
==================================================  ===================================
SRAM timing (typical view, 10% derate)              none available, kept as estimate
crossbar wire and arms, top clock insertion and     first routed top
flat skew
top chain lengths at 32 chains                      top synthesis and stitch from the
                                                    current RTL
slice power at 20% activity, top logic power        workload activity and power report
cleaning capacity (copy engine within 2L)           workload run with the cleaner
                                                    active
==================================================  ===================================

Metal-only ECO
--------------

A functional fix that has to reach silicon after the base masks are made
goes in as a metal-only ECO on the spare cells (see Spare cells). Only the
vias from V1 up and the metals from M2 up change, so every mask below them
is kept. The frozen RTL and the layout scripts stay as they are, and make
still rebuilds the released database. The ECO is a change list in ``eco/``
that works on that database, with the RTL change beside it as a patch that
make applies to a copy of ``rtl/``.

Stage
~~~~~

The stage (``flow/common/metal_eco.tcl``, with its rules in
``flow/metal_eco.mk``) works on a copy of a level's final files in a build
folder of its own:

* It lists the free spares. A spare is free while its output is open and
  every input but a flop's clock is on its group's tie net.
* Each new gate takes the free spare of its kind nearest (x plus y) to the
  middle of the pins it joins, that is the drivers of its input nets and
  the loads of its output net, moved pins included.
* The spare's named inputs leave the tie net, its output joins its net, and
  the named load pins move. dont_touch on the spares and tie nets is lifted
  only for the edit.
* Every net that gained or lost a pin, tie nets included, loses its wire
  and is routed again between an incremental global route and a detailed
  route on M2 to M7. The other nets keep their wires, although the router
  may shift a neighbour's wire on the free layers.
* The level's own final steps (``LEVEL_FINAL_STEPS``, as ``make final-top``
  runs them) then write the database, DEF, netlist, SPEF and merged GDS in a
  flow variant of their own.

A change list has one statement a line:

===============================  ===========================================
Statement                        Meaning
===============================  ===========================================
``net NAME``                     a new net
``gate LABEL KIND PIN=NET ...``  a gate on the nearest free spare of KIND
                                 (inv, nand, nor, aoi, oai, ao, xor, buf,
                                 flop); pins not named stay on the tie net
``move INSTANCE/PIN NET``        a load pin moved to another net
``loads NET NET``                every load of the first net moved
``place INSTANCE X Y [ORIENT]``  a cell moved or turned
``add NAME MASTER [X Y]``        a cell added
===============================  ===========================================

A NET is a net's name, or ``pin:INSTANCE/PIN`` for the net on that pin
before the change. Naming nets by the synthesized cells and registers
around them keeps a change list valid across layouts of the same netlist.
``place`` and ``add`` change the base layers. The stage carries them out so
that its proofs can be seen to refuse them.

Proofs
~~~~~~

The stage fails with a plain message when any of these fails:

==============  ========================================  ========================
Proof           How                                       Passes when
==============  ========================================  ========================
route           the router's violation report             no violation
instances       ``scripts/eco_components.py`` on the      every instance keeps its
                DEF COMPONENTS of start and result        master, status, place
                                                          and orientation, none
                                                          added or removed
base layers     ``scripts/gds_xor.py``, XOR by layer in   every fixed layer equal,
                KLayout on the two merged GDS files       labels included
function        equivalence (``equiv_run``) of the        equal
                result's netlist with the patched RTL,
                on both clocks and from both resets
function        sign-off's rtl check against the          no check fails
                patched RTL and its equiv check against
                the patched RTL's synthesis
timing, frozen  sign-off's timing and frozen checks       no check fails
==============  ========================================  ========================

Sign-off's checks run with the ECO's own configuration. It has the top's
limits, modes and port budgets, its files in the ECO's folder, and a
[frozen] table that starts from the copied database and keeps placement,
base layers, ports, pins, pin order, outline and clock tree. Its
files.synth is the synthesis of the patched RTL, and its design is a copy of
``design.json`` that names the patched copies of ``rtl/`` and ``tb/``, so
that the bench, coverage, mutants and gate simulation run on the patched
design.

The fixed layers are every layer of the kit's layer map below V1. M1 is one
of them because in ASAP7 it holds the cells' own wiring and pins and the
row rails, and signals are routed from M2 up. A new via to a pin lands on
the pin's M1, and its enclosure must lie within it.

==========  ======================================  =========
GDS layer   Kit layer                               Change
==========  ======================================  =========
1           well, and its pin (251)                 fixed
2           fin                                     fixed
3           P_SUB pin (251)                         fixed
7, 8        gate, dummy gate                        fixed
10          gate cut                                fixed
11          active                                  fixed
12, 13      N and P select                          fixed
16, 17      local interconnect to gate (LIG) and    fixed
            to source and drain (LISD)
18          V0                                      fixed
19          M1, its pins and labels                 fixed
88          source-drain trench (SDT)               fixed
97, 98      SLVT and LVT markers                    fixed
99, 110     SRAM rule and threshold markers         fixed
100         cell boundary                           fixed
235         die area                                fixed
21          V1                                      free
20 to 90    M2 to M9 (every tenth number)           free
25 to 95    V2 to V9                                free
==========  ======================================  =========

A layer found in either GDS that is in neither list stops the XOR.

Release 1.2
~~~~~~~~~~~

Release 1.2 was one such ECO on the routed 1.1 top: a core reset resets
the lite domain too (interface specification, section "Resets, enable and
BIST"), on two NAND2 spares beside the reset flops. From release 1.3 the
change is part of the RTL (``lsc_reset_ctrl``) and the top is rebuilt from
synthesis, so its change list, its patches and its own sign-off
configuration are gone, and ``make signoff`` judges the top as built.
Release 1.2 is still built from its commit, a0a8503. The stage stays for
later fixes.

The trial on the top (``make eco-trial``, and ``make eco-trial-bad`` for
the refusal, with ``signoff/hadleigh_lsc_eco_trial.toml``) is not part of
``make signoff``. Its change list names gates of the top's netlist, so it
is written again after every synthesis of the top. For release 1.3 it was
written for the new netlist and passed end to end on the 1.3 top, the
project's equivalence included (``runs/metal_eco_trial.rst``, section
"Release 1.3").
