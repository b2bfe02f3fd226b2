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

The partition is tested where it stands, as ``dut.u_bank0``, by the same runs.
The partition's configuration lists them in its own bench section.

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
``latency+wbuf``, seed 2            acceptance spacing for every n, store-to-load forwarding at distances 1 to
                                    6 for every size, same-bank store beats, 64-bit stores every cycle; then
                                    the write-buffer hold (see below)
``miss``, seed 3                    stores and loads to a line while its fill returns, dirty evictions under
                                    a full-rate hit stream
``tlb``, seed 4                     page and permission faults, an invalidate while a walk is out, replacement
                                    in both TLBs, invalidates in traffic
``review2+queue+tail``, seed 12     cases of the second design review; then bank 0's miss queue filled to 14
                                    entries of one line with stores and loads on the same words, and store
                                    hits that queue on a full write buffer and whose line is evicted before
                                    they replay; then a load of a line that reaches S4 as the last entry of
                                    the line's chain leaves S5, for chains ending in entries 2, 3, 6 and 7
``modes``, seed 5                   every address mode and size, changing inputs while ``seq_ready`` is low,
                                    wrap at 2^39
``reset_core+testmode``, seed 6     ``rst_n`` in traffic with fills and a walk out, counter reads across it,
                                    both resets at minimum length; then the same in test mode, where the
                                    transfer outputs must be low while ``rst_n`` is low and ``seq_ready`` must
                                    rise by the second ``clk`` edge (top only)
``reset_apb``, seed 7               register map and ``apb_pslverr``, COUNT_EN, flushes in traffic, a flush
                                    ended by ``rst_n``, ``presetn`` alone
``random_start``, seed 8            resets of each kind in traffic from a random power-up state
``models``, seed 9                  counterexamples of the Murphi models at full size
``sweep``, seed 10                  TLB walks predicted one by one, flushes over both ways of every set
``random``, seed 11                 random traffic with 30% misses, slow and fast L2, few credits
=================================== ==========================================================================

Each run takes under 2 s of the 10 s budget. ``tb/bad_inputs.sh [OUT]`` shows
the bench's own checks rejecting bad inputs: test mode with the port held low,
model draws made through the old ``inout`` argument, and an issue stage whose
write-buffer hold is tied off, where ``wbuf`` reports loads that miss their hit
cycle.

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

Why 14 entries
~~~~~~~~~~~~~~

``hold_req`` rises in the cycle after an element brings the miss queue to 5
entries. At that point three elements are past the issue stage, and a beat
accepted in the same cycle can owe at most 6 issue cycles, because
``seq_ready`` is high only while at most 2 are owed. So at most 9 more elements
can arrive, and the queue never holds more than 14. The derivation in the
Gyor-VMU plan (Hold margin) counts 11, because the two elements that arrive
while ``hold_req`` reaches the ``seq_ready`` register are already among the
owed issue cycles. Entries 14 and 15 are never used. We measured a peak of 14
over every variant of ``queue_chain``.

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

Figures from ``signoff run signoff/gyor_vmu.toml --only mutants --out
build/wbtest/top_mut2`` and ``signoff run signoff/vmu_bank.toml --only mutants
--out build/wbtest/bank_mut2``, with the write-buffer hold in the RTL and the
runs listed above. The partition row with ``wbuf`` only comes from
``build/wbtest/bank_mut``. The first two rows are the earlier figures.

================================== ======================== ========================
bench and RTL                      all modules (bar 26/30)  control (bar 14/20)
================================== ======================== ========================
top, before the draws were fixed   26 of 30, 86.7%          18 of 20, 90%
partition, same                    24 of 30, 80%            18 of 20, 90%
top, with ``wbuf`` and ``tail``    28 of 30, 93.3%          18 of 20, 90%
partition, with ``wbuf`` only      23 of 30, 76.7%          18 of 20, 90%
partition, with ``wbuf``, ``tail`` 24 of 30, 80%            18 of 20, 90%
================================== ======================== ========================

Three of the top's draws fall in the hold's bound in ``vmu_arbiter``:
``beat_bank[i] == 2'(b)`` stuck at 0 in ``bank_count``, so nothing is held,
``bank_store[3]`` inverted, and ``!bank_read[b]`` inverted in the drain of
``wb_old``. Each shows only when a buffer would overflow, and in this run
``latency+wbuf`` catches all three. On a bench build with each of them put in
by hand, ``wbuf`` alone failed for each of seeds 1 to 30. The two top
survivors left are ``u_apb.count[62]`` stuck at 0 (bit 30 of a counter) and
``q_lb[s5_index]`` stuck at 1 in ``u_bank1.u_miss``.

With the draws fixed, ``random`` seed 11 no longer reaches ``left_index[1]``
stuck at 0 in ``bank_miss``, which leaves a queued entry in the pending check
when a new element of its line arrives as the entry completes. ``tail``
catches it, and the partition is back at its six survivors.

The six survivors in the partition cannot be caught by a run of this bench:

* ``line_match`` and ``q_has_pred`` of entry 14 and ``q_pred`` of entry 15 in
  ``bank_miss`` sit in entries that never fill (see Why 14 entries).
* ``rsp_tag`` bit 3 inverted while ``load_done`` is low changes the tag only
  while ``rsp_valid`` is low, and ``vmu_return`` masks it with the valid bit.
* The lost reset of the dirty bits only leaves bits set on invalid ways, and a
  fill clears a way's dirty bit in the cycle that sets its valid bit.
* ``fill_last`` one pair early sets a filling line's valid bit while its miss
  entries still make every access to it queue, so nothing reads the last pair
  early.

The same six survive the twelve runs of ``build/wbtest/bank_mut2``.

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
* The partition's mutant check stays below its bar, 24 of 30 against 26. That
  row remains open.
* A run's random sequence differs between builds: the coverage build passes
  ``latency`` seed 2. Causes we found are the models writing what the monitor
  reads at the same edge, ``{$urandom, $urandom}``, whose C++ leaves the order
  open, and tests that draw twice in one expression.
* ``fourstate_tb.sv`` was not run here.
