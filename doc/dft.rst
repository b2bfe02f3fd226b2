Gyor-VMU design for test
========================

Scan
----

Every flop of both levels is a mux-scan flop ``SDFHx{1,2,3,4}`` and every
clock gate passes the clock while ``scan_en`` is high, through its SE pin.
The scan flop has only an inverted output (QN), so each stage of a chain
inverts. The chains are stitched after global placement in placement
order, in horizontal bands walked east and west in turn. Each chain holds
the flops of one clock, so no chain needs a lockup latch. The stitch writes
the chain listing ``scan_chains.txt`` into the level's results folder. It
names every flop from ``scan_in[N]`` to ``scan_out[N]`` in order, and the
later stages keep these names.

Shift runs at 100 MHz on ``clk`` and ``pclk`` with ``scan_en`` and
``test_mode`` high.

Chains
~~~~~~

=========== ======= ======== =============================== ========
level       chains  clock    length                          flops
=========== ======= ======== =============================== ========
vmu_bank    0-3     clk      1199, 1199, 1199, 1196          4,793
gyor_vmu    0-15    clk      chains 0-3 of u_bank0..u_bank3  19,172
gyor_vmu    16-23   clk/pclk not stitched yet                --
=========== ======= ======== =============================== ========

The partition figures are from its listing in the current build, which
holds for its placed, global-routed and final netlists alike. Chain ``4b + i`` of
the top is chain ``i`` of ``u_bank<b>``. The top's own flops (3,895 in its
synthesized netlist, so about 490 a chain) take chains 16 to 23 once the
top is placed, and the longest chain of the top stays a partition chain.

At 100 MHz a shift cycle takes 10 ns, so loading or unloading one pattern
through the longest chain takes 1,199 cycles, or 11.99 us. With the unload
of each pattern overlapped with the load of the next, N patterns take
(N + 1) x 11.99 us plus one capture cycle each.

Flush
~~~~~

The flush is a gate-level simulation of the shift through every chain of a
netlist, in Icarus Verilog. It is meant for the routed netlists, and any
netlist or database after the stitch can be given instead. It checks the
listing against the netlist first:

* every line of the listing parses and every chain has the length it states
* the chain numbers are exactly the scan ports of the level
* every listed name is a scan flop of the netlist, and every scan flop is
  listed exactly once
* the netlist holds no other sequential cell than scan flops and clock
  gates

Only the shift path is simulated: the fan-in of the SI, SE and CLK pins of
every flop and of the scan outputs. This takes in the scan enable tree,
the clock tree with its gates, and every hold buffer between a QN and the
next SI. The D pins of the flops and the ENA pins of the clock gates are
left open, so a flop whose SE is not high, or a gate whose SE is not,
turns unknown and fails the check. At the partition this keeps 10,744
of the 33,160 instances of the routed netlist.

The combinational cells use the platform's RVT models, copied for LVT and
SLVT. The scan flops and clock gates have models of their own in
``tb/scan/scan_cells.v``, because the platform's sequential models need
their timing checks to drive their inputs. The clock tree has no delay in
this simulation, so the flop output moves 50 ps after the edge. Without
this, a flop behind more clock buffers than its predecessor could take the
new value in the same edge.

Each scan input is driven from its own stretch of a 20-bit maximal-length
LFSR. The run lasts for the longest chain plus 64 cycles (1,263 cycles,
12.63 us). After every shift cycle the testbench compares:

* the QN of every listed flop that has filled, with the value expected at
  its position in the listing (the bit that entered p + 1 cycles ago,
  inverted once per stage)
* every scan output, once its chain has filled, with the bit that entered
  L cycles ago, inverted L times

A position is thus checked for at least 64 cycles. Any 21 consecutive bits
of the LFSR stream occur once in its period, and never in complemented
form, so a flop that sits elsewhere in the netlist than in the listing
cannot match. An exchange of two flops leaves the scan outputs unchanged,
and only the state check sees it.

The simulation slows down much faster than the design grows. Four copies
of the partition's shift path in one simulation took 31 s, and one copy
2.7 s. The top is therefore run as five separate simulations, one
for the chains of each partition instance and one for the top's own, two
at a time. Each keeps the cone of its own chains, so a connection between
chains of different groups still shows up, as an unexpected value in the
group that reads it.

The script stops with a message and a non-zero exit on any mismatch,
missing file or tool, unparsed line, unexpected simulator output, or a
count of comparisons that differs from the one expected for the chains.

=============================== ============================================
target                          run
=============================== ============================================
``make scan-flush-bank``        partition netlist and listing
``make scan-flush-top``         top and partition netlists and listings
``make scan-flush-bad``         the partition, then five bad inputs
=============================== ============================================

The netlists default to the flow's ``6_final.v`` of each level and the
listings to the results folders. ``SCAN_BANK_NETLIST``,
``SCAN_TOP_NETLIST``, ``SCAN_BANK_LISTING`` and ``SCAN_TOP_LISTING``
select others, and a ``.odb`` is written out as a netlist first. The output
goes to ``build/scan/``.

Bad inputs
~~~~~~~~~~

``scan-flush-bad`` runs the clean partition and then five copies, each
changed at chain 0, positions 599 and 600. The exchange rotates the SI
connections of three flops, so that the two trade places. Each copy must
fail in the shift, and a failure before the shift counts as a miss. The
results below are from the partition's routed netlist (``6_final.v``), and
the global-routed database gave the same counts. The whole target takes
about 32 s.

======================================= =============== =================
bad input                               cycles with a   cycles with a
                                        state mismatch  scan_out mismatch
======================================= =============== =================
SI pins of the two flops swapped        664             55
the two flops exchanged                 371             0
SI of the first flop left open          664             65
SI of the first flop tied low           664             60
the two names swapped in the listing    371             0
======================================= =============== =================

Results
~~~~~~~

=================================== ======= ======= ======== ===========
netlist                             flops   cycles  result   run time
=================================== ======= ======= ======== ===========
vmu_bank, 3_place.odb               4,793   1,263   pass     8 s
vmu_bank, 5_1_grt.odb               4,793   1,263   pass     11 s
vmu_bank, 6_final.v                 4,793   1,263   pass     6 s
=================================== ======= ======= ======== ===========

The run times of the databases include writing them out as netlists. The
top has not been run, because it is not yet placed.

Limits
~~~~~~

* The simulation has no delays, so it proves connectivity and order, not
  shift timing. Shift timing is the shift mode's static timing at sign-off.
* Capture is not simulated, and the D paths are cut.
* ``--full`` simulates every cell instead of the cone, in one simulation.
  It passed on the partition's routed netlist in 20 s, and is far slower at
  the top.
