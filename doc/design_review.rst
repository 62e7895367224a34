Hadleigh-LSC design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults only with a failing case.
A second review, of the plan as changed, found the cases R2-1 to R2-6.
Every case below was accepted and the plan was changed. The fixes are part
of the "Hadleigh-LSC interface specification" and of the design plan. The
runs named in the last column are those of the testbench, and the model
runs those of the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - DESTAGE needs 66 bits in a 64-bit request. Comparing the segment only
       marks a newer copy at another offset of the segment destaged, and a
       later eviction loses it.
     - high
     - DESTAGE takes two beats with one tag, and compares segment and offset.
     - ``index``
   * - DR2
     - A stale completion word equals the fence's sequence, so RELOCATEs go
       out before the copies land. A lost fence hangs the cleaner.
     - high
     - The word is cleared, with its write response awaited, before every
       fence. Sequences run 1 to 63. FENCE_TIMEOUT abandons the batch.
     - ``fences``, model run ``stale_completion``
   * - DR3
     - The cleaner copies a block whose data the host has not yet written.
     - high
     - SEAL opcode. A host segment is cleaned only after SEAL and its
       summary write. Host contract in the integration notes.
     - ``cleaner``, ``protocol``, model runs ``protocol_cleaner`` and ``seal_in_flight``
   * - DR4
     - The host takes the last free segment, the cleaner cannot finish, and
       nothing is ever freed.
     - high
     - The host opens a segment only while more than RESERVE (at least 2)
       are free.
     - ``space``
   * - DR5
     - Counts written at close while commits into the segment are in flight,
       or counted on success with nowhere to land, leave victims that never
       reach 0 or free a live block.
     - high
     - Open and closing count registers per stream, grown on success only,
       written when every allocated commit has answered.
     - ``space``, ``cleaner``
   * - DR6
     - One victim a pass cannot keep up with large WRITEs, so the pool drains
       and the commit rate falls to 0.07 to 0.25.
     - high
     - Four victims in flight, empty segments freed without a pass, a
       candidate queue fed by decrements, capacity stated in the plan.
     - ``workload``, ``capacity``
   * - DR7
     - Configuration taken live starts the core with zero bases or moves
       them under open segments.
     - high
     - CTRL.enable. Load fields are copied only while disabled and idle.
     - ``csr``
   * - DR8
     - ``bist_enable`` raised under traffic corrupts a write and the live
       table.
     - high
     - BIST holds the logic as in reset and the initialisation runs again
       afterwards.
     - ``bist_midtraffic``
   * - DR9
     - Only the four words of the bank read were registered, so half the
       macros had no BIST compare point.
     - medium
     - S2 registers all eight words.
     - ``bist_faults``
   * - DR10
     - Top IR drop at one source a bump reads about 2.8% against a 2.0%
       share.
     - medium
     - Shares 0.5% partition and 2.5% top, bumps on a 50 um grid, sources
       along the M9 straps under each pad.
     - sign-off IR check at each level
   * - DR11
     - Chains sized at depth 8 hold 670 flops at depth 16.
     - low
     - Slice chains sized for depth 16.
     - scan chain script: longest chain at the built depth and at 16
   * - DR12
     - A one-cycle core event is missed by the half-rate CSR flops.
     - low
     - Sticky status in the core domain.
     - ``csr``, ``index``
   * - R2-1
     - WRITEs answered FULL use segments that the host cannot seal, because
       it never learns their numbers. After about 16,400 retries the log
       hangs.
     - high
     - A flag for each host segment records a successful WRITE. A segment
       closed with it clear needs no SEAL and is sealed once its summary is
       written.
     - ``space``, model run ``full_needs_seal``
   * - R2-2
     - WRITEs waiting for space block the INVALIDATE or SEAL that would free
       it, and an INVALIDATE can overtake a waiting WRITE to the same block.
     - high
     - NO_SPACE answered at once with no change. Commits to one block keep
       port order.
     - ``space``, model run ``write_waits``
   * - R2-3
     - A batch spanning three cleaner segments deadlocks on the closing
       count register: RELOCATEs wait for the fence and the fence for the
       batch end.
     - high
     - Batch ends with a fence before a copy that needs a new cleaner
       segment while the closing register is busy. New victims only while at
       most min(free, RESERVE) are being copied. LIVE_THRESHOLD at most 768.
     - ``cleaner``. The model has the rule but is too small to reach it.
   * - R2-4
     - A late DESTAGE matches a freed and reused location and marks new data
       destaged, which a later eviction loses.
     - high
     - Host rule in the interface specification, checked by the testbench's
       host model.
     - ``space``, ``protocol``, model run ``late_destage``
   * - R2-5
     - Copies accepted before a core reset land after it over new data, and
       an old fence completes a new batch.
     - high
     - Copy engine reset with ``rst_n`` and drained before release
       (integration notes). The word is cleared before every fence.
     - ``resets``, ``fences``, model run ``copy_after_reset``
   * - R2-6
     - After a reset of one domain the core runs with cleared bases, or a
       lite reset contradicts the plan.
     - medium
     - The core has its own enable, set only by CTRL.enable = 1 when idle.
       Core reset clears it, lite reset leaves it.
     - ``resets``

