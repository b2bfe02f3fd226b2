Gyor-VMU verification
=====================

We verify both levels with one self-checking testbench, ``tb/gyor_vmu_tb.sv``,
which instantiates ``gyor_vmu`` as ``dut`` with models of L2 (one link per
bank), the page walker and an APB master. Every element that a beat accepts is
performed at once in the reference model (``tb/vmu_ref_pkg.sv``) in beat and
lane order. The reference then judges each return (lane, tag, data, fault), the
cycle of every return that the Gyor-VMU interface fixes (Hit timing), the
spacing of accepted beats (Acceptance), the counters, and the contents of L2
after a final flush. The models check their own side of each protocol: credits,
write beat pairs, read ids, walker handshakes and APB responses.

The L2 model fails a request whose id names no line buffer. Its responses carry
the request's id in the low ``BUFFER_ID_BITS`` bits of ``l2_rsp_id``, and the
bits above them are drawn at random for every beat, which the interface allows
because a bank does not read them. The L2 responder of ``tb/fourstate_tb.sv``
does the same. It runs on the netlist that Yosys elaborates, which keeps no
package, so it takes both widths from the design's nets.

The partition is tested where it stands, as ``dut.u_bank0``, by the same runs.
The partition's configuration lists them in its own bench section. Two more
pieces sit beside the sign-off bench: checks of the partitions' line state and
miss queue, bound into all four partitions (Partition checks), and a bench of
``vmu_apb`` alone for what the ports cannot reach, counter wrap and the timing
of COUNT_EN (Register bench). Both run in ``tb/bad_inputs.sh``, which
``make bench-bad`` calls.

Runs
----

A run is selected with ``+test=NAME +seed=N``. Several names joined by ``+`` run
one after another in one run, each after both resets, with the bench's settings
back at their defaults and L2 keeping its contents. This keeps the run count
within the twelve that ``signoff`` allows.

=================================== ==========================================================================
run                                 what it checks
=================================== ==========================================================================
``workload``, seed 1                1100 conflict-free hit beats back to back (throughput figure), then a mix
                                    of loads, stores, misses, faults and misaligned elements with counter
                                    reads and a TLB invalidate; hit latency figure
``latency+wbuf+store_rate``, seed 2 acceptance spacing for every n, store-to-load forwarding at distances 1 to
                                    6 for every size, same-bank store beats, 64-bit stores every cycle; then
                                    the write-buffer hold and the store throughput (see below)
``miss``, seed 3                    stores and loads to a line while its fill returns, dirty evictions under
                                    a full-rate hit stream
``tlb``, seed 4                     page and permission faults, an invalidate while a walk is out, replacement
                                    in both TLBs, invalidates in traffic
``review2+queue+tail``, seed 12     cases 1 to 6 of the second design review; then bank 0's miss queue filled to 14
                                    entries of one line with stores and loads on the same words, and store
                                    hits that queue on a full write buffer and whose line is evicted before
                                    they replay; then a load of a line that reaches S4 as the last entry of
                                    the line's chain leaves S5, for chains ending in entries 2, 3, 6 and 7
``modes``, seed 5                   every address mode and size, changing inputs while ``seq_ready`` is low,
                                    wrap at 2^39
``reset_core+testmode``, seed 6     ``rst_n`` in traffic with fills and a walk out, counter reads across it,
                                    both resets at their minimum length; then the same in test mode, where the
                                    transfer outputs must be low while ``rst_n`` is low and ``seq_ready`` must
                                    rise by the second ``clk`` edge (top only)
``reset_apb``, seed 7               register map and ``apb_pslverr``, COUNT_EN, flushes in traffic, a flush
                                    ended by ``rst_n``, ``presetn`` alone, COUNT_EN written as the first
                                    access after ``presetn``
``random_start``, seed 8            resets of each kind in traffic from a random power-up state
``models``, seed 9                  counterexamples of the Murphi models at full size
``sweep``, seed 10                  TLB walks predicted one by one, flushes over both ways of every set
``random``, seed 11                 random traffic with 30% misses, slow and fast L2, few credits
=================================== ==========================================================================

Each run takes under 2 s of the 10 s budget. The cases of the second reading
and the COUNT_EN part of ``reset_apb`` also run alone, as ``review4``,
``review5``, ``review6`` and ``count_en``, for the bad inputs below.

