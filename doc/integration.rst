Integration notes
=================

Gyor-VMU is delivered as one hard block, ``gyor_vmu``, 455.004 x 225.18 um
(run R6), that holds four copies of the hardened partition ``vmu_bank``,
110.7 um a side (run R6), in one row along its north edge. These notes
are for the chip team that places it. The ports and their behaviour are
specified in the Gyor-VMU interface, and the pin sides in the Gyor-VMU
floorplan.

Every figure below names the run that produced it. R6 is ``make signoff``
from a clean checkout, with an empty ``build/`` folder. R8 is R6's top
placed again (R7) with a patch after its ECO that swaps cells of the same
footprint. Their records are in "Closure: R4 and later". Runs R1 to R3
are described in "First full pass: R1 to R3", and appear here only where
no later run has a figure of its own.

This is release 1.0. Its run, R9, is ``make signoff`` of commit bffa534
from an empty ``build/`` folder (record "Release 1.0"). It built both
levels again, and every database equals R6's (partition) and R8's (top):
netlists, DEF, Liberty and LEF by md5, SPEF but for its date line, GDS by
layout comparison. Both sign-off runs read SIGNOFF PASS (29 checks at the
partition, 30 at the top) and again with ``--release``; the project's own
scripts pass: flat timing over both levels, clock insertion and skew,
layout figures and the scan shift. The views handed off are R9's
(``make views`` in the release build, every check passing, both
verdicts PASS in the manifest). Since R9 repeats them, the figures below
keep the run that first made them: the partition's are R6's and the
top's R8's unless marked.

Release 1.0 holds as built on the machine that made it. A rebuild of the
same commit on a second machine of the same kind gave SIGNOFF FAIL at
the top (setup -2.1 ps, one pin at 322.2 ps of slew), and the record
"Release 1.0" gives its lines. The flow for release 1.1, which builds the
top with margin (run R11 in "Closure: R4 and later"), is on the main
line; these notes and the views stay release 1.0's until release 1.1 is
made. On both, the nets into the partitions' inputs are not limited in
slew (24 pins over 320 ps on R11, 23 on R8): the partition's views carry
no limit on them. On the main line, ``make views`` hands off Liberty
views of the partition that hold every input pin to a ``max_transition``
of 320 ps, the limit of the partition's own input cells; the top's ECO,
patch and sign-off read those, and its placement, tree and routing read
the same views without the limit (record "Closure: R4 and later",
section "R12 and R13"). No top built with them has been signed off
yet.

Views
-----

``make views`` copies every hand-off view into ``build/views/`` and writes
``MANIFEST.txt`` there, with the size, SHA-256 and source of each file and
the verdict of each level's sign-off run. The folder is rebuilt from
scratch on each run and is not committed.

================ ========== ====================== ====================================== ========
view             level      corners and modes      file in ``build/views/``               run
================ ========== ====================== ====================================== ========
GDS              partition  --                     ``vmu_bank/vmu_bank.gds``              R9
GDS              top        --                     ``gyor_vmu/gyor_vmu.gds``              R9
LEF abstract     partition  --                     ``vmu_bank/vmu_bank.lef``              R9
Liberty          partition  SS, TT, FF             ``vmu_bank/vmu_bank_slow.lib``,        R9
                                                   ``_typical.lib``, ``_fast.lib``
netlist          partition  --                     ``vmu_bank/vmu_bank.v``                R9
netlist          top        --                     ``gyor_vmu/gyor_vmu.v``                R9
SPEF             partition  SS, TT, FF             ``vmu_bank/vmu_bank_SS.spef``,         R9
                                                   ``_TT.spef``, ``_FF.spef``
SPEF             top        SS, TT, FF             ``gyor_vmu/gyor_vmu_SS.spef``,         R9
                                                   ``_TT.spef``, ``_FF.spef``
SDC              each       func, shift            ``<level>/<level>_func.sdc``,          R9
                                                   ``_shift.sdc``
scan chains      each       --                     ``<level>/<level>_scan_chains.txt``    R9
sign-off report  each       --                     ``<level>/<level>_signoff.json``       R9
platform setup   --         --                     ``setup_platform.sh``                  --
================ ========== ====================== ====================================== ========

