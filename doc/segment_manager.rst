Segment manager
===============

The segment manager (``lsc_segment_manager``) allocates space in the two
open segments, keeps the live-byte table, chooses and cleans victims, and
owns the AXI4 master and the copy-descriptor port. It also runs March C- on
the four macros of the spine. Its port list is fixed with the top, and every
rule below is seen at those ports.

Units
-----

=======================  ==================================================
Module                   Work
=======================  ==================================================
``lsc_append``           host and cleaner streams, decrement routing, SEAL,
                         one FIFO of table operations
``lsc_append_stream``    open and closing segment of one stream, segments
                         waiting for their summary write
``lsc_summary_stage``    the two 256x64 staging macros as two rings of 128
                         beats, write descriptors and a beat FIFO
``lsc_live_table``       the two 2048x39 macros, initialisation, the
                         arbiter and the read-modify-write pipeline
``lsc_decrement_queue``  eight entries, merging equal segments
``lsc_scanner``          free queue, free count, candidate queue, sweep
``lsc_cleaner``          victim slots, CHECK tags, batch, fence and
                         RELOCATEs
``lsc_axi_master``       AW, W, B, AR and R, in order, one ID
``lsc_copy_port``        descriptor output register and one spare entry
``lsc_sram_2048x39``     live-table macro with its BIST input collar
=======================  ==================================================

Every output toward AXI4 and the copy engine comes from a register, and so
do ``m_axi_bready`` and ``m_axi_rready``.

Live table
----------

All table work goes through one pipeline that never stalls. Segment ``s``
is in macro ``s[0]``, row ``s[11:1]``.

=====  ==============================================================
Stage  Work
=====  ==============================================================
P0     arbiter chooses one request
P1     macro read (address from the P1 register)
P2     read data straight into a register per macro; forwarding and
       victim matches are compared
P3     forward from P4 or P5, parity check, modify
P4     macro write; parity is generated here from the P4 register;
       the result is visible to every unit
P5     copy of P4 for forwarding
=====  ==============================================================

A request is not granted in the cycle in which the operation now in P3
would write the same macro, so a macro sees at most one access a cycle.
Requests in priority order are: append engine, cleaner, free-queue claim,
decrement queue, diagnostic read, sweep. After three cycles without a grant
the sweep goes first. A request is blocked by the macro rule for at most
three cycles, so the sweep is granted at least once in seven cycles.

========  ==========================================================
Op        Effect
========  ==========================================================
DEC       subtract, optionally finish a victim
ADD       add the final count of a closed segment and write its state,
          entries, cleaner flag and age
SEALED    OPEN to SEALED once the summary is written
SEAL      the same, only for a host segment; answers SEAL
TAKE      SEALED to CLEANING for a new victim
RETURN    CLEANING back to SEALED
CLAIM     FREE to OPEN for the free queue
SCAN      free a drained CLEANING segment after the grace period
READ      diagnostic read
========  ==========================================================

Any operation that would leave a segment SEALED with a count of 0 leaves it
CLEANING with its age stamped instead. Age advances every 64 cycles.

Allocation
----------

Each stream holds an open and a closing register with count, outstanding
commits and the success flag. Outcomes (``host_done`` and RELOCATE answers)
and decrements for these segments change the flops. A closing segment is
written to the table (ADD) once nothing is outstanding. If its summary is
not yet written it moves to a list of four segments that wait for the write
response, and the SEALED operation follows when the response arrives and
the SEAL condition holds. An allocation is answered two cycles after it is
accepted, and one allocation a cycle is sustained.

The summary stage keeps one beat a row. A segment starts on a new row, a
burst of 16 beats is written when 16 rows are full, and the tail is written
at close. The AXI4 master reports the response of each segment's last write
to its stream, in close order.

Freeing
-------

A drained segment becomes eligible at most ``64 * ceil(GRACE / 64) + 64``
cycles after its count reached 0. The next visit of the sweep frees it, and
a round of the sweep takes at most ``7 * SEGMENT_LIMIT`` cycles. With the
table's four-cycle pipeline the worst case from count 0 to FREE is

    ``64 * ceil(GRACE / 64) + 64 + 7 * SEGMENT_LIMIT + 4`` cycles.

=============================  =============  ============
Case                           SEGMENT_LIMIT  Worst case
=============================  =============  ============
workload run (GRACE 256)       16             436
reset values (GRACE 4,096)     4,096          32,836
=============================  =============  ============

Under the workload's load the sweep gets about three cycles in four, so a
round at the full limit takes about 5,500 cycles. A victim is freed this way
only once it is done, and the bound counts from its last decrement. The
bound holds while it is shorter than the wrap of the age field (2^20
cycles). A segment that the sweep misses in its window is freed in a later
round.

Cleaning
--------

