Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
fault below was shown with a failing case, and the plan carries its fix.
A second reading of the plan added S1 to S3. The last column names the
testbench run (``+test=NAME`` of the top-level testbench) or the flow run
that covers each case.

========= ======== =============================================== ================================================ ==========================================
id        severity failing case                                    fix                                              covered by
========= ======== =============================================== ================================================ ==========================================
R1        high     Top utilization counted as the top's own cells  Utilization counts cells and macros over the     floorplan script output; CI floorplan
                   over the core less the partitions: 52% leaves a  core, with the partitions as macros. The top is  check on the placed databases
                   strip of about 8 um, too small for the west pin  about 412 x 199 um
                   column, the east-west buses and the TLB macros
R2        high     A unit-stride 64-bit load puts four elements in  Bank bits and n are formed in the acceptance     ``+test=latency``; ``hit_latency_cycles``
                   one bank; later beats waited behind its retries  cycle and ``seq_ready`` stays low n-1 cycles.    of ``+test=workload``
                   and returned in 14 and 17 cycles                 The compare moved into the macro output cycle,
                                                                    so a four-way beat returns its last element in
                                                                    cycle 11
R3        medium   TLB macros turned R90 put their M4 supply        R0 or MY only, pin edge toward the logic, M5     CI floorplan check (orientation); signoff
                   stripes parallel to M5, out of reach of straps   straps across                                    macros and grid items
R4        high     Four byte stores to one word lost bytes, and a   Write buffer, and forwarding of the newest       ``+test=forwarding``
                   load right behind a store read stale data        bytes from the pipeline and the write buffer
R5        high     After a fill, a new access overtook older        A line stays pending until its last queued       ``+test=missorder``; bank pipeline model
                   elements of the same line in the miss queue      element replays; new accesses are checked
                                                                    against the miss queue
R6        high     A core reset in mid-traffic left L2 waiting for  ``rst_n`` resets the L2 and walker far ends too,  ``+test=reset_core``
                   a write beat, a stale credit and a walk          as the integration notes state
R7        high     Valid and dirty bits in SRAM came up random:     Valid and dirty bits and TLB valid bits are      four-state check; gate simulation from
                   false hits and unknown outputs after reset       flops; invalidate takes one cycle; an            random starts; ``+test=tlb``
                                                                    outstanding walk refills nothing after it
R8        medium   A core reset during a counter read cleared the   Handshake and snapshot flops reset by            ``+test=reset_apb``
                   core side of the handshake                       ``presetn`` only
R9        high     ``seq_ready`` from a flop and grants two cycles  Two-entry request queue and the owed-cycle       ``conflict_free_elements_per_kcycle`` of
                   after acceptance gave one beat every 3 cycles    count of the issue schedule                      ``+test=workload``
R10       high     Fill writes, victim reads and replays took the   Bank work uses cycles with no element, or slot   ``+test=fill_under_hits``; bank pipeline
                   macro slot of an accepted hit, or starved        tokens granted by ``vmu_request``                model
R11       medium   Each store blocked a read slot, so a store       The write buffer drains into macros that the     ``+test=store_stream``
                   stream ran at two elements a cycle               current access leaves free; a 64-bit store
                                                                    reads only the tags
S1        high     A buffered store to line A survived the          The victim's valid bit is cleared when it is     ``+test=review2`` (case 1); bank pipeline
                   replacement of A by B and later returned A's     chosen; the victim read merges the write         model
                   data for B and overwrote B's word                buffer's entries for the line and drops them
S2        high     Two banks replayed loads for the same lane in    A token grants the replay to one bank, in        ``+test=review2`` (case 2); bank pipeline
                   one gap, and one result was lost                 rotation; other banks use it for work that       model
                                                                    returns nothing
S3        high     A micro-TLB stall shifted accepted beats onto    Slot tokens travel with the beats through the    ``+test=review2`` (case 3)
                   a fill slot, and a beat accepted after the stall request queue; the owed count keeps
                   waited behind earlier retries                    ``seq_ready`` low until queued beats and their
                                                                    retries have issued
========= ======== =============================================== ================================================ ==========================================
