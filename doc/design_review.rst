Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
fault below was shown with a failing case, and the plan carries its fix.
A second reading of the plan added S1 to S3, and later the cases S4 to S7
(Cases of the second reading). The last column names the testbench run
(``+test=NAME`` of the top-level testbench), the model or the flow check
that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Top utilization counted as the top's own cells over the core less the
       partitions. 52% then leaves a strip of about 8 um, too small for the
       west pin column, the east-west buses and the TLB macros.
     - Utilization counts cells and macros over the core, with the
       partitions as macros. The top is about 412 x 199 um.
     - floorplan script output, and the CI floorplan check on the placed
       databases
   * - R2
     - high
     - A unit-stride 64-bit load puts four elements in one bank. Later beats
       waited behind its retries and returned in 14 and 17 cycles.
     - Bank bits and n are formed in the acceptance cycle, and ``seq_ready``
       stays low n-1 cycles. The compare moved into the macro output cycle,
       so a four-way beat returns its last element in cycle 11.
     - ``+test=latency``, and ``hit_latency_cycles`` of ``+test=workload``
   * - R3
     - medium
     - TLB macros turned R90 put their M4 supply stripes parallel to M5, out
       of reach of straps.
     - R0 or MY only, pin edge toward the logic, M5 straps across.
     - CI floorplan check (orientation), signoff macros and grid items
   * - R4
     - high
     - Four byte stores to one word lost bytes, and a load right behind a
       store read stale data.
     - Write buffer, and forwarding of the newest bytes from the pipeline
       and the write buffer.
     - ``+test=latency``, bank pipeline model
   * - R5
     - high
     - After a fill, a new access overtook older elements of the same line
       in the miss queue.
     - A line stays pending until its last queued element replays. New
       accesses are checked against the miss queue.
     - ``+test=miss``, bank pipeline model
   * - R6
     - high
     - A core reset in mid-traffic left L2 waiting for a write beat, a stale
       credit and a walk.
     - ``rst_n`` resets the L2 and walker far ends too, as the integration
       notes state.
     - ``+test=reset_core``, L2 link model
   * - R7
     - high
     - Valid and dirty bits in SRAM came up random, with false hits and
       unknown outputs after reset.
     - Valid and dirty bits and TLB valid bits are flops. Invalidate takes
       one cycle, and an outstanding walk refills nothing after it.
     - four-state check, ``+test=random_start``, ``+test=tlb``
   * - R8
     - medium
     - A core reset during a counter read cleared the core side of the
       handshake.
     - Handshake and snapshot flops are reset by ``presetn`` only.
     - ``+test=reset_core``
   * - R9
     - high
     - ``seq_ready`` from a flop and grants two cycles after acceptance gave
       one beat every three cycles.
     - Two-entry request queue and the owed-cycle count of the issue
       schedule.
     - ``conflict_free_elements_per_kcycle`` of ``+test=workload``
   * - R10
     - high
     - Fill writes, victim reads and replays took the macro slot of an
       accepted hit, or starved.
     - Bank work uses cycles with no element, or slot tokens granted by
       ``vmu_request``.
     - ``+test=miss``, bank pipeline model
   * - R11
     - medium
     - Each store blocked a read slot, so a store stream ran at two elements
       a cycle.
     - The write buffer drains into macros that the current access leaves
       free, and a 64-bit store reads only the tags. A narrow store beat
       owes two issue cycles per element in its bank, so a stream of
       narrow stores still runs at two elements a cycle. That part is
       open.
     - ``+test=latency``, ``+test=store_rate``
   * - S1
     - high
     - A buffered store to line A survived the replacement of A by B, later
       returned A's data for B and overwrote B's word.
     - The victim's valid bit is cleared when it is chosen. The victim read
       merges the write buffer's entries for the line and drops them.
     - ``+test=review2`` (case 1), bank pipeline model
   * - S2
     - high
     - Two banks replayed loads for the same lane in one gap, and one result
       was lost.
     - A token grants the replay to one bank, in rotation. Other banks use
       it for work that returns nothing.
     - ``+test=review2`` (case 2), bank pipeline model
   * - S3
     - high
     - A micro-TLB stall shifted accepted beats onto a fill slot, and a beat
       accepted after the stall waited behind earlier retries.
     - Slot tokens travel with the beats through the request queue. The
       owed count keeps ``seq_ready`` low until queued beats and their
       retries have issued.
     - ``+test=review2`` (case 3), bank pipeline model

Cases of the second reading
---------------------------

These cases were worked through the plan after the RTL existed, and each
was then run on it. The outcome is one of fixed, already handled or open.
Each case also runs alone as ``+test=review4``, ``review5`` or ``review6``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - id
     - case
     - outcome
     - covered by
   * - S4
     - The miss queue allocates in order. Loads reach bank 0 as PA 0x0000,
       0x4000, 0x8000, 0x0008 and 0x4008 before any fill returns, so three
       lines meet in set 0, which has two ways.
     - Already handled. The first two lines take both ways, and the third
       waits at the head of the allocation order, because every way of the
       set is held by a line buffer. The replays of the first two lines do
       not depend on allocation, so their buffers are released and the
       third line is fetched. Two reads are out while the fills are held,
       and the five elements complete after three L2 reads.
     - ``+test=review2`` (case 4), three rounds: fills held, the fourth
       element a store, fills not held
   * - S5
     - Misses whose victims are all dirty take every line buffer
       (``LINE_BUFFERS`` is 2). Both ways of sets 1 to 3 of bank 0 are
       dirty, and one miss goes to each set.
     - Already handled. Each buffer writes its victim back before its read,
       two reads are out while the fills are held, and the third miss waits
       for a buffer. All three complete after three write-backs, also with
       L2 credits returned up to 40 cycles late.
     - ``+test=review2`` (case 5), two rounds
   * - S6
     - A store takes a page fault: the walk that the store beat itself
       starts is answered with ``ptw_rsp_fault``.
     - Settled in the interface. The element returns on its own lane with
       the beat's tag, ``rf_fault`` set and zero data, and it writes nothing
       to memory. The interface (Translation and faults) now states that a
       return with ``rf_fault`` set writes no register and is a fault report
       only, and that a store element that has returned without
       ``rf_fault`` can no longer fault. The RTL reports as defined.
     - ``+test=review2`` (case 6), eight store beats: unit-stride and
       strided beats on the faulting page, indexed beats with one element
       on it, each followed by a store that finds the fault in the
       micro-TLB and returns at hit timing
   * - S7
     - Sign-off's mutation test left miss-queue entries 14 and 15 of 16
       unreached: the hold margin counted 11 elements that can still join a
       bank's queue after ``hold_req`` rises, with two counted twice.
     - Fixed. At most 9 elements join after ``hold_req`` rises (3 issued,
       2 issue cycles owed, 4 from the last beat accepted), so
       ``MISS_ENTRIES`` is 14 and ``HOLD_MARGIN`` 10. ``hold_req`` still
       rises at 5 entries, and the worst case fills exactly 14.
     - ``+test=review2+queue+tail`` (seed 12) with the queue probe of
       ``make -C model queue-depth``, which peaks at 14 entries with 9
       arrivals after ``hold_req``; 13 and 9, or 14 and 9, trip the
       ``queue_overflow`` assertion