The cleaner takes a victim only between batches. It waits for all four
SET_VICTIM answers before the victim's first CHECK. Entries are CHECKed with
eight tags. Each LIVE block is allocated in the cleaner segment, its copy
descriptor is queued and its RELOCATE is kept in a batch of at most 16.
Batches follow each other strictly: the next batch copies nothing until
every RELOCATE of the last one has answered. A batch ends at 16 copies,
before a copy that needs a new cleaner segment while the last one is still
closing, when nothing is left to check, and as soon as one of its victims
has every entry checked and every live block in the batch. That victim is
then done after the relocations and its slot is free for the next one.

Summary reads serve one victim at a time. The victim read last keeps the
channel until its whole summary is requested, and the next slot in turn
follows, so a victim taken later never holds back an earlier one.

============  =========================================================
Request       ID
============  =========================================================
SET_VICTIM    ``{slot, 3'b000}``
CHECK         ``{slot, tag}``
RELOCATE      ``{slot, 2'b00, segment}``, segment 0 or 1 of the batch
============  =========================================================

Rules
-----

These are the decisions that the interface specification leaves open.

* A segment taken into the free queue is written OPEN with the cleaner flag
  set (CLAIM). SEAL of a queued or open cleaner segment therefore answers
  BAD_REQUEST, and the sweep cannot hand a segment out twice.
* The final count of a closed segment is added to the entry, not written
  over it, so a decrement that reaches the table first is kept.
* A SEAL is answered in the host stream when it names the open segment, the
  closing one or one on the list that waits for its summary write. A second
  SEAL of a segment found there is answered BAD_REQUEST, because the stream
  keeps a sealed flag for each of them. Only a SEAL that is being served
  can mark a listed segment sealed.
* The age is stamped when a SEALED or CLEANING count reaches 0, and again
  by a finished victim's last decrement if the victim is still CLEANING at
  0. The grace period runs from the stamp. The sweep never frees a segment
  that a victim slot still holds, but the slot is let go when the victim is
  done, before its last decrement reaches the table. A victim whose count
  reached 0 more than GRACE cycles earlier can therefore be freed before
  that second stamp. Either way it becomes FREE only once it is done and at
  least GRACE cycles after its count reached 0.
* The sweep visits the segments below SEGMENT_LIMIT in turn, one a grant.
* The stamp is the age counter, which can lag the true time by 63 cycles.
  A drained segment is therefore freed only once the counter has moved
  ``ceil(GRACE / 64) + 1`` units past the stamp, which is at least GRACE + 1
  cycles after its count reached 0. The unit count is held at 16,383, so a
  GRACE above 1,048,448 cycles is cut to that.
* A summary read is at most 8 beats, and at most 16 entries are between
  their read request and the end of their CHECK. The completion poll shares
  the read channel, so summary beats must always drain into the beat buffer
  and the tags, whatever the batch is doing.
* A fence timeout returns every victim in cleaning to SEALED, drops its
  outstanding CHECKs and counts every copy of the batch as a failed
  relocation. An error response to the completion-word write does the same
  without ``ev_fence_timeout``.
* A cleaner segment with copies that no completed fence covers yet is
  written to the table OPEN and waits on the list of its stream. Every
  completed fence covers all copies allocated before it, and the waiting
  segments then get their SEALED operation. While such a segment waits and
  no batch holds a copy, the cleaner ends a batch without copies, so that a
  fence is sent for it.
* The fence timeout counts from the cycle in which the fence is queued for
  the copy port.
* An error response to a summary write only pulses ``ev_axi_error``. The
  segment counts as written.
* The last decrement of a victim, which judges its count, leaves the
  cleaner only while no host decrement waits in the commit port or the
  append engine. A slice answers in order through one landing buffer, so
  the decrement of a block that the host removed before the victim's last
  answer is then already in the decrement queue, and is applied first.
* A slice answer with a status other than LIVE, DEAD, OK or STALE is taken
  as a failed RELOCATE while one is outstanding, else as a DEAD CHECK.
* ``ev_copy_taken`` pulses for copies, not for fences.
* A diagnostic request that arrives while one still waits replaces it.
* Reserve is taken as at least 2, the live threshold as at most 768 and the
  segment limit as 8 to 4,096.
* A change of the segment limit moves the free count by the difference of
  the limits. This is exact while the segments between the two limits are
  all FREE, which always holds before the first segment is opened after an
  initialisation.
* ``idle`` leaves the sweep out, because it never stops.

Test and BIST
-------------

While ``bist_active`` is high, one March C- controller runs the two staging
macros and one the two live-table macros, each comparing the read data
registers that the functional path also uses. ``bist_fail`` is ordered
staging even, staging odd, live 0, live 1. The live pair sets the time at
about 20,500 cycles. ``test_mode`` holds every macro disabled through the
collars.

Known limits
------------

* Lowering the segment limit after segments have been used leaves the free
  count too high and may leave queued segments above the new limit in use.
* A victim taken while a batch is open waits until the batch has ended, so
  a single slow fence delays every new victim.
* Segments above a lowered segment limit are no longer swept, so one that
  was drained there stays CLEANING.
