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
``latency``, seed 2                 acceptance spacing for every n, store-to-load forwarding at distances 1 to
                                    6 for every size, same-bank store beats, 64-bit stores every cycle
``miss``, seed 3                    stores and loads to a line while its fill returns, dirty evictions under
                                    a full-rate hit stream
``tlb``, seed 4                     page and permission faults, an invalidate while a walk is out, replacement
                                    in both TLBs, invalidates in traffic
``review2+queue``, seed 12          cases of the second design review; then bank 0's miss queue filled to 14
                                    entries of one line with stores and loads on the same words, and store
                                    hits that queue on a full write buffer and whose line is evicted before
                                    they replay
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

Each run takes under 2 s of the 10 s budget. ``tb/bad_inputs.sh`` shows the
checks added with ``queue`` and ``testmode`` rejecting bad inputs: test mode with
the port held low, and model draws made through the old ``inout`` argument.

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
================================ ============== ================= ============= =================

Lines are 1148 of 1150 at the top and 672 of 674 in the partition in both
later rows.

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

Mutants
-------

Figures from ``signoff run signoff/vmu_bank.toml --only mutants --out
build/cov/bank_mut`` and ``signoff run signoff/gyor_vmu.toml --only mutants
--out build/cov/top_mut``, taken with the new runs and before the models' draws
were fixed.

========== ======================== ========================
level      all modules (bar 26/30)  control (bar 14/20)
========== ======================== ========================
top        26 of 30, 86.7%          18 of 20, 90%
partition  24 of 30, 80%            18 of 20, 90%
========== ======================== ========================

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

We ran the same six against the eleven passing runs with the models' draws
fixed, on the mutated netlist of the run above, and none was caught.

Open items
----------

* The models drew ``draw_chance`` as 1 every time, because this Verilator build
  lost the update of ``next_random``'s ``inout`` argument when the draw came from
  inside another function. The walker was always ready, and L2 always answered
  the lowest ready id with its second beat in the next cycle. With this fixed,
  ``latency`` seed 2 fails in the bench and mutant builds: at cycle 3942 bank 0's
  write buffer is full (``u_store.ent_valid`` 1111, ``wr_accept`` low) when the
  third of four narrow stores reaches S5, so it queues as a hit, and loads of its
  line at cycles 3965 and 3966 miss their hit cycle. Four 64-bit stores to one
  macro pair leave two words behind, because each one's free cycle drains an
  older word, and the narrow stores and loads that follow keep that pair busy.
  ``vmu_request`` states that the write buffer cannot fill. The Gyor-VMU
  interface (Hit timing) counts the loads as misses, because an earlier element
  of their line is waiting, but the reference cannot know that.
* While ``latency`` seed 2 fails, neither level's mutant check can start.
* A run's random sequence differs between builds: the coverage build passes
  ``latency`` seed 2. Causes we found are the models writing what the monitor
  reads at the same edge, ``{$urandom, $urandom}``, whose C++ leaves the order
  open, and tests that draw twice in one expression.
* ``fourstate_tb.sv`` was not run here.