The partition's views come from the ECO variant of its flow (``eco/`` in
its results) and the top's from the patch after its ECO (``patch/``),
which is what release 1.0's sign-off read; on the main line they come
from the trim after the patch (``trim/``), which swaps cells of the same
footprint and changes no wire. The corners are those of
the ASAP7 libraries:

====== ========= ============ ==================
corner voltage   temperature  Liberty name
====== ========= ============ ==================
SS     0.63 V    100 C        ``vmu_bank_slow``
TT     0.70 V    25 C         ``vmu_bank_typical``
FF     0.77 V    0 C          ``vmu_bank_fast``
====== ========= ============ ==================

* The top's GDS already holds the partition's, as the cell ``vmu_bank``.
  The fakeram macros have no layout of their own. Their cells are empty in
  both GDS files, and their LEF pins stand in for the layout.
* The netlists are the flow's final netlists, without physical-only cells.
  Each is the exact netlist that sign-off extracted its parasitics from.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are one extraction under three names.
* The SDC files source ``/opt/signoff/sdc.tcl`` for the port-budget
  reference (``at_mean_arrival``), so a tool that reads them needs that
  file. They must be read with neither ``SCAN_EN_FREE`` nor
  ``::bank_abstract`` set, because both belong to the flow.
* No abstract or timing model of the top is written. The chip times the
  block flat from the netlists and SPEF files, or against the port budgets
  below.

How the partition's views are written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views and abstract are written from its database
after the ECO, with the flow's own extraction, one corner a session. With
two corners in one session the fast view would take the slow
clock-to-output. The SDC is read with ``::bank_abstract`` set, which drops
the driving cell of every input, ``clk`` included, because the timing
model would otherwise count the driver into every arc and into the clock
insertion, and the top adds its own. The flow leaves ``scan_en`` free
while it writes them, so the views also carry the scan arcs.

``make views`` checks this path. It runs the write script again on the
signed-off database in a scratch folder, one session for each corner,
reads back the constraints that each session applied, and requires that
no port has a driving cell and that the new Liberty files and abstract are
byte for byte the ones handed off. On R6's partition all three corners
passed (``make views-liberty-slow``, ``-typical`` and ``-fast`` in the
clean build). The mean clock arrival at the partition's flops, which the
views carry as the clock insertion, is 260.7 ps at SS, 196.9 ps at TT and
161.1 ps at FF on the flow's extraction (R6). Sign-off, with its own
extraction and the partition SDC's driver on ``clk``, reads 254.1, 191.0
and 155.9 ps and 46.3 ps of skew (R6).

Checks made by ``make views``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ================================================================
check                    fails when
======================== ================================================================
sources                  a source is missing or empty (the message names its variable)
sign-off digests         a GDS, abstract, Liberty or SDC file differs from the digest in
                         its level's sign-off report, or is not among its inputs
netlists                 a netlist differs from the one that sign-off extracted
GDS names                a cell name or text label in either GDS matches
                         ``*fakeram*256x128*``, or the top cell is not the level's
text views               a netlist, LEF, Liberty, SPEF, SDC or scan listing names a
                         256x128 macro
Liberty write path       see above
======================== ================================================================

The GDS check reads each file with KLayout's Python module
(``$PYTHON_EXE``). On R8 (``make views`` in the clean build) it found
208 cells and 781 labels in the partition's GDS and 271 cells and 3,282
labels in the top's, none matching. The same run found every signed
source equal to the digest in its level's sign-off report, both
netlists equal to the ones sign-off extracted, and no text view naming a
256x128 macro. Its manifest records both verdicts PASS. The release run
R9 (``make views`` in the release build) gave the same counts and results
for every check; 13 of its 23 files have the SHA-256 of R6's and R8's,
and the other ten differ only in dates and folder names (the six SPEF
files' date line, the two GDS files' write date, with equal layouts by
``strmcmp -p``, and the two sign-off reports). Every source is a make variable
(``VIEWS_BANK_GDS``, ``VIEWS_TOP_SPEF_DIR``, ``VIEWS_SIGNOFF`` and so on
in ``mk/views.mk``), so a release build can point them elsewhere.