Every reset that the bench drives is checked against its minimum length in
the Gyor-VMU interface (Resets): 4 ``clk`` cycles for ``rst_n``, and 6 cycles of
the slower clock for ``presetn``. A shorter pulse fails the run. The
partitions' reset stage, which makes the banks enter and leave reset one edge
after the top, leaves the minimum of ``rst_n`` at 4 cycles, and
``reset_core+testmode`` and ``random_start`` pass with it at both levels
(``build/tb2/top`` and ``build/tb2/bank``).

Bad inputs
~~~~~~~~~~

``tb/bad_inputs.sh [OUT]`` first builds the bench with the partition checks
and passes all twelve runs on the RTL as it stands. It then shows each check
rejecting a bad input. Faults in the RTL are put into copies of the files, each
turned on by its own plusarg, so that one build serves every case, and the copy
with no plusarg passes ``review2+queue+tail``.

================================== ========================================= ===================================
bad input                          run                                       rejected by
================================== ========================================= ===================================
test mode, port held low           ``testmode`` seed 6                       reset check of the transfer outputs
``rst_n`` one cycle short          ``reset_core`` seed 6, ``+reset_short``   reset length check
model draws through ``inout``      ``miss`` seed 3                           stuck random streams
write-buffer hold tied off         ``wbuf`` seed 2                           hit timing
dirty bits kept through reset      ``random_start`` seed 8                   a dirty way is valid
fill valid one pair early          ``miss`` seed 3                           no valid bit on a pending fill
victim way already held            ``miss`` seed 3                           one line buffer per way
victim way already held            ``review4`` seed 12, partition checks off case 4, L2 reads
dirty victim taken as clean        ``review5`` seed 12                       case 5, write-backs
entry its own predecessor          ``miss`` seed 3                           chain links
second head on one line            ``miss`` seed 3                           one head per line
two entries behind one             ``random`` seed 11                        chains do not fork
store passes a faulting page       ``review6`` seed 12                       case 6, the fault return is missing
first write after ``presetn`` lost ``count_en`` seed 7                       COUNT_EN after ``presetn``
counters saturate                  register bench ``wrap``                   wrap
COUNT_EN four cycles late          register bench ``count_en``               COUNT_EN timing
old check of ``l2_rsp_id``         ``miss`` seed 3                           the top's assertion stops the run
================================== ========================================= ===================================

A faulty run is given ``+verilator+error+limit+1000``, so that it goes on past
the assertions in the RTL and the bench's own message is printed. A good run
must end in BENCH PASS with no error at all.

The old check of ``l2_rsp_id`` is the top's assertion in the form that compared
all three bits of each response id with ``LINE_BUFFERS``. It is built on its own
copy of ``rtl/gyor_vmu.sv`` and run with no error limit. The run must exit with
an error, the log must name a failed assertion on that line of the copy, and no
BENCH line may be printed, so the assertion alone stopped it.

With ``rst_n`` held 3 cycles, the reset length check is the only failure: the
transfer outputs are low from the third edge, ``seq_ready`` rises in time and no
element is lost, so this RTL tolerates a reset one cycle short. The interface
does not promise that, and the bench treats it as a fault of the stimulus.

Partition checks
~~~~~~~~~~~~~~~~

``tb/vmu_bank_checks.sv`` binds two checkers into every partition, one into
``bank_lines`` and one into ``bank_miss``. Each starts at the partition's first
reset and reports through the bench's ``fail``. ``+bank_checks_off`` turns them
off for a bad input whose own check comes later.

==================================== ===================================================================
check                                reason in the Gyor-VMU plan (Bank organisation)
==================================== ===================================================================
a dirty way is valid                 the dirty bit is set by a store hit and cleared with the victim's
                                     write-back decision, which reads it in the cycle after the choice,
                                     so the only dirty and invalid way is one in that cycle
no valid bit on a pending fill       a victim's valid bit is cleared when it is chosen, and the fill
                                     sets it after its last pair, so a way held by a line buffer before
                                     its replays is invalid
one line buffer per way              the victim is never a way that another line buffer holds
chain links                          an element that misses joins the queue behind the earlier
                                     elements of its line, so each link names a queued element of the
                                     same line
one head per line                    only the oldest element of a line can replay or allocate
chains do not fork                   elements of a line replay in queue order
==================================== ===================================================================

