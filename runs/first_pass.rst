First full pass: R1 to R3
=========================

R1 took the partition from its placed database to GDS with scan, its own
clock tree and an ECO; R2 took the top to GDS on the partition's views and
includes the top's sign-off run; R3 is the partition's sign-off run. Each was made with the commit named in
its section. Figures at SS with 5% OCV and 35 ps of uncertainty unless
stated.

R1: partition
-------------

Scan and placement
~~~~~~~~~~~~~~~~~~

``scan_stitch.tcl`` stitched four chains of 1199, 1199, 1199 and 1196
flops after global placement. With ``scan_en`` left free in the flow the
placed partition met setup by 11.8 ps at SS and missed hold by 2.4 ps at
FF before any hold repair.

Clock tree, first tries
~~~~~~~~~~~~~~~~~~~~~~~

The stock tree builder took the 43 clock gates for macros, built them a
tree of their own and put three BUFx16f delay buffers at the root of the
1,463 ungated registers to match it::

    [INFO CTS-0011]  Clock net "clk" for macros has 43 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1463 sinks.

The registers then spread from 235 to 322 ps at SS (86 ps), and the
ungated ones, which hold every input port register, came about 50 ps after
the gated ones. Hold repair found 4,760 endpoints and stopped at the
resizer's buffer limit (RSZ-0060). The first SRAM hook-up was also wrong:
it chose the nearest leaf whatever its source, and put two SRAMs behind
clock gates. It now takes only leaves that reach the clock port through
buffers.

We tried three fixes in scratch sessions on the placed database:

========================================= ================================= ========
try                                       register arrival at SS            kept
========================================= ================================= ========
stock tree                                235 to 322 ps                     --
``-no_insertion_delay``                   157 to 362 ps                     no
delay buffers ahead of early leaf nets    leaves 298 to 350 ps, worse       no
delay buffers ahead of early clock gates  270 to 330 ps, 4,788 in 300-330   yes
========================================= ================================= ========

Buffers inserted with ``insert_buffer -load_pins`` ahead of single leaf
drivers moved leaves that had not been touched, so the leaf-level version
never converged. ``gate_balance.tcl`` works one level up: it delays each
clock gate whose registers' mean arrival is early against the ungated
registers' mean, one BUFx4f per pass. In the flow it took the gates from
287-315 ps to 302-321 ps against 312 ps, with 32 buffers.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

================== ========== ========== ========== ========= ======== =======
stage              WNS        TNS        hold       overflow  DRC      time
================== ========== ========== ========== ========= ======== =======
clock tree         --         --         repaired   --        --       4.6 min
global route       -8.6 ps    -217.7 ps  repaired   0         --       7.6 min
detailed route     -7.6 ps    -135.2 ps  --         --        0        37 min
================== ========== ========== ========== ========= ======== =======

The tree's repair inserted 8,188 hold buffers and global route 705 more:
most are on the scan paths, which run from one flop's QN to the next SI
with no logic, so every pair on different leaves misses hold by the
derated clock difference. The cells grew from 22,897 placed to 33,154
routed, and the utilization from 53.9% to 61.3%. The flow's final report
read 7.5 mV of drop on each supply.

R1 ran the scripts of commit 65e0e7b; the later scan-output buffer in
``scan_stitch.tcl`` and the gate hoisting in ``gate_balance.tcl`` came
after it, and the ECO below adds the same buffers to this database.

First sign-off run and ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full ``signoff run`` of the routed partition passed DRC, LVS,
routing, grid, placement and bench, and failed:

* ``structure``: the constant L2 id and address bits and the unread
  ``test_mode``, which are so by design and are now listed under
  ``[[allow]]`` with their reasons.
* ``equiv`` and ``rtl``: every register and ``scan_out``, because scan was
  not yet listed as inserted after synthesis.
* ``electrical``: 29 pins over the 320 ps slew limit, and ``scan_out[0]``
  and ``[1]`` sharing a net with logic (``port_buffers``).
* ``slack``: setup at SS, -7.2 ps on four SRAM write-data pins.
* ``clocks``: one clock pin at 60.9 ps at TT, on a leaf that also carries
  an SRAM clock pin.

``eco.tcl`` runs on the routed database as its own variant. The first
version sized up the four leaves that carry SRAM clock pins, which cleared
the slew but clocked the SRAMs earlier, and the flow's final report went
from -7.6 ps to -29.0 ps on the same write-data paths. The second gives
each SRAM a BUFx4f of its own beside its leaf's driver and repairs after
the clock edits; it rerouted 117 nets, and detailed routing ended with no
violation. Its final report read -16.3 ps. The second sign-off run then
found loops through ``scan_out[2]`` and ``[3]`` and four SRAM inputs that
differed from the RTL: where a repair buffer drove the port, the net left
with the logic kept the port's name, and the netlist writer joined it to
the port again. The ECO now renames that net; the database of the second
ECO had its two nets renamed in place, which changes no wire.

R2: top
-------

The top was synthesized again after the issue stage's write-buffer hold
(commit c3d41e6) and placed on the partition's views: +14.3 ps at SS,
3,870 ``clk`` flops in seven chains and 48 ``pclk`` flops in one.