``make views-bad`` runs each check once on an input that it must reject:
a GDS written at run time with a cell named ``fakeram7_256x128``, a missing
abstract, a sign-off report with a changed GDS digest, a netlist edited
after sign-off, a netlist naming ``fakeram_256x128``, and the write script
with the driving cells left on. On R8's views each failed for the reason
expected. With the driving cells left on, the slow view's mean clock
arrival at the partition's flops reads 276.6 ps.

The withdrawn macro
-------------------

The 256x128 SRAM of the ASAP7 platform (``fakeram_256x128``) is withdrawn
and must appear nowhere. The flow never reads the platform in place.
``flow/setup_platform.sh`` copies ``$FLOW_HOME/platforms/asap7`` with its
links resolved into ``build/platform/asap7``, which every stage uses, and
then works on the copy:

* It deletes every file and folder whose name contains
  ``fakeram_256x128``, in any case. In the current ORFS these are the LEF,
  the Liberty view and the Verilog model.
* It fails if any file of that name is left, if any text file still names
  the macro, or if a compressed Liberty file names it.
* Only then is the copy moved into place, so a failed setup leaves no
  platform behind.

The copy is made again when the script changes. A new ORFS installation
with a changed platform does not trigger it, so ``make setup`` must be run
by hand after an update.

``make withdrawn-macro-bad`` shows that an instance of the macro fails the
build. A one-instance netlist is synthesized with Yosys against every
Liberty view of the platform copy, under both spellings:

==================== ================= =========================================
macro                platform          result
==================== ================= =========================================
``fakeram_256x64``   copy              passes, one macro instance
``fakeram_256x128``  ORFS platform     passes, one macro instance
``fakeram_256x128``  copy              fails, the module is not part of the design
``fakeram7_256x128`` copy              fails, the same error
==================== ================= =========================================

The second row shows that the failure in the third comes from the copy.
The platform has no ``fakeram7_256x128`` at all, so the fourth row would
fail against any platform, and the setup script would not remove such a
view if a later platform added one. The GDS check covers both spellings.

Clocks and modes
----------------

========== ======== ================ ============================ ===============================
pin        period   position         mean arrival at the top's    latest flop and skew, flat over
                                     registers, SS / TT / FF (R8) both levels (R8)
========== ======== ================ ============================ ===============================
``clk``    1176 ps  south edge, 1 um 520.7 / 411.5 / 351.2 ps     592.6 ps and 96.1 ps at SS,
                    from the                                      413.9 ps and 75.2 ps at FF
                    southwest corner
``pclk``   10 ns    south edge,      103.4 / 77.4 / 63.0 ps       --
                    middle third
========== ======== ================ ============================ ===============================

Sign-off counts 73.1 ps of skew over the top's own registers and a worst
clock slew of 59.4 ps at TT against its 60 ps limit (R8). The flat
insertion (595 ps) and skew (100 ps) limits are met, by 2.4 ps and 3.9 ps
at SS (``make measure``, R8).

* ``clk`` and ``pclk`` are asynchronous. Every crossing has a two-flop
  synchronizer or a toggle handshake, and every path between them is bound
  by ``set_max_delay`` of one ``clk`` period with no hold check.
* The top's tree drives each partition's ``clk`` pin from a tap of its
  own, delayed so that the partition's flops arrive with the top's own.
  Gated registers of the top hang on taps of their own, ahead of their
  gates.
* Two modes are timed. In the functional mode ``scan_en`` and
  ``test_mode`` are 0. In scan shift both are 1 and both clocks run at
  100 MHz.
* The clock uncertainty is 35 ps for setup and 10 ps for hold in both
  modes, with 5% OCV on cells and nets, and 10% on the fakeram cells,
  which have typical views only.

Port budgets
------------

Each port delay is the time that the chip spends outside the block,
counted from the mean clock arrival at the block's registers. The chip's
registers on these paths must therefore be clocked at the block's mean
insertion (520.7 ps after the ``clk`` pin at SS, R8). Every minimum delay is 0. Every input is
timed with a BUFx2_ASAP7_75t_R driver and every output with 5 fF of load.
Every top port that switches has a buffer of its own next to its pin.

