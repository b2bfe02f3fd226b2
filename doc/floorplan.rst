Gyor-VMU floorplan
==================

The unit is built in two levels. The partition ``vmu_bank`` is placed and
routed once and used four times by the top ``gyor_vmu``, in one row along
the top's north edge. Every size below is computed by the flow's own
scripts (``flow/``) from the synthesized netlist, and every object is
found by query, so a change of RTL moves the numbers and not the method.
The figures are from placement run P7 (see Runs), unless a row says
otherwise. Run P8, with two line buffers, made the partition
112.32 um a side and the top 461.38 x 227.88 um (the table of runs has its
figures).

Utilization is counted as the flow's CORE_UTILIZATION and signoff count it:
standard cells with taps, plus macros, over the core area. At the top the
partitions count as macros by their footprint. Fill and decap are never
counted.

Partition
---------

.. image:: images/vmu_bank_placed.png
   :width: 300

The partition after placement in run P8 (``make bank-picture``): the four
data macros in a band across the middle, the tag macros under the inner
pair, line buffers to the north and the request pipeline to the south.

Size
~~~~

The partition is a square. Its core side follows from the synthesized
area at 54%, after the flops have been swapped to their scan versions, so
that the figure is the one placed:

.. math::

   S_{core} = \sqrt{(A_{cells} + A_{taps} + A_{macros}) / 0.54}

The taps depend on the side, so the side is found by iteration and then
rounded up to whole rows (0.27 um, which is also five sites). The die adds
two rows (0.54 um) on every side, so that the rails at the edge lie inside
it. ``flow/vmu_bank/floorplan.tcl`` does this ahead of
``initialize_floorplan`` and writes its figures to ``floorplan_size.rpt``.

======================================= ================
item                                    run P7
======================================= ================
cells after synthesis                   27,047
flops, all swapped to SDFH              5,927
clock gates, test enable on scan_en     49
standard cells, scan flops in           4,194.5 um2
taps (estimate)                         39.5 um2
macros (4 x 16.72 x 42, 2 x 14.63 x 6)  2,984.5 um2
core side                               115.83 um
die side S                              116.91 um
utilization at the floorplan            54.12%
utilization after placement             53.66%
======================================= ================

Macros
~~~~~~

Data macro ``2w + k[0]`` holds word k of way w, so a load reads macros 0
and 2 or macros 1 and 3, one per way. Those pairs face each other across a
channel, so the way select of each pair sits between the two pin edges
that it reads. The fakeram pins are all on the west edge, so the west
macro of a pair is placed MY and the east one R0. Only R0 and MY are used,
which keep the macros' M4 supply stripes east-west under the M5 straps.

The four data macros form one band across the middle. The band's height
splits the remaining height in proportion to the logic on either side:
``bank_lines`` and ``bank_link`` go north, next to the L2 pins, and the
request pipeline, miss queue, write buffer and tags go south, next to the
request and return pins. Their areas put 56% of the logic south, so the
band starts 41.04 um above the south edge.

The two tag macros sit under the middle of the band, facing each other
across a 4 um strip that holds the tag compare, halfway between the two
way selects.

============================== ====================== =====================
macro                          place (um)             orientation
============================== ====================== =====================
data 0 (way 0, even words)     2.16, 41.04            MY
data 2 (way 1, even words)     39.31, 41.04           R0
data 1 (way 0, odd words)      60.48, 41.04           MY
data 3 (way 1, odd words)      97.63, 41.04           R0
tag, way 0                     41.47, 32.40           MY
tag, way 1                     60.48, 32.40           R0
============================== ====================== =====================

Each channel between a pair is 20.4 um wide and holds the way select and
the hold buffers on the macro inputs. The backs of the two pairs are 4 um
apart. Rows stop 1.08 um from every macro (the keep-out). Macro x and y are
snapped to 0.432 um and 2.16 um, so the pins fall on M4 tracks and the
macros on the site and row grid.

Pins
~~~~

All signal pins are on M5, at the die edge, on M5 tracks.

* North: the 557 pins of the L2 link. Line buffer bit i takes fill bit i
  and sends write-back bit i, so ``l2_rsp_data`` and ``l2_req_data``
  interleave bit by bit, with the control and address pins in the middle.
* South, west of the middle: ``rsp_*``, the slot requests, events,
  ``flush_busy`` and ``scan_out``, which go west to the top's return and
  request logic.
* South, middle: ``clk``, 0.03 um from the middle of the edge (the nearest
  track).