The checks are not part of the sign-off bench. Sign-off rejects a bench that
reaches inside the design (``design`` check, item ``bench/inside``, which
named both ``bind`` statements when they stood in ``tb/gyor_vmu_tb.sv``), and
its mutant build flattens the partition, so that ``bank_lines`` and
``bank_miss`` no longer exist as modules and a bound check has nowhere to go.
They therefore cannot raise the mutant figures (Mutants).

Register bench
~~~~~~~~~~~~~~

``tb/vmu_apb_tb.sv`` drives ``vmu_apb`` with its reset synchronizers, the
bench's APB master and event inputs of its own. It reaches into the module,
which the sign-off bench must not, to preset the counters and to watch the
CTRL flop.

* ``wrap``: in eight rounds, each counter is set to within 40 counts of 2^32
  (all ones in the last round) and counts on through zero with random events,
  20 to 60 cycles. The three counters read back as their start plus the events,
  modulo 2^32.
* ``count_en``: one hit a cycle, and in 24 rounds ``presetn`` at its minimum
  length at a random point, then COUNT_EN written as the first access after
  it. The hit counter must move at no more than 3 ``clk`` edges after the
  CTRL flop is cleared, must first move within 3 edges after the write sets
  it, and must move at every edge in between while COUNT_EN is 1. ``presetn``
  must leave the counter's value as it was. In every round of seed 1 the
  counter moved at 2 edges after the clear and first moved at the third edge
  after the write.

A 32-bit counter cannot wrap in a bench run, so the sign-off bench has no
wrap test. It checks COUNT_EN after ``presetn`` at the ports: ``count_en``
(in ``reset_apb``) drops ``presetn`` for its minimum length at a random
point, writes COUNT_EN as the first access and then holds the counters to the
reference over 50 hit beats, in four rounds.

Write-buffer hold
~~~~~~~~~~~~~~~~~

The issue stage keeps an upper bound of each bank's write-buffer words and
holds a narrow store beat until its stores fit (Gyor-VMU plan, Issue
schedule). The hold cannot be seen at the ports while it works. When it
fails, a narrow store finds the buffer full and joins the miss queue as a hit,
and the loads of its line behind it return in cycles 15 and 20 of their beats
instead of 8.

``wbuf`` builds that sequence on purpose, after warming four pages so that
every element hits and no bank has miss work. For each bank, each starting
lane of the 64-bit store beat and each of eight variants it sends, back to
back:

* one or two 64-bit store beats to one macro pair of the bank,
* none, one or two load beats with 1 to 4 elements on that pair, from the same
  starting lane and wrapping, the other lanes in other banks,
* a narrow store beat (1, 2 or 4 bytes) with three or four stores on the same
  pair of one line,
* a load of the stored words and a load of four words of the line.

That is 128 cases. The reference holds every return to hit timing and checks
its data, and ``send_checked`` checks that each beat is taken as many cycles
after the one before as that one owes. A bound that misses a bank's stores is
too low only when the narrow beat follows the 64-bit stores directly, and one
that drains in the wrong cycles only after several loads on the pair, so every
bank gets both orders.

Note that the Gyor-VMU interface counts a load queued behind a waiting store as
a miss, so a late return after an overflow is not by itself a breach of the
interface. The reference treats every element to a warm line as a hit, and
``wbuf`` relies on the plan's rule that the buffer never fills while no bank
has miss work. The cases that the plan leaves open (a beat with a faulting
element, a bank with fills or replays) are not tested, because the bench would
flag returns that the interface allows.

Store throughput
~~~~~~~~~~~~~~~~

``store_rate`` warms four pages (256 lines, every set of every bank) and then
sends store hits back to back, 1000 beats for each pattern below. Each rate is
the number of elements accepted in the 1000 cycles from the first acceptance,
in the same way as the load figure. The strided beats have stride 64 and mask
``4'hf``, so their four elements fall in four banks. The indexed beats carry two
elements in two different banks. The lowest strided rate of sizes 0 to 2 is
printed as ``FIGURE conflict_free_store_elements_per_kcycle``, which sign-off
compares with its goal of 4000, and the others are printed as plain lines.
A low rate is not a failure of the run. The reference checks the acceptance
spacing of every beat as in the other runs. Every word of the four pages is
then loaded at hit timing, and L2 is compared with the reference after the
final flush.

================ ======================= =========================
beats            size                    elements per 1000 cycles
================ ======================= =========================
strided, n = 1   1, 2 and 4 bytes        2000
strided, n = 1   8 bytes                 4000
indexed, n = 1   1, 2 and 4 bytes        1000
================ ======================= =========================