Changes after the reviews
-------------------------

Changes to the plan made during the implementation are entered here with
the failing case that asked for them.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's first placement holds 14,770 flops. With the 12 top chains
       of the plan each chain of the core clock holds 1,313 flops, over the
       limit of 600.
     - high
     - 32 top chains, 80 scan ports in all (chains 0 to 31 the top's, 32 +
       12k to 43 + 12k slice k's).
     - ``make scan-top`` (longest chain and count)
   * - C2
     - A bad index entry is written invalid, but its location cannot be
       trusted, so the plan leaves open what happens to its segment's live
       count.
     - low
     - The count is left alone. The segment can't be emptied, stays CLEANING
       with ERROR.victim_not_empty when cleaned, and is lost until the next
       core reset.
     - ``protocol``
   * - C3
     - The plan frees a CLEANING segment by a sweep of all 4,096 table rows
       at the lowest priority. Under the sustained load a round took about
       5,500 cycles, most WRITEs were answered NO_SPACE, and the workload
       missed its rates.
     - high
     - The sweep wraps at SEGMENT_LIMIT and takes a table cycle at least
       every 7 cycles. Worst case from count 0 to FREE is stated in the plan.
     - ``workload``
   * - F1
     - Found after the RTL freeze by the contention_slow run. A segment
       sealed and closed waits for its summary write in a four-place ring.
       When it is stored below the ring's head, the SEAL search takes its
       distance from the head in three bits, misses it, and sends a second
       SEAL to the live table, which still reads OPEN and answers OK.
     - high
     - The distance wraps in two bits, as the pointers do. The rule of the
       specification is unchanged, so the protocol models were not run
       again. The cleaner's fence wish and its check of held summary beats
       had the same expression and were mended with it. The held-beat
       check's old form fails summary_errors. The fence wish's old form
       only delays a fence, which no run can tell at the ports.
     - ``contention_slow``, ``summary_errors``
   * - F2
     - Found after the RTL freeze by the reset-order test on the release
       1.1 netlists. With ``rst_n`` released from an unknown start before
       any ``lite_rst_n``, the core takes enable toggles from lite-domain
       flops that no reset has reached, and five control outputs of the
       final netlist turn unknown when the initialisation ends.
     - high
     - The core reset also resets the lite domain and the CSRs
       (``bist_status_rst`` into the first lite stage, ``lite_block`` and
       ``csr_rst``), reviewed as R3-1 to R3-5. A metal-only ECO in release
       1.2, part of the RTL from release 1.3. Every bench run, coverage and
       mutants were run again on the changed RTL.
     - ``reset-order``, ``reset-order-bad``, ``reset-order-bad-rtl``,
       ``resets``
   * - F3
     - A timed-out fence's late write, landing after the zero write of the
       later batch that reuses its number, was taken as that batch's
       completion, so the batch's relocations committed and cleaner
       segments were sealed while its copies were still queued (the copy
       engine may complete an abandoned fence at any time).
     - high
     - A timed-out fence's number is held until read back, and no fence
       reuses a held number. A late write that no poll sees leaves its
       number held until a core reset, and with all 63 held the cleaner
       stops (integration notes, copy engine).
     - ``fences``, held fence case, and the protocol model

Review of the reset change
--------------------------

Release 1.2 changes the reset architecture: the core reset also resets the
lite domain (interface specification, section "Resets, enable and BIST").
The change was reviewed the same way, by a reader who had only the
requirements, the plan and the change, and who worked each case cycle by
cycle with its own simulations of the RTL and of the ECO's netlist. The
first version took the core reset's last copy (``bist_status_rst``) into the
first lite stage and ``lite_block`` only. Every case below was accepted.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - ``rst_n`` low for the minimum 4 cycles gives the lite pipeline only
       two lite edges. ``lite_block`` falls one lite cycle before
       ``csr_rst`` first acts, so the AXI4-Lite readies show their old
       state, a write is taken and then erased by the CSR reset, and its B
       response never comes.
     - high
     - ``csr_rst`` also takes ``bist_status_rst`` directly, so the CSRs are
       reset before ``lite_block`` falls. A second NAND2 spare.
     - ``reset-order``, minimum-width cases
   * - R3-2
     - ``rst_n`` alone from power-up, 4 cycles: the core leaves reset one or
       two cycles before ``csr_rst`` masks the toggles, takes an unknown
       toggle, and the five control outputs turn unknown after
       initialisation, as in release 1.1.
     - high
     - As R3-1: the mask holds until the core has left reset.
     - ``reset-order`` core_only, 4 cycles
   * - R3-3
     - A CTRL write taken while ``rst_n`` is low, before the readies fall,
       reaches the core as an event after its reset, so the core enables
       itself with the reset values of the load fields while CTRL reads 0.
     - medium
     - As R3-1, and the specification requires the AXI4-Lite master to be
       idle while ``rst_n`` is low, or to be reset with it.
     - ``reset-order``, access during the reset
   * - R3-4
     - The interface specification gave cycle counts for the CSR reset and
       the return of the AXI4-Lite port that the design does not meet.
     - low
     - The counts are those measured by the reset-order test.
     - ``reset-order``, RESET TIMING lines
   * - R3-5
     - The reset-order test realigned every pulse to a lite edge, so a
       4-cycle ``rst_n`` came out as 6, one lite phase only, and no AXI4-Lite
       access near a core reset. It passed the first version.
     - medium
     - 4- and 5-cycle pulses at both lite phases, and AXI4-Lite writes
       during and right after a core reset. The first version is kept as a
       case that the test must refuse.
     - ``reset-order-bad-rtl``
   * - R4-1
     - The plan's Clocking section named clock gates behind a wrapper, but
       the RTL of releases 1.0 to 1.4 had none: every register and SRAM was
       clocked on every cycle, and the engine drew 287.2 mW on the
       workload (make-signoff-6), 87 mW of it the SRAMs' clock pins, which
       draw the same energy whether enabled or not.
     - medium
     - After the freeze, the RTL gained a clock-gate wrapper with its test
       enable on ``scan_enable``, a gate for each SRAM opened by its chip
       enable, and gates on the register banks that load on an enable
       (``runs/power_15.rst``).
     - every bench run with 1.4's figures, coverage and mutants, sign-off's
       rtl check (after the gated banks moved to packed arrays), the own
       checks and release 1.5 (``runs/make_signoff_7.rst``)