* South, east of the middle: ``rst_n``, scan inputs, ``flush_start``,
  ``slot_replay`` and the request fields, which come up from the crossbar
  slice under the bank.

Signals route on M1 to M6 and the supply pins are on M6, so the partition
leaves M7 and above to the top.

Power grid
~~~~~~~~~~

================= ========= ======== ======== =============================
layer             width     pitch    offset   use
================= ========= ======== ======== =============================
M1, M2            0.018     0.54     0        row rails
M5                0.12      5.4      0.3      straps north-south
M6                0.288     5.4      0.513    straps east-west, supply pins
================= ========= ======== ======== =============================

The M5 straps that cross a macro take its M4 supply stripes down through
V4, so every macro reaches the grid without a ring. The static drop limit
of the partition is 1.0%, and it is judged after routing.

Port budgets
~~~~~~~~~~~~

The partition's budgets follow from the top's paths that end or start at
its pins. Each port delay is what the top spends outside the partition,
counted from the mean clock arrival, so that the partition keeps the rest
of the 1176 ps period less the 35 ps of setup uncertainty.

The top's share was first estimated from its own path, with the
platform's wire model (32 ohm/um and 0.17 fF/um) and repeaters every 60 um
at SS, about 30 ps per segment, and then measured on the placed top. The
request path to the far partition took 632 ps in run P3, so
the request budget was raised from 600 ps to 700 ps. The partition captures
these inputs in registers next to their pins, so the 441 ps left inside is
ample. With the crossbar's issue registers held at the west end (run P7)
the path takes 678 ps, so only 22 ps of the budget are left.

=========== =================================================== ========= ========= ===========
group       outside path at the top                             estimate  placed    budget
=========== =================================================== ========= ========= ===========
request     crossbar select register at the west end, 360 um    300 ps    678 ps    700 ps in
            of lane bus, 4:1 crossbar slice under the bank
reset       reset synchronizer at the west end, 360 um and the  280 ps    365 ps    400 ps in
            reset fanout
return      360 um of return bus to the west end and the setup  270 ps    362 ps    600 ps out
            of the return register
L2 link     a straight M5 stub of 2 um to the top's pin, plus   592 ps    591 ps    600 ps
            the top's own 590 ps                                                    each way
scan        through the top to the tester                       --        --        600 ps
=========== =================================================== ========= ========= ===========

The request group is ``req_*``, ``slot_replay`` and ``flush_start``, the
reset group is ``rst_n``, and the return group is ``rsp_*``, the slot
requests, the events and ``flush_busy``. The scan group also holds
``scan_en`` and ``test_mode``.

The placed figures are from run P7, on the far partition
(``u_bank3``), at SS. Every minimum delay is 0.

``rst_n`` has its own, earlier budget because it also gates
``l2_req_valid`` inside the partition, the one path that crosses the
partition without a register. That path has 1141 - 400 - 600 = 141 ps
inside, so the budget cannot grow without taking time from the L2
outputs. Run P4 delivered the reset 18 ps late, with the far
partition's branch at the end of the buffer tree that also resets the
top's flops, so this input is the first to watch when the clock tree adds
skew.

The constraints are ``flow/vmu_bank/func.sdc`` and ``shift.sdc``. The
abstract of the partition is written from the functional SDC without
drivers, because the timing model would count the driver's delay into
every arc and the top adds its own.

Top
---

Size
~~~~

The top is a rectangle as wide as the four partitions in a row and three
channels:

.. math::

   W = 4S + 3c, \qquad H_{core} = (4S^2 + A_{cells} + A_{taps} + A_{TLB}) / (0.52\,W)

The channel is planned at 4 um (12 um at most). It is widened to the first
value that puts every partition origin on the M5 track pitch (48 nm), so
that the top's north pins and the partition pins share tracks, and makes
the die a whole number of sites wide (54 nm), because the partition row
must fit in the core. The core spans the full width and leaves two rows at
the north and south edges. The partitions sit 2 um below the north edge.
``flow/gyor_vmu/floorplan.tcl`` computes both sizes from the synthesized
netlist and the partition's LEF.

======================================= ================
item                                    run P7
======================================= ================
cells after synthesis                   19,819
flops, all swapped to SDFH              3,895
clock gates                             20
standard cells, scan flops in           3,120.4 um2
taps (estimate)                         85.0 um2
TLB macros (2 x 16.72 x 21.6)           722.3 um2
partitions (4 x 116.91 x 116.91)        54,671.8 um2
channel c                               4.050 um
die W x H                               479.790 x 235.98 um
utilization at the floorplan            52.05%
utilization after placement             52.27%
height under the partitions             117.07 um
======================================= ================