A narrow store beat owes 2n issue cycles (``rtl/vmu_request.sv``), so a
conflict-free beat of narrow stores is taken every second cycle and the
figure is 2000, half of the goal. A 64-bit store beat owes n cycles and is
taken every cycle.

Why 14 entries
~~~~~~~~~~~~~~

``hold_req`` rises in the cycle after an element brings the miss queue to 5
entries. At that point three elements are past the issue stage, and a beat
accepted in the same cycle can owe at most 6 issue cycles, because
``seq_ready`` is high only while at most 2 are owed. So at most 9 more elements
can arrive, and the queue never holds more than 14. We measured a peak of 14
over every variant of ``queue_chain``. With 16 entries and a margin of 12,
entries 14 and 15 were never used. The Gyor-VMU plan (Hold margin) now derives
the same 14 and sizes the queue to it, with ``MISS_ENTRIES`` 14 and
``HOLD_MARGIN`` 10, so that every entry can be reached. A full queue is then
legal, and the assertion in ``bank_miss`` that no element enters a full queue
guards the bound, so the partition checks carry no occupancy check of their
own.

Coverage
--------

Figures from ``signoff run signoff/gyor_vmu.toml --only coverage --out
build/cov/top`` and ``signoff run signoff/vmu_bank.toml --only coverage --out
build/cov/bank``, all runs together.

================================ ============== ================= ============= =================
bench                            top lines      top branches      bank lines    bank branches
================================ ============== ================= ============= =================
before the new runs              99.31%         97.80%            98.82%        97.85%
with ``queue`` and ``testmode``  99.83%         99.00% (494/499)  99.70%        98.77% (321/325)
with the models' draws fixed     99.83%         99.40% (496/499)  99.70%        99.08% (322/325)
with ``wbuf`` and ``tail``       99.49%         99.01% (500/505)  99.11%        98.46% (320/325)
================================ ============== ================= ============= =================

Lines are 1148 of 1150 at the top and 672 of 674 in the partition in the
second and third rows. The last row comes from ``signoff run
signoff/gyor_vmu.toml --only coverage --out build/wbtest/top_cov`` and the same
for ``vmu_bank`` into ``build/wbtest/bank_cov``, with the write-buffer hold in
the RTL. Its lines are 1172 of 1178 and 668 of 674. The top gained the hold's
points, and both levels lost a replay that fails (``bank_miss.sv:336`` to
``339``), as described under Open items.

Coverage was not run again for the partition checks, the cases of the
second reading or the queue of 14 entries.

One point is excluded: the ``default`` arm of ``link_state`` in ``bank_link``,
whose 3-bit register is only ever loaded with the six ``LINK_`` codes. Three
points remain open:

* ``bank_lines.sv:384``, a flush line buffer whose victim is clean. The walk
  allocates only for a way that it read valid and dirty, and only a line buffer
  holding that way can clear the bit, which sends the walk back to read again.
  We leave it unexcluded because the line's other arm is taken.
* ``bank_miss.sv:338`` (else), a replay that hits and does not complete. Loads
  that hit always complete, and a store replays only with two free write-buffer
  entries, of which the element ahead of it can take one.
* ``bank_link.sv:160`` (else), the first write beat waiting for a credit. It is
  reachable, but no run of the coverage build reaches it.
* ``bank_miss.sv:336`` (if) and ``338`` (both arms), a replay that does not
  complete. It is reachable, but no run now reaches it (see Open items).

Mutants
-------

The last two rows come from ``signoff run signoff/gyor_vmu.toml -j 4 --only
lock,design,bench,mutants --out build/tb2/top`` and ``signoff run
signoff/vmu_bank.toml -j 4 --only lock,design,bench,mutants --out
build/tb2/bank``, on the RTL of commit f201e61 (the partitions' reset stage,
the queue of 14 entries and a margin of 10) with the cases of the second
reading in ``review2``. Both bench checks passed all twelve runs, and a run
before that commit, with the same queue in the working copy, gave the same
figures. The rows above them are
the earlier figures, from ``build/wbtest/top_mut2``, ``build/wbtest/bank_mut``
and ``build/wbtest/bank_mut2``.

