Hadleigh-LSC interface specification
====================================

Hadleigh-LSC keeps the map from a 16 KiB block address to the place of the
block's compressed copy in a DRAM log of 64 KiB segments, and it cleans that
log. This note gives everything that is seen at the ports and in the
registers. Lengths and offsets are in 64-byte units throughout, and a location
is the 30-bit value ``{segment[11:0], offset[9:0], length_less_one[7:0]}``.

All core-domain ports are sampled on the rising edge of ``clk``. The AXI4-Lite
port is sampled on the rising edge of ``lite_clk``, which runs at half the
rate of ``clk`` and is phase-aligned with it at the pins.

Ports
-----

Host ports (west edge)
~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ==========================================
Port                  Dir    Width  Meaning
====================  =====  =====  ==========================================
lookup_req_valid      in     1      lookup request valid
lookup_req_ready      out    1      lookup request accepted when both high
lookup_req_data       in     64     [41:0] block address, [63:42] ignored
lookup_req_tag        in     16     host tag, returned with the answer
lookup_rsp_valid      out    1      lookup answer valid (no ready)
lookup_rsp_data       out    64     answer, see below
lookup_rsp_tag        out    16     the request's tag
commit_req_valid      in     1      commit beat valid
commit_req_ready      out    1      commit beat accepted when both high
commit_req_data       in     64     opcode [63:60] and operands, see below
commit_req_tag        in     16     host tag
commit_rsp_valid      out    1      commit answer valid (no ready)
commit_rsp_data       out    64     answer, see below
commit_rsp_tag        out    16     the request's tag
====================  =====  =====  ==========================================

The host takes every answer in the cycle it is valid. Between answers each
answer port holds its last answer. After rst_n is sampled low or bist_enable
is sampled high, each answer port can still load answers of the dropped
work, with valid low, for up to three cycles, and it then reads zero until
the first answer. Ready never depends combinationally on valid. Tags are the
host's own and need not be unique, but the host can only tell answers apart
by them.

AXI4 master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

Signals ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, ``m_axi_ar*`` and
``m_axi_r*`` as in AXI4 with 40-bit addresses and 128-bit data. The ID width
is zero, so every transaction has the same ID and completes in order. Bursts
are INCR (``awburst``/``arburst`` = 1), 16 bytes a beat (``awsize``/``arsize``
= 4) and at most 16 beats. ``bresp`` or ``rresp`` other than OKAY sets
ERROR.axi. The engine uses the port for three things:

=====================  ======  =============================================
Use                    Kind    Address
=====================  ======  =============================================
summary write          write   summary_base + segment * 8192 + entry * 8
summary read           read    the same
completion word        write   completion_addr (one beat, wstrb = 0x000F, data 0)
completion poll        read    completion_addr (one beat)
=====================  ======  =============================================

A summary entry is 64 bits: address [41:0], offset [51:42], length less one
[59:52], and zero in [63:60]. Entry 2j goes in bits [63:0] of a beat and entry
2j+1 in bits [127:64]. A trailing half beat has its upper strobes low. Block
data is at ``data_base + segment * 65536 + offset * 64``.