Floorplan
~~~~~~~~~

* The partitions are in instance order from west to east, all R0, at
  x = k (S + c). The channels and the north margin hold no rows (the row
  keep-out at the top is 2.16 um), so they carry wires only.
* The request, return and crossbar logic form a band under the
  partitions' south edges. The request queue, address generation,
  micro-TLB, arbiter, the crossbar's issue registers, the return and the
  TLB's logic are held at the west end, in an inclusive region as wide as
  their area needs at half density (54.9 um in run P7), below the slice
  strips. Left free in run P6, the micro-TLB drifted to a mean x of 191 um,
  far from its TLB macros, and the top grew by 6,400 repair cells.
* Each bank's crossbar slice is held in a 10.8 um strip under its own
  partition, found through the nets that reach the partition's request
  pins. Left free in run P5, all four slices sat at the west end (mean x
  97 um), because a slice has four lane buses in and one bank bus out,
  and the far bank's request then ran its 360 um after the slice.
* Repair buffers join no region, and legalization could not move the ones
  that landed inside the west end (333 cells failed in run P7's first
  try). Before legalization, every repair cell inside a region joins it.
* The TLB macros stack just east of the west end, both R0, so their pins
  face west towards the micro-TLB and the TLB's own logic.
* Top signals use M1 to M7. Over a partition only M7 is free, and it runs
  north-south, so every east-west net of the top runs under the
  partitions. M8 and M9 carry power only.

Pins
~~~~