==================== ============================================ ========== ========== ======
edge                 ports                                        input      output     clock
==================== ============================================ ========== ========== ======
west                 ``seq_*``, ``seq_ready``, ``rf_*``           470 ps     530 ps     clk
north                ``l2_*``                                     590 ps     590 ps     clk
south, west third    ``ptw_*``                                    530 ps     530 ps     clk
south, middle third  ``apb_*``                                    4500 ps    4500 ps    pclk
south, east third    ``scan_in[0:22]``, ``scan_en``,              530 ps     530 ps     clk
                     ``test_mode``, ``scan_out[0:22]``
south, east third    ``scan_in[23]``, ``scan_out[23]``            530 ps     530 ps     pclk
south, beside clk    ``rst_n``                                    see below  --         --
south, middle third  ``presetn``                                  see below  --         --
==================== ============================================ ========== ========== ======

Scan chain 23 holds the flops of ``pclk``, so its ports are timed to
``pclk``. The two resets have no clock. Each is bound by
``set_max_delay`` of one ``clk`` period from its pin, without clock
latency, and has no hold check.

The delays are the same in both modes. In the functional mode they count
against the 1176 ps period of ``clk`` and the 10 ns of ``pclk``. In the
shift mode both clocks have 10 ns, and the bound on the resets is 10 ns
too.

The partition's budgets are given for whoever times the top on the
partition's views. They too are the same in both modes:

=========== ===================================================== ======== ========
group       ports                                                 input    output
=========== ===================================================== ======== ========
request     ``req_*``, ``slot_replay``, ``flush_start``           700 ps   --
reset       ``rst_n``                                             400 ps   --
return      ``rsp_*``, ``replay_req``, ``work_req``,              --       600 ps
            ``hold_req``, ``evt_*``, ``flush_busy``
L2 link     ``l2_*``                                              600 ps   600 ps
scan        ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out`` 600 ps   600 ps
=========== ===================================================== ======== ========

The partition's L2 input budget of 600 ps no longer matches the top: the
top's L2 inputs reach a partition pin through the pin's port buffer and
its wire, which the 590 ps of the top's budget leave less time for than
the partition assumes. The top is timed through the partition's views, so
its sign-off sees the real figure; the partition's own budget is the
figure it was closed against.

Resets
------

=========== ================================ ==================================================
reset       minimum length                   what it clears
=========== ================================ ==================================================
``rst_n``   4 ``clk`` cycles                 every register on ``clk`` except the APB
                                             handshake and snapshot: the buffer's valid and
                                             dirty bits, the TLBs, the queues and the L2
                                             credits
``presetn`` 6 ``pclk`` cycles and 6 ``clk``  CTRL, the APB handshake on both sides and the
            cycles                           counter snapshot
=========== ================================ ==================================================

* Both resets are active low and may be asserted at any time. Each enters
  through its own two-flop synchronizer.
* The chip must reset the sequencer, the register file's port, the far end
  of every L2 link and the page walker together with ``rst_n``, so that no
  transfer is in flight across it. The L2 far end drops a write whose
  second beat it has not received. Data held in the buffer is lost.
* The core is in reset from the third rising edge of ``clk`` after
  ``rst_n`` falls. The partitions take the reset through a register of the
  top placed beside each of them, so they enter and leave reset one edge
  after the top's flops.
* ``presetn`` alone clears CTRL and leaves the core's traffic running.
  ``rst_n`` alone leaves CTRL unchanged, and APB accesses continue. The
  Gyor-VMU interface gives what each reset does to a counter read and to a
  flush, and which writes of TLB_INV or FLUSH ``presetn`` can lose.
* ``scan_en`` and ``test_mode`` must be low through both resets in
  functional operation.

Power
-----

The supply nets are ``VDD`` (0.70 V nominal) and ``VSS``. The top's supply
pins are its M9 straps, 2.0 um wide at 10.8 um pitch for each net, over
the whole die. Inside, M8 straps (2.0 um, 5.4 um pitch) and M7 straps
(0.544 um, 5.4 um pitch) over everything reach the partitions, whose own
supply pins are M6 straps (0.288 um wide, 5.4 um pitch). The block uses
every metal layer up to M9, so the chip routes nothing over it.