Copy descriptors (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =====  ==================================================
Port        Dir    Width  Meaning
==========  =====  =====  ==================================================
copy_valid  out    1      descriptor valid; held with its data until ready
copy_ready  in     1      descriptor taken when both high
copy_desc   out    96     descriptor, fields below
==========  =====  =====  ==================================================

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
[95:94]    kind    0 copy, 1 fence
[93:88]    seq     fence sequence, 1 to 63 (0 in a copy)
[87:80]    length  length less one of a copy (0 in a fence)
[79:40]    dst     byte address of the destination, or completion_addr
[39:0]     src     byte address of the source (0 in a fence)
=========  ======  ===========================================================

The copy engine outside the block must complete copies in any order but
must write a fence's sequence number, zero-extended to 32 bits, to the
completion word only after every copy taken before that fence has completed.

AXI4-Lite slave (south edge, ``lite_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*`` and
``s_axil_r*`` as in AXI4-Lite with a 16-bit byte address and 32-bit data, no
prot signals. Address and data of a write may come in either order. One write
and one read are served at a time. Every response is OKAY. A read of an
unmapped address returns zero and a write to one is ignored. Byte strobes are
honoured, except that a write of CTRL, ERROR or ERR_INJECT with strobe 0 low
has no effect and every write of DIAG_SEGMENT starts a read.

Test and clock ports (south edge, ``clk`` and ``rst_n`` on the west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  =====  ===================================================
Port         Dir    Width  Meaning
===========  =====  =====  ===================================================
clk          in     1      core clock, 900 MHz
rst_n        in     1      core reset, active low, synchronous to clk
lite_clk     in     1      AXI4-Lite clock, 450 MHz, phase-aligned with clk
lite_rst_n   in     1      lite reset, active low, synchronous to lite_clk
test_mode    in     1      high during scan test; holds every SRAM disabled
scan_enable  in     1      scan shift enable
scan_in      in     80     scan chain inputs
scan_out     out    80     scan chain outputs
bist_enable  in     1      runs memory BIST while high
bist_done    out    1      every BIST controller has finished
bist_fail    out    1      some macro failed (valid while bist_done)
===========  =====  =====  ===================================================

Scan chains 0 to 31 are the top's. Chains 32 + 12k to 43 + 12k belong to slice
k.

Lookup requests and answers
---------------------------

A lookup finds the block address in the index. The answer is:

========  ==================================================================
Bits      Field
========  ==================================================================
[63:60]   status: HIT (1), MISS (2) or PARITY (10)
[59:31]   zero
[30]      destaged flag of the entry (HIT only)
[29:0]    the entry's location (HIT only, else zero)
========  ==================================================================

A lookup marks the hit way as most recently used. Without contention
lookup_rsp_valid is sampled high at the eighth rising edge after the edge that
accepted the request, and the engine takes one lookup every cycle.

Commit requests and answers
---------------------------

Opcodes and operands (``commit_req_data``):

==================  ===========  ====================================================
Opcode [63:60]      Name         Operands
==================  ===========  ====================================================
1                   WRITE        [59:52] length less one, [51] clean, [41:0] address
2                   INVALIDATE   [41:0] address
3                   DESTAGE      first beat: [41:0] address
4                   DESTAGE      second beat: [21:10] segment, [9:0] offset,
                                 answered BAD_REQUEST without a first beat
5                   SEAL         [11:0] segment
others              none         answered BAD_REQUEST, no effect
==================  ===========  ====================================================

DESTAGE is two beats with the same tag, and the second beat must be the next
commit beat. A DESTAGE whose next beat has another opcode is answered
BAD_REQUEST, and that next beat is then taken as a commit of its own. Bits
not listed are ignored.

The answer (``commit_rsp_data``) is the status in [63:60], the old location
in [59:30] and the location in [29:0]:

=============  ==================  =======================  =====================
Request        Status              [29:0]                   [59:30]
=============  ==================  =======================  =====================
WRITE          WRITE_NEW (3)       new location             zero
WRITE          REPLACED (4)        new location             the replaced location
WRITE          EVICTED (5)         new location             the evicted block's
WRITE          FULL (6)            zero                     zero
WRITE          NO_SPACE (7)        zero                     zero
WRITE          PARITY (10)         zero                     zero
INVALIDATE     OK (0)              removed location         zero
INVALIDATE     NOT_FOUND (9)       zero                     zero
DESTAGE        OK (0)              the entry's location     zero
DESTAGE        STALE (8)           the entry's location     zero
DESTAGE        NOT_FOUND (9)       zero                     zero
SEAL           OK (0)              [11:0] the segment       zero
SEAL, other    BAD_REQUEST (11)    zero                     zero
=============  ==================  =======================  =====================

WRITE
  The engine allocates ``length + 1`` units in the host's open segment, then
  looks the address up in its bucket. A hit replaces the location and
  answers REPLACED with the old one. A miss takes the lowest invalid way
  (WRITE_NEW), else the pseudo-LRU choice among the destaged ways, whose
  block is dropped from the cache (EVICTED, with the dropped location), else
  it answers FULL and changes nothing in the index. The clean flag marks a
  fill from flash: the new entry is written destaged. A WRITE that succeeds
  marks its way as most recently used. The space allocated to a FULL or
  PARITY answer stays unused. The host writes the block's data to the new
  location and must not use a LOOKUP answer for that block until its own
  data write has completed.
NO_SPACE
  A WRITE that needs a new host segment while no more free segments remain
  than the cleaner's reserve is answered NO_SPACE at once and changes
  nothing, and the open segment stays open. The host retries it later.
  Other commits are not held up by it. A WRITE that needs a new segment
  while the previous one is still closing (its commits not all answered)
  waits for that, which takes at most the slices' latency.
INVALIDATE
  Clears the entry's valid bit and returns the removed location. The live
  count of the removed location's segment falls by its length.
DESTAGE
  Sets the destaged flag only if the entry still holds the given segment
  and offset (OK). Otherwise it answers STALE with the entry's current
  location, which holds the same data if the cleaner has moved it. The host
  must drop a pending DESTAGE once it has issued a later WRITE or
  INVALIDATE for that block, because the old location can be reused after
  the segment is freed. For the same reason the location that a DESTAGE
  names must come from a LOOKUP or WRITE answer that was accepted after
  every earlier WRITE and INVALIDATE of that block had been answered.
SEAL
  Names a host segment whose data writes have all completed. A segment that
  is the host's open segment is closed by it. A sealed host segment becomes
  SEALED, and may be cleaned, once its summary is in DRAM. SEAL of any
  segment that is not an unsealed host segment (open, closing or closed)
  answers BAD_REQUEST and changes nothing, and so does a second SEAL of a
  segment already sealed. A host segment that closes without any
  successful WRITE needs no SEAL, and a SEAL of it answers OK or
  BAD_REQUEST and changes nothing. The host may SEAL its open segment only
  while none of its WRITEs is unanswered, because a WRITE still in flight
  may be allocated in that segment after the SEAL.

Pseudo-LRU
  Each bucket has three bits. Bit 0 chooses a pair (0: ways 0 and 1, 1: ways
  2 and 3), bit 1 a way in the first pair and bit 2 a way in the second
  pair, each pointing at the less recently used side. Using way w sets the
  bits on w's path to point away from w. Only a lookup hit and a successful
  WRITE change the bits. DESTAGE, INVALIDATE and the cleaner's requests
  leave them. The eviction walk follows the bits but takes the other side at
  a node whose chosen side has no destaged way.
  All bits are zero after initialisation.

Parity
  Bit 63 of an index entry makes the entry's 64 bits even. It is checked on
  the way that a request would use (the hit way, or the way chosen for
  eviction). A bad entry is answered PARITY, is written invalid, and sets
  ERROR.index_parity. The pseudo-LRU bits are left as they were. The live
  count of the entry's segment is not lowered, because the location of a bad
  entry cannot be trusted. That segment can then never be emptied: when it
  is cleaned it stays CLEANING and sets ERROR.victim_not_empty, and it is
  lost to the pool until the next core reset. A LOOKUP is
  not an update, so a request to the same bucket up to three cycles behind
  the one that found the bad entry may still see it: it may answer PARITY
  again, choose another way, or answer FULL.

Order and conflicts
-------------------

Commits to one bucket, and so to one block address, take effect in port
order. Answers to different requests come in any order, and the host
matches them by tag.

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
lookup accepted after a commit's       the lookup sees the commit
answer was delivered
lookup and commit to one address in    order is free: old or new state,
flight together, in either order of    because a lookup that waits behind
acceptance                             other lookups can be overtaken by a
                                       commit accepted after it
WRITE and cleaner RELOCATE to one      whichever reaches the slice first
block                                  acts first. If the WRITE is first the
                                       RELOCATE fails and the host's
                                       location stands. If the RELOCATE is
                                       first, the WRITE's REPLACED answer
                                       names the cleaner's location. The
                                       final map is the host's either way.
DESTAGE after a rewrite of the block   STALE, destaged stays clear
DESTAGE after a relocation             STALE with the moved location
WRITE miss into a full bucket          FULL, no change, space left unused
WRITE with no free segment             NO_SPACE, no change
SEAL of the open host segment          closes it, OK
two WRITEs in one segment's last room  port order decides which fits; the
                                       one that does not opens a new segment
=====================================  ======================================

A location returned by a lookup stays readable for at least the grace
period (GRACE cycles) after the block moves or is removed, because a segment
becomes FREE only once that time has passed after its count reached 0.

Segments and cleaning
---------------------

Each segment is FREE, OPEN, SEALED or CLEANING. The engine keeps two open
segments, one for host WRITEs and one for the cleaner's copies. A segment
closes when its next block does not fit or its summary holds 256 entries. Its
live count (units held by blocks that the index still maps there) is written
to the live table when every commit that was allocated in it has answered.
It becomes SEALED when its summary has been written and, for a host segment
with at least one successful WRITE, SEAL has arrived. A cleaner segment
becomes SEALED when the last fence that covers its copies has completed.

The host opens a new segment only while more free segments remain than
RESERVE. Only segments below SEGMENT_LIMIT are used, lowest first after
initialisation.

The cleaner runs while free segments number fewer than CLEAN_THRESHOLD. It
takes SEALED segments whose live count is below LIVE_THRESHOLD, emptiest and
oldest first, marks each CLEANING, reads its summary, checks every entry
against the index and copies each live block into the cleaner's open segment
with a copy descriptor. It ends the batch after at most 16 copies, before a
copy that would need a new cleaner segment while the previous one is still
closing, when nothing is left to check, and as soon as one victim has every
entry checked and every live block in the batch. To end a batch it writes
zero to the completion word, waits for the write response, sends a fence
with the next sequence number that is not held, and polls the completion
word until it holds that number. Only then does it commit the batch's
relocations. Each succeeds only if the entry still points at the old
location, and it keeps the entry's destaged flag. A copy descriptor of the
batch can still wait at the copy port when the completion word is written,
and the fence follows it. A fence not completed within FENCE_TIMEOUT cycles
abandons its batch without relocations, returns its victims to SEALED and
sets ERROR.fence_timeout. It takes a new victim only while the victims not
yet done, the new one included, number at most the lesser of the free
segment count and RESERVE.

Sequence numbers run from 1 to 63 and then from 1 again. The number of a
fence that times out is held, and later fences skip it, until a poll reads
it back from the completion word. A number read back between a batch's zero
write and its fence stays held, because the word may then hold it after the
zero write. While all 63 numbers are held the cleaner sends no fence. It
polls the completion word until it reads a held number, releases that number
and writes zero again before its fence.

A victim is done once its whole summary has been checked and every
relocation of its batches has been answered. A victim with a live count of
0 becomes FREE once it is done and at least GRACE cycles after its count
reached 0. After a fence timeout the cleaner segments that hold the
abandoned copies do not become SEALED until a later fence has completed, and
the cleaner sends a fence with no copies when one is needed for that. A
victim left with a count above 0 stays CLEANING and sets
ERROR.victim_not_empty. A SEALED segment whose count reaches 0 is freed the
same way with no summary read.

The free segment count, the segments in each state and the cleaning rate can
be read through FREE_COUNT, the diagnostic read and the counters.

Registers
---------

All registers are 32 bits at byte addresses on the AXI4-Lite port. Reset
values apply after ``lite_rst_n`` and after ``rst_n``. Fields marked *load* are copied into the
core when CTRL.enable is written 1 and the engine is idle. The others act
within a few cycles of a write.

======  ================  ====  ===============  =================================
Addr    Name              Kind  Reset            Fields
======  ================  ====  ===============  =================================
0x00    ID                RO    0x484C5343       identification
0x04    CTRL              RW    0                [0] enable
0x08    STATUS            RO    --               [0] core enabled, [1] core
                                                 initialised, [2] cleaner
                                                 active, [3] idle, [4]
                                                 bist_done, [5] bist_fail
0x0C    ERROR             W1C   0                [0] index_parity, [1]
                                                 live_parity, [2]
                                                 fence_timeout, [3]
                                                 victim_not_empty, [4] axi
0x10    DATA_BASE_LO      RW    0                [31:0] load
0x14    DATA_BASE_HI      RW    0                [7:0] load
0x18    SUMMARY_BASE_LO   RW    0                [31:0] load
0x1C    SUMMARY_BASE_HI   RW    0                [7:0] load
0x20    COMPLETION_LO     RW    0                [31:4] load, [3:0] read zero
0x24    COMPLETION_HI     RW    0                [7:0] load
0x28    SEGMENT_LIMIT     RW    4096             [12:0] load, 8 to 4096
0x2C    LIVE_THRESHOLD    RW    512              [10:0] units, at most 768
0x30    CLEAN_THRESHOLD   RW    64               [12:0] free segments
0x34    RESERVE           RW    4                [12:0], at least 2
0x38    GRACE             RW    4096             [19:0] cycles
0x3C    FENCE_TIMEOUT     RW    65536            [23:0] cycles
0x40    ERR_INJECT        RW    0                [0] index entry, [1] live
                                                 entry, one-shot
0x44    DIAG_SEGMENT      RW    0                [11:0] segment; a write
                                                 starts a read
0x48    DIAG_DATA_LO      RO    0                [31:0] of the live entry
0x4C    DIAG_DATA_HI      RO    0                [6:0] entry [38:32], [31]
                                                 read complete
0x50    FREE_COUNT        RO    --               [12:0] FREE segments and the
                                                 free queue's claims that no
                                                 stream has taken yet
0x54    LOOKUP_COUNT      RO    --               lookups accepted
0x58    COMMIT_COUNT      RO    --               commits accepted, a DESTAGE
                                                 once at its first beat
0x5C    FREED_COUNT       RO    --               segments made FREE, drained
                                                 ones included
0x60    COPY_COUNT        RO    --               copy descriptors taken
0x64    BIST_FAIL_LO      RO    --               [8k+m] slice k, macro m
0x68    BIST_FAIL_HI      RO    --               [0] staging even, [1] staging
                                                 odd, [2] live 0, [3] live 1
======  ================  ====  ===============  =================================

Values outside a field's range are clamped to it. SUMMARY_BASE must be a
multiple of 8 KiB, so that no summary burst crosses a 4 KiB boundary.
CLEAN_THRESHOLD must be set above RESERVE, because the host gets NO_SPACE
once the free segments fall to RESERVE and the cleaner runs only below
CLEAN_THRESHOLD. The *load* fields apply to segments opened after they are
loaded, so software changes the base addresses and SEGMENT_LIMIT only after
a core reset, while no segment holds data. A summary read answered with an
error sets ERROR.axi. The victim's blocks already in the batch are copied and
relocated with it, its other blocks are dropped, and the victim returns to
SEALED when that batch ends.

A write of CTRL.enable = 0 stops both host ports from accepting, lets the
work in flight finish, and stops the cleaner from taking new victims.
STATUS.idle is high when no request, copy, fence or summary write is in
flight and the live table has no operation other than the sweep in progress
(an update from the append engine or the cleaner, a claim of the free queue,
a decrement or a diagnostic read). ERR_INJECT[0] inverts the parity bit of
the next index entry that a WRITE writes, and ERR_INJECT[1] that of the next
live-table entry written. Each bit clears when used. A diagnostic read
returns the live-table entry of one segment as stored: live count [10:0],
state [12:11] (FREE 0, OPEN 1, SEALED 2, CLEANING 3), summary entries
[22:13], cleaner segment [23], age [37:24] and parity [38], which makes the
39 bits even. Age counts in units of 64 cycles. A claimed or open segment
reads OPEN with the cleaner flag [23] set, count 0 and no entries until its
count is written at close. The core's counters and ERROR bits are held in
the core domain, so a one-cycle event is never missed by the slower clock.

Resets, enable and BIST
-----------------------

Core reset (``rst_n`` low for at least 4 cycles)
  Every core register returns to its reset value, work in flight is dropped
  without answers, and the core's copy of the configuration and its enable
  are cleared. While rst_n is low and until both initialisations end, both
  request ports are not ready, no answer or descriptor is valid and AXI4 is
  idle. The slices write every way invalid in 256 cycles and the live table
  is written FREE in 2,048 cycles. The ports then stay not ready until
  CTRL.enable is written 1. A write of 1 during initialisation is kept and
  applied at its end. The copy engine and the AXI4 interconnect must be reset
  with rst_n and must drain their outstanding writes before rst_n is
  released. Before it releases rst_n the host must complete its data writes,
  stop using earlier LOOKUP answers, and forget every location and every
  pending DESTAGE and SEAL.
  The core reset also resets the lite domain. The AXI4-Lite ready signals
  fall at most 4 core cycles after rst_n is first sampled low and every CSR
  returns to its reset value at most 6 core cycles after it. The readies
  rise again at most 10 core cycles after rst_n is first sampled high, and
  an access offered then is taken at most 12 cycles after it, long before
  the initialisation ends. An AXI4-Lite access that is offered while rst_n
  is low, or is in flight when it falls, can be lost without a response, so
  the AXI4-Lite master must be idle from the fall of rst_n until the readies
  rise again, or be reset with rst_n.
Lite reset (``lite_rst_n`` low for at least 4 lite cycles)
  The registers return to their reset values and the AXI4-Lite ready signals
  stay low while it lasts. The core keeps its copied configuration and its
  enable, and goes on. Its ERROR bits and counters wait to be read. An access
  in the first lite cycle after the reset ends is served normally.
Enable
  A write of CTRL.enable = 1 copies the *load* fields into the core and
  enables it once the engine is idle. The first request can be accepted two
  core cycles after the enable has been applied.
BIST (``bist_enable``)
  While bist_enable is high the functional logic is held as in core reset and
  every SRAM runs March C- (w0; r0,w1; r1,w0; down r0,w1; down r1,w0; r0),
  each partition's eight macros in parallel and the top's four in parallel.
  bist_done rises within 25,000 cycles of bist_enable rising and stays high,
  with bist_fail, until bist_enable falls. BIST_FAIL_LO and BIST_FAIL_HI name
  the failing macros. When bist_enable falls the initialisation runs again,
  and the engine waits for an enable write as after a core reset. Raising
  bist_enable during traffic drops the work in flight as a core reset does.
  BIST keeps the CSRs but clears ERROR, the four counters and the diagnostic
  result, as a core reset does.

The core takes each write of CTRL, ERROR, ERR_INJECT and DIAG_SEGMENT as the
change of a toggle flop in the lite domain, and it reads LIVE_THRESHOLD,
CLEAN_THRESHOLD, RESERVE, GRACE and FENCE_TIMEOUT straight from the CSRs. A flop
that no reset has reached holds some level, so the core must never see a lite
domain that has not been reset. Because the core reset resets the lite domain
too, every order of the two resets ends with both domains defined:

==========================  ==================================================
Release order               Result
==========================  ==================================================
``lite_rst_n`` first        the CSRs are at their reset values twice over;
                            the core initialises and waits for CTRL.enable
``rst_n`` first             the lite domain stays in reset until
                            ``lite_rst_n`` rises; the core initialises
                            meanwhile and takes no toggle until then
both in one cycle           as ``lite_rst_n`` first
``rst_n`` alone from power  the lite domain is reset by ``rst_n``; the
up (no ``lite_rst_n``)      engine waits for CTRL.enable
``lite_rst_n`` alone later  the CSRs are reset, the core goes on enabled
==========================  ==================================================

In every order the request readies are known and low from the first core
cycle after rst_n is sampled low until the enable is applied, and no toggle
or live field acts on the core before software writes it. Release 1.1 kept
the CSRs across a core reset; from an unknown start with ``rst_n`` released
before any ``lite_rst_n`` its core could act on a toggle that no reset had
reached (test plan, section "Reset order").