================================== ======================== ========================
bench and RTL                      all modules (bar 26/30)  control (bar 14/20)
================================== ======================== ========================
top, before the draws were fixed   26 of 30, 86.7%          18 of 20, 90%
partition, same                    24 of 30, 80%            18 of 20, 90%
top, with ``wbuf`` and ``tail``    28 of 30, 93.3%          18 of 20, 90%
partition, with ``wbuf`` only      23 of 30, 76.7%          18 of 20, 90%
partition, with ``wbuf``, ``tail`` 24 of 30, 80%            18 of 20, 90%
top, queue of 14                   28 of 30, 93.3%          19 of 20, 95%
partition, queue of 14             27 of 30, 90%            19 of 20, 95%
================================== ======================== ========================

The partition now meets its bar. The three survivors in entries 14 and 15
went with the entries, and their draws fell on logic that the runs reach.
Three survivors are left, and none can be caught at the ports of the top:

* ``rsp_tag`` bit 3 inverted while ``load_done`` is low changes the tag only
  while ``rsp_valid`` is low, and ``vmu_return`` masks it with the valid bit.
  The plan does not say what ``rsp_tag`` holds between returns, so no check
  of the partition can claim it either.
* The lost reset of the dirty bits only leaves bits set on invalid ways, and a
  fill clears a way's dirty bit in the cycle that sets its valid bit. The
  partition check that a dirty way is valid catches it (bad input
  ``dirty_reset``).
* ``fill_last`` one pair early sets a filling line's valid bit while its miss
  entries still make every access to it queue, so nothing reads the last pair
  early. The partition check that no valid bit is set on a pending fill
  catches it (bad input ``fill_early``).

The partition checks cannot count here, because sign-off's mutant build
flattens ``vmu_bank`` (Partition checks). The control survivor is the arm
``LB_CHOSEN`` of ``victim_unsent`` never taken, as before.

The top's two survivors in all modules are ``u_apb.count[62]`` stuck at 0,
which is bit 30 of MISS_COUNT and needs 2^30 misses, and ``q_lb[s5_index]``
stuck at 1 in ``u_bank1.u_miss``, both as before. The register bench's wrap
test would catch the first, but it is not part of sign-off's bench. The new
control survivor is ``walk_way == w[0]`` stuck at 1 in the valid-bit update of
``u_bank1.u_lines``, so that the flush walk clears both ways of a set when it
acts on one. Acting on way 1 then also clears way 0, which the walk has
already passed. That loses data only when way 0 was filled and stored to
after the walk passed it and before the walk acts on way 1, which can happen
while the walk waits for a line buffer at a dirty way 1. No run reaches that
window.

Open items
----------

* ``latency`` seed 2 failed once the models drew at random: bank 0's write
  buffer filled under a narrow store beat and the loads of its line missed
  their hit cycle. The issue stage now holds such a beat (Gyor-VMU plan, Issue
  schedule), all twelve runs pass at both levels (``--only lock,design,bench``
  into ``build/wbtest/top_bench`` and ``build/wbtest/bank_bench``), and both
  mutant checks run.
* Since the hold, no run makes a store queue on a full write buffer, so a
  replay that fails (``bank_miss.sv:336`` to ``339``) is not reached. The store
  retries of ``queue`` still see their line evicted, but none of their stores
  queues any more. Reaching it again needs miss work in the bank or a faulting element in
  the narrow beat, and the bench would then have to know that the loads behind
  the store are misses.
* The partition's mutant check meets its bar, 27 of 30, and passes with no
  pending row. Two of its three survivors are caught only by the partition
  checks, outside sign-off.
* The partition checks and the register bench run only in
  ``tb/bad_inputs.sh``, which ``make ci`` does not call. On a loaded build
  machine the script took 16 minutes, most of it in its three bench builds.
* The interface leaves open whether the register file writes a fault's return
  (design review, S6). The bench checks what it defines.
* A flush walk that waits at a dirty way 1 while way 0 of the same set is
  refilled and stored to is not reached by any run (top control survivor
  under Mutants).
* The partitions' reset stage is seen at the ports only through its effects:
  the transfer outputs are low from the third edge, and a beat offered right
  after the reset completes. That the banks enter reset at the fourth edge is
  not checked.
* A run's random sequence differs between builds: the coverage build passes
  ``latency`` seed 2. Causes we found are the models writing what the monitor
  reads at the same edge, ``{$urandom, $urandom}``, whose C++ leaves the order
  open, and tests that draw twice in one expression.
