Placement runs P1 to P8
=======================

We placed both levels with the real 850 MHz clock, scan flops, clock gates
and OCV from the first run, to find the long paths while the RTL can still
move. The floorplan note has the sizes that each run produced.

P1: reset through the partition
-------------------------------

The partition missed by 174.9 ps on ``rst_n`` to ``l2_req_valid``. The
synchronized reset gates the L2 valid output in the partition, and the
first SDC gave that input the request budget of 600 ps outside, while the
output kept its own 600 ps. We gave ``rst_n`` its own budget of 400 ps,
since it leaves a register at the west end and crosses no logic.

P2: port buffers on the L2 pins
-------------------------------

The partition closed at -2.3 ps, but the top failed on every L2 bit
(WNS -121.2 ps, TNS -1838.7 ps). The flow had put a port buffer on each L2
pin, and with no rows in the 2 um north margin the buffers sat under the
partitions, so each straight stub became a detour of about 240 um. The L2
nets are now ``dont_touch`` before global placement.

P3: request path to the far bank
--------------------------------

The top met timing (+5.7 ps), but the request path to ``u_bank3`` took
632 ps against the partition's 600 ps budget. We moved the request budget
to 700 ps, which leaves the partition 441 ps, because its inputs are
captured in registers beside their pins.

P4: hold buffers on unstitched scan inputs
------------------------------------------

The partition's first clock tree asked for hold buffers on 8,816 endpoints
and stopped at the buffer limit (RSZ-0060). The scan inputs had been tied
back to each flop's own output until the chains are stitched, which gave
every flop a hold check. They are now left open. P4's top also read an
abstract of the placed partition, whose unbuffered gated clock nets gave
the clock pin 767 ps of insertion, so its slack (+3.0 ps) was optimistic.

P5: abstract after a first tree
-------------------------------

The abstract now comes from the partition after the flow's tree and
repair, one corner a session. Both levels are within the 59 ps allowed at
placement:

======== ========= ========= ======== =========================================
level    WNS (SS)  TNS (SS)  hold     worst path
======== ========= ========= ======== =========================================
vmu_bank -7.8 ps   -11.6 ps  9.0 ps   ``u_pipe/dirty_set[0]`` to ``u_lines/state[6]``
gyor_vmu +27.1 ps  0         10.3 ps  ``u_reset/u_core_sync/q`` to ``ptw_req_valid``
======== ========= ========= ======== =========================================

The partition's worst path runs from the dirty bits through the line
buffer match, the write buffer and the miss queue back into the line
buffers, 29 cells in one cycle. It is the first candidate for an RTL
register when the tree adds its skew. Not run: clock tree proper, routing,
and every check after placement. P5 was run on the RTL before narrow store
beats were given two issue cycles, so the top's request stage has changed
since.

P6: crossbar slices under their banks
-------------------------------------

Each bank's 4:1 slice was held in a region under its bank. The partition
reached +6.6 ps and the top -0.1 ps, but the top grew to 26,453 cells: the
micro-TLB had drifted to a mean x of 191 um, away from its TLB macros at
the west end, and repair buffered the long nets.

P7: west-end region
-------------------

A region at the west end holds the request, micro-TLB and return logic.
The first try stopped in detailed placement on 333 repair buffers inside
the region, so repair cells now join the region of their driver before
legalization. The top came back to 21,988 cells.

======== ========= ========= ======== =============================================
level    WNS (SS)  TNS (SS)  hold FF  worst path
======== ========= ========= ======== =============================================
vmu_bank +6.9 ps   0         -2.5 ps  ``rst_n`` to ``l2_req_valid``
gyor_vmu -21.7 ps  -77.7 ps  -18.5 ps ``u_agu/beat_va[28]`` to ``u_request/token_now``
======== ========= ========= ======== =============================================

The top's worst paths end in the request stage's token and ready
registers, 22 cells from the address registers of cycle 1, and in the
misalignment flags. Both are RTL work for the next round. P7 ran on the
RTL before narrow store beats were given two issue cycles and before
``LINE_BUFFERS`` went from 4 to 2.

P8: two line buffers
--------------------

At four line buffers the partition synthesized to 27,047 cells against the
20,000 planned. Two, the lowest value of the range, gives 23,654 and is the
nearest, and every bench run passes there. P8 also has the narrow store
beats that owe two issue cycles.

The first top placement of P8 stopped in detailed placement::

  [WARNING DPL-0008] Region placement check failed (21).
  [ERROR DPL-0033] detailed placement checks failed.

Legalization had found no cell in a wrong region. The 21 cells, repair
buffers of the crossbar slices, were moved out of their regions by the
wirelength improver that runs after it, so the top now runs without the
improver (ENABLE_DPO = 0).

======== ========== ========== ========= ==========
level    WNS (SS)   TNS (SS)   cells     SLVT
======== ========== ========== ========= ==========
vmu_bank +14.7 ps   0          22,713    19.6%
gyor_vmu -16.6 ps   -59.7 ps   21,748    0.4%
======== ========== ========== ========= ==========

The partition shrank from 116.91 um to 112.32 um a side, and the top from
479.8 to 461.4 um wide. The top's worst paths are still
``u_agu/beat_va[147]`` to ``u_request/token_now`` (-16.6 ps) and to
``u_request/ready_q`` (-15.6 ps). The floorplan check passed 37 items on
the top.