The drop analysis feeds each net at bumps on a 50 um grid, snapped to the
nearest M9 strap of the net, with ``VSS`` offset by half the grid from
``VDD``. Each bump is three points 6 um apart along its strap, under a
16 um pad, which gives 108 points for ``VDD`` and 96 for ``VSS``
(``signoff/gyor_vmu.power.toml``, written by ``make power-sources``). A
chip bump map coarser than this needs a new drop analysis.

=================== ============ ========== ============== ======= ======
level               power        energy     static drop    limit   run
=================== ============ ========== ============== ======= ======
partition           27.7 mW      658.2 nJ   0.72%          1.0%    R6
top with partitions 126.9 mW     3,011.6 nJ 1.36% VDD,     1.5%    R8
                                            1.04% VSS
=================== ============ ========== ============== ======= ======

Power and energy are those of the bench's sustained workload, 23,731 ns
at 850 MHz. The macros are counted by fixed figures, because the fakeram
views carry no real power data.

Scan and test mode
------------------

Every flop is a mux-scan flop with only an inverted output, so each stage
of a chain inverts, and a chain of L flops delivers its input inverted L
times. Each chain holds the flops of one clock, so no chain needs a
lockup latch. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high.

=========== =========================================== ======= ======== ========
chains      flops                                       clock   flops    longest
=========== =========================================== ======= ======== ========
0 to 15     chain 4b + i is chain i of ``u_bank<b>``    clk     18,140   1,134
16 to 22    the top's own                               clk     3,874    554
23          the top's own                               pclk    48       48
=========== =========================================== ======= ======== ========

The listings are the partition's from R6 and the top's from R8. Chains
are stitched by placement and then reordered along the clock tree, so
that most neighbours share a leaf. ``make scan-flush-top`` passed all 24
chains, 22,062 flops, on R8's routed netlists. The longest chain holds 1,134 flops, so loading one pattern takes at least 1,134 shift cycles, 11.34 us. In
test mode every reset synchronizer and the partitions' reset registers are
bypassed, so the resets act straight from their pins. Every clock gate is
open while ``scan_en`` is high. Capture has not been simulated.

What the chip must provide
--------------------------

* ``clk`` at 850 MHz, with the chip's own registers on the block's port
  paths clocked at the block's mean insertion, and ``pclk`` at 100 MHz,
  asynchronous to it.
* ``rst_n`` and ``presetn`` for at least their minimum lengths, with the
  sequencer, the register file's port, the L2 far ends and the page walker
  reset together with ``rst_n``.
* For each L2 link: request credits, the requests performed in the order
  sent, and responses only to ids that the bank sent. The upper bits of
  each ``l2_req_id`` are 0 and the upper bits of ``l2_rsp_id`` are not
  read.
* ``scan_en`` and ``test_mode`` tied low in functional operation, and a
  tester or compressor on the 24 ``scan_in`` and ``scan_out`` pins.
* Supply bumps no coarser than those of the drop analysis, and no routing
  over the block.
* Drivers no weaker than BUFx2_ASAP7_75t_R on the inputs and at most 5 fF
  on the outputs, or a new timing run with the chip's own figures.

Open items
----------

* ``signoff/pending`` is empty for release 1.0.
* The margins are thin on R8, and R9 repeats them: flat insertion 2.4 ps, the worst signal
  slew 1.3 ps (318.7 ps at SS against 320 ps), the clock slew at TT
  0.6 ps, setup 7.4 ps and hold 7.2 ps at the top. None of them leaves
  room for the typical-only SRAM views beyond their 10% derate.
* The partition's L2 input budget does not match the top's, as above.
* Conflict-free stores narrower than 64 bits issue at 2000 elements per
  1000 cycles on the main line (bench run ``latency+wbuf+store_rate``),
  half of the 4000 that loads and 64-bit stores reach. Each narrow store
  beat owes 2n issue cycles, as the Gyor-VMU interface states under
  Acceptance, and release 1.0's RTL has the same rule. The goal of 4000
  stays open.