* North, on M5: each L2 bit is found through its net at a partition pin
  and placed on that pin's track, so it joins the partition by a straight
  stub across the 2 um margin. The two low bits of each partition's line
  address are the bank number, driven by the top, and take the tracks of
  the partition pins that they stand for (bit i of partition k is bit
  W k + i of the top's bus).
* West, on M4, below partition 0: the beat-wide ``seq_`` fields nearest
  the band, then lane 0 to lane 3 going south. Each lane has its mask,
  ``rf_valid``, ``rf_fault`` and ``rf_tag`` bits, and then its
  ``seq_elem`` and ``rf_data`` bits interleaved bit by bit, so that a
  lane's index or store data and its load data sit side by side.
* South, on M5: ``clk`` 1 um from the southwest corner with ``rst_n``
  beside it, the page walker in the west third, ``pclk``, ``presetn`` and
  APB in the middle third, and scan in the east third.

Clock
~~~~~

The clock root is the ``clk`` pin at the southwest corner. A buffered
trunk runs north along the west end to the band and east along it, then
an H-tree with equal branches reaches the four partition clock pins, which
are in the middle of each partition's south edge (x = k (S + c) + S/2).
The top's own registers and the TLB macros hang on taps of the same
level, delayed to match the partitions' flops. The plan's section "Clock
trees" gives the scripts' rules, and run R2 the figures. Up to placement
the clocks are ideal.

Power grid
~~~~~~~~~~

================= ========= ======== ======== ===================================
layer             width     pitch    offset   use
================= ========= ======== ======== ===================================
M1, M2            0.018     0.54     0        row rails
M5                0.12      5.4      0.3      straps north-south, top's own region
M6                0.288     5.4      0.513    straps east-west, top's own region
M7                0.544     10.8     2.0      straps north-south over everything
M8                1.6       21.6     4.0      mesh east-west
M9                1.6       21.6     4.0      mesh north-south, supply pins
================= ========= ======== ======== ===================================

The M7 straps drop onto the partitions' M6 supply pins through V6, about
eleven straps of each net over each partition. The V6 and V8 arrays are
given cut pitches of 80 nm and 114 nm, because the default arrays break
the cut spacing of the rules. The TLB macros' M4 stripes are taken by the M5 straps that cross
them. The platform gives M8 and M9 no resistance, so the later stages set
them (8.4e-3 and 8.9e-3 ohm per square) before the drop analysis. The
static drop limit of the top is 1.5%.

Timing after placement
----------------------

Both levels are placed with the real clocks, scan flops, clock gates, 5%
OCV (10% on the fakeram cells) and the full uncertainty, at SS and FF,
with parasitics estimated from placement. Each level's report is
``3_placed_timing.rpt`` beside its results.

The partition's abstract is written from its database after a first clock
tree (the flow's tree, then the SDC read again and repair), one corner a
session. An abstract of the placed database (runs P2 to P4) was
wrong: the clock-gated nets are unbuffered there, so the model gave the
clock pin 828 fF and 767 ps of insertion, and the top, timing with ideal
clocks, took 756 ps off every partition output.

========= ========================= ========= ========= ==========
level     corner                    WNS       TNS       hold WNS
========= ========================= ========= ========= ==========
vmu_bank  SS 0.63 V 100 C           6.9 ps    0         8.9 ps
vmu_bank  FF 0.77 V 25 C            54.0 ps   0         -2.5 ps
gyor_vmu  SS 0.63 V 100 C           -21.7 ps  -77.7 ps  10.6 ps
gyor_vmu  FF 0.77 V 25 C            173.5 ps  0         -18.5 ps
========= ========================= ========= ========= ==========

Hold is repaired after the clock tree, so the hold figures are shown only.
SLVT is 16.2% of the partition's placed cells and 0.6% of the top's.

The worst paths at SS:

========= ================================= ================================== =========
level     start                             end                                slack
========= ================================= ================================== =========
vmu_bank  ``rst_n``                         ``l2_req_valid``                   6.9 ps
vmu_bank  ``u_pipe/dirty_set[0]``           ``u_lines/state[6]``               10.6 ps
vmu_bank  ``u_pipe/dirty_set[0]``           ``u_lines/state[8]``               11.5 ps
gyor_vmu  ``u_agu/beat_va[28]``             ``u_request/token_now``            -21.7 ps
gyor_vmu  ``u_agu/beat_va[28]``             ``u_request/ready_q``              -15.6 ps
gyor_vmu  ``u_agu/beat_va[147]``            ``u_agu/beat_misalign[1]``         -10.7 ps
========= ================================= ================================== =========

The partition's worst register paths start at the dirty bits in
``u_pipe`` and run through the line buffer match in ``u_lines``, the
write buffer in ``u_store`` and the miss queue in ``u_miss`` back into
``u_lines``, 26 cells in one cycle. The top's worst paths run from the
address generation into the slot count and ``seq_ready`` of
``u_request`` (22 cells), and into the misalignment check.

Runs
----

Each run placed the partition, wrote its abstract and placed the top, as
``make top-place`` does. Slack is the worst setup slack at SS.

==== ============================================================ ========== ==========
run  change                                                       vmu_bank   gyor_vmu
==== ============================================================ ========== ==========
P1   first placement of the RTL, ``rst_n`` in the request budget  -174.9 ps  not run
     (600 ps)
P2   ``rst_n`` budget 400 ps                                      -2.3 ps    -121.2 ps
P3   L2 nets kept free of port buffers at the top                 -2.3 ps    +5.7 ps
P4   request budget 700 ps, newer RTL                             -2.3 ps    +3.0 ps
P5   scan inputs left open, abstract from the partition's first   -7.8 ps    +27.1 ps
     tree, newer RTL
P6   crossbar slices under their partitions, newer RTL            +6.6 ps    -0.1 ps
P7   west-end region, repair cells join regions, newer RTL        +6.9 ps    -21.7 ps
==== ============================================================ ========== ==========

* P1 failed on ``rst_n`` to ``l2_req_valid``, a path through the partition
  that had 600 ps outside at each end. ``rst_n`` got its own budget.
* P2 failed at the top on every L2 bit (TNS -1838.7 ps). The flow had put
  a port buffer on each L2 pin, and with no rows in the north margin the
  buffers sat under the partitions, so each 2 um stub became a 240 um
  detour. The L2 nets are now ``dont_touch`` before global placement.
* P3 measured the request path to ``u_bank3`` at 632 ps against its
  600 ps budget.
* P4's first tree of the partition asked for hold buffers on 8,816
  endpoints and stopped at the buffer limit (RSZ-0060). The scan inputs
  had been looped back to each flop's own output until the chains are
  stitched, which gave every flop a hold check. They are now left open.
  P4's top also used the wrong abstract described above, so its top slack
  was optimistic.
* P6 put the slices under their partitions, but the rest of the top's
  logic followed them east and the top placed 26,453 cells. P7 holds the
  west end and placed 21,988 cells, with its worst paths inside the west
  end.

The partition's tree in P7 is the flow's stock tree and has 261 ps of
skew and -219 ps of setup slack after its repair. It serves the abstract
only, and the clock tree stage proper will replace it. Run P8, with two line buffers, made the partition
112.32 um a side and the top 461.38 x 227.88 um (the table of runs has its
figures).