Clock tree
~~~~~~~~~~

A first trial on views written from the placed partition gave its clock
pin the load of every flop behind it, and the top's drivers reached the
partitions at 1.8 ns; views come from the routed partition since. On the
routed views the first tree reached the partitions' flops at 606 ps, of
which 59 ps was the port's weak driver charging 71 um of wire to the first
trunk buffer. With a buffer at the pin:

=============================== =========== ===========================
point                           at SS       note
=============================== =========== ===========================
partition pins                  338 ps      trunk, H-tree, driver
partition flops, mean           581 ps      pin plus the view's 243 ps
tap 1 registers before delay    420 ps      13 BUFx4f added over taps
ungated top registers           584-611 ps  after the gates moved
top gates' registers            578-617 ps  after 47 delay buffers
=============================== =========== ===========================

The top's gates were late, not early: their registers hang one clock gate
and two tree levels below a tap. Moving them one buffer up the tree loaded
the taps' delay chains, and the ungated registers went from 584 to 620 ps
within two passes, so the tree ends about 20 ps over the 595 ps limit of
insertion. Splitting each tap into a gate tap ahead of its delay chain and
a register tap after it is the next change.

Routing
~~~~~~~

Global routing had no overflow. Setup read -43.3 ps at SS, worst from
``u_reset/u_core_sync/q`` to ``u_bank3/rst_n``: the synchronized reset
leaves a register in the west end 20 to 30 ps later than the partition's
flops and crosses 400 um to the far partition. The top's pclk chain also
ends on ``u_apb/u_to_apb/meta[0]``, because the stitch then recognised a
synchronizer's first stage by a ``sync`` in its path; the stitch and the
ECO are mended, and on this database the ECO's reordering passed the scan
shift simulation of all 24 chains. This run's sign-off reads the routed
database before that ECO.

Detailed routing took 1 h 49 min on 8 threads and ended with no
violation (2,985 after the second iteration, 91 after the tenth, 76 after
the twelfth). The flow's final report read -22.9 ps and -93.4 ps of TNS.

Sign-off
~~~~~~~~

``signoff run signoff/gyor_vmu.toml`` on the routed top: SIGNOFF FAIL,
before the top's rows were in ``signoff/pending``; with them it reads
OPEN. It passed DRC, mutants, goals, bench, coverage, gate simulation, size, structure, equivalence,
RTL match, placement, macros, grid, routing, LVS, corners, parasitics,
clocks, SDC, exceptions and power (128.8 mW). Open, each with its row in
``signoff/pending``:

=================== ======================================================= ==========
check               figure                                                  limit
=================== ======================================================= ==========
slack, setup, SS    -54.8 ps, 10 endpoints, ``scan_in[23]`` to an SI pin    0
slack, hold, FF     -7.8 ps, 100 endpoints, L2 response pins into u_bank0   0
electrical, slew    280 pins at SS, worst 586 ps on the reset fanout        320 ps
port_buffers        2,221 ports, the L2 stubs                               0
crossings           the pclk chain ends on ``u_to_apb.meta[0]``             --
constrained         8 constant ``l2_req_id`` bits                           --
ir                  4.29% on VDD, 3.27% on VSS, over u_bank2                1.5%
levels              the partition's own run is OPEN                         PASS
record              no row for the top in ``runs/signoff.csv``              --
=================== ======================================================= ==========

Flat timing on both levels' sign-off netlists and parasitics
(``make measure``):

=================== ============= ============ ========== ===============
session             setup WNS     hold WNS     insertion  skew
=================== ============= ============ ========== ===============
SS, func            -70.4 ps      -14.4 ps     669.6 ps   136.2 ps
FF, func            +146.4 ps     -34.1 ps     439.3 ps   79.5 ps
SS, shift           +4870.8 ps    +13.7 ps     --         --
FF, shift           +5152.0 ps    +1.5 ps      --         --
=================== ============= ============ ========== ===============

The top's utilization was 52.8% and its SLVT share 3.6%, with 4.03 um
channels. The scan shift simulation passed all 24 chains (23,090 flops)
on the routed netlists (``make scan-flush-bank scan-flush-top``).

R3: partition sign-off
----------------------

``signoff run signoff/vmu_bank.toml --record`` on R1 after its ECO:
SIGNOFF OPEN. It passed lock, design, bench, coverage, gate simulation,
size, structure, equivalence, RTL match, crossings, placement, macros,
grid, routing, DRC, LVS, corners, parasitics, clocks, SDC, constraints,
exceptions and power (28.1 mW). Open, each with its row in
``signoff/pending``:

======================= =============================================== ==========
check                   figure                                          limit
======================= =============================================== ==========
ir                      1.16% on each net, at the tag SRAM g_tag[0]     1.0%
slack, setup, SS        -16.3 ps, 22 endpoints, to the data SRAMs       0
electrical, slew        23 pins at SS, worst 361 ps                     320 ps
mutants                 24 of 30                                        26 of 30
======================= =============================================== ==========

Hold met at every corner (+3.0 ps). The figures are in
``runs/signoff.csv``.
