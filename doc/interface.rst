Gyor-VMU interface
==================

Gyor-VMU executes decoded vector loads and stores for one in-order vector
core. A beat from the sequencer carries up to four elements. The unit
translates the element addresses, serves them from a 32 KiB two-way,
physically tagged, write-back buffer in four banks, and returns load data on
the register file's 256-bit write port. Each bank has its own credit-based
link to L2. This page gives what is seen at the ports and registers. The
implementation is in the plan (the Gyor-VMU plan).

Conventions
-----------

* All ports on ``clk`` are sampled and driven on its rising edge. Ports of
  ``apb_`` are on ``pclk``, which is asynchronous to ``clk``.
* Cycle 0 of a beat is the ``clk`` cycle in which ``seq_valid`` and
  ``seq_ready`` are both high. "Returns in cycle k" means that the lane's
  ``rf_valid`` bit is high in cycle k.
* Lane i of a 256-bit bus is bits ``[64*i +: 64]``. Bank k of an ``l2_``
  bus of width W per bank is bits ``[W*k +: W]``.
* Memory is little-endian. Byte k of an element is at its address plus k
  and in bits ``[8*k +: 8]`` of its lane. Byte j of a line is in bits
  ``[8*j +: 8]`` of the first L2 beat for j below 32, and in bits
  ``[8*(j-32) +: 8]`` of the second beat otherwise.
* Sizes are in bytes: ``seq_size`` 0, 1, 2 and 3 give 1, 2, 4 and 8 bytes.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  description
=============== ===== ====== ==========================================================
clk             in    1      core clock, 850 MHz
rst_n           in    1      core reset, active low, asynchronous to ``clk``
pclk            in    1      APB clock, 100 MHz
presetn         in    1      APB reset, active low, asynchronous to ``pclk``
scan_en         in    1      scan shift enable
test_mode       in    1      scan test mode, 0 in functional mode
scan_in         in    24     scan chain inputs (16 for the banks, 8 for the top)
scan_out        out   24     scan chain outputs
=============== ===== ====== ==========================================================

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Sequencer request (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  description
=============== ===== ====== ==========================================================
seq_valid       in    1      a beat is offered
seq_ready       out   1      the unit accepts the beat offered in this cycle
seq_store       in    1      1 for a store beat, 0 for a load beat
seq_mode        in    2      0 unit stride, 1 strided, 2 indexed; 3 is decoded as indexed
seq_size        in    2      element size, 1 to 8 bytes
seq_mask        in    4      element i is active when bit i is 1
seq_tag         in    5      beat tag, returned with each element
seq_base        in    39     virtual base address
seq_stride      in    39     byte stride of a strided beat (two's complement)
seq_elem        in    256    indices and store data, one 64-bit lane per element
=============== ===== ====== ==========================================================

Register-file write port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  description
=============== ===== ====== ==========================================================
rf_valid        out   4      lane i returns an element in this cycle
rf_tag          out   20     tag of lane i's element at ``[5*i +: 5]``
rf_fault        out   4      lane i's element faulted, its data is zero
rf_data         out   256    load data of lane i, zero-extended from its size
=============== ===== ====== ==========================================================

The port has no ready signal. The register file takes every return.

L2 links (north edge)
~~~~~~~~~~~~~~~~~~~~~

Each bank k has its own link. The widths below are per bank, and the ports
are four times as wide.

=============== ===== ====== ==========================================================
port            dir   width  description
=============== ===== ====== ==========================================================
l2_req_valid    out   1      a request beat is sent
l2_req_write    out   1      1 for a write beat, 0 for a read request
l2_req_id       out   3      line buffer of the request
l2_req_addr     out   34     line address, PA[39:6]
l2_req_data     out   256    write data, zero in a read request
l2_req_credit   in    1      L2 returns one request credit
l2_rsp_valid    in    1      a response beat arrives
l2_rsp_id       in    3      line buffer that the beat is for
l2_rsp_last     in    1      second and last beat of the line
l2_rsp_data     in    256    read data
=============== ===== ====== ==========================================================

Page walker (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  description
=============== ===== ====== ==========================================================
ptw_req_valid   out   1      a walk is requested
ptw_req_ready   in    1      the walker accepts the request
ptw_req_vpn     out   27     virtual page number, VA[38:12]
ptw_rsp_valid   in    1      the walk's result, for one cycle
ptw_rsp_ppn     in    28     physical page number, PA[39:12]
ptw_rsp_perm    in    2      bit 0 read allowed, bit 1 write allowed
ptw_rsp_fault   in    1      the page is not mapped
=============== ===== ====== ==========================================================

APB (south edge, on ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard APB3 slave ports: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr``.

Loads and stores
----------------

Element addresses
~~~~~~~~~~~~~~~~~

Element i of a beat has the virtual address below, taken modulo 2^39.

============ ============================================================
mode         address of element i
============ ============================================================
unit stride  ``seq_base + i * size``
strided      ``seq_base + i * seq_stride``
indexed      ``seq_base + seq_elem[64*i +: 64]``
============ ============================================================

A store's data for element i is the low ``size`` bytes of
``seq_elem[64*i +: 64]``. An indexed store carries two elements: indices in
lanes 0 and 1, and their data in lanes 2 and 3, so element i's data is
``seq_elem[128 + 64*i +: 64]``. Mask bits 2 and 3 of an indexed store are
ignored.

Translation and faults
~~~~~~~~~~~~~~~~~~~~~~

Pages are 4 KiB. The physical address is ``{ppn, VA[11:0]}``, 40 bits. An
element faults when:

* its address is not a multiple of its size,
* its page walk returned ``ptw_rsp_fault``,
* it is a load to a page without read permission, or a store to a page
  without write permission.

A misaligned element is not translated and starts no refill or walk of its
own. A faulting element reads and writes nothing. Load or store, it returns
on its lane with ``rf_fault`` set and ``rf_data`` zero, in the cycle in
which it would have returned as a hit. A return with ``rf_fault`` set
reports the fault for its tag and lane and writes no register, so the
register file takes it as a fault report only. A store element that has
returned without ``rf_fault`` can no longer fault. Translations, faults
included, are held in the TLBs until an invalidate or a core reset.

The micro-TLB fills invalid entries first and then replaces in first-in,
first-out order, so up to 16 pages used since the last invalidate all stay
in it. A beat's missing pages are refilled one at a time, lowest lane
first. A refill can replace a page that another lane of the same beat hit,
and that page is then refilled too. A micro-TLB miss looks up the TLB (set
VPN[6:0], two ways) and walks only when that misses. The TLB fills an
invalid way of the set first, and otherwise the way that the set's victim
bit names. After each fill the bit names the other way from the one just
filled. A walk's result fills both TLBs.

Returns
~~~~~~~

Each active element of a load beat returns exactly once, on lane i for
element i, with the beat's tag. A store element returns only when it
faults. Returns of different elements may come in any order, except as the
timing below fixes.

Hit timing
~~~~~~~~~~

An element hits when its page is in the micro-TLB and its line is in the
buffer with no earlier element to that line still waiting. Let the bank of
an element be PA[7:6], equal to VA[7:6], and let n be the largest number of
active elements of a beat in one bank (1 to 4).

* Element i of a load beat accepted in cycle 0, whose elements all hit or
  fault, returns in cycle ``8 + r``, where r is the number of active
  elements in lanes below i with the same bank. The beat's last element
  returns in cycle ``7 + n``, at most 11.
* This holds for every such beat that is not queued behind a translation
  miss, whatever misses other beats have.
* A faulting element counts in n and r like any other, and returns in
  cycle ``8 + r`` whenever the pages of its beat are in the micro-TLB, even
  if other elements of the beat miss in the buffer.
* A store that hits waits only when its bank's write buffer is full, and
  later loads to its line miss while it waits. The buffer can be full only
  while the bank has a fill, a victim read, a replay or the flush walk, or
  when the store's beat has a faulting element.
* A beat with no active element is accepted and returns nothing.
* A load element that misses returns later, in a cycle that the unit
  chooses. The latency of a miss is not bounded by this interface, but
  every element returns.

Acceptance
~~~~~~~~~~

``seq_ready`` is a register output. After a beat with n elements in one bank
is accepted, ``seq_ready`` is low for the next n-1 cycles. A store beat of
elements narrower than 64 bits owes 2n cycles instead, and ``seq_ready`` is
low for the next 2n-1 cycles, because each narrow store needs a free macro
cycle in its bank to drain its merged word. With every beat
conflict-free (n = 1) and every element a hit, ``seq_ready`` stays high,
and the unit returns four elements a cycle. Conflict-free 64-bit store hits
are also accepted every cycle. ``seq_ready`` may also be low:

* while a micro-TLB miss is being refilled, and until the beats queued
  behind it have issued,
* for single cycles that a bank needs for fills, evictions, replays of
  missed elements and write-buffer drains,
* while a bank's miss queue holds 5 or more of its 14 entries.

The sequencer may hold ``seq_valid`` high with changing contents while
``seq_ready`` is low. A beat is taken only in a cycle with both high.

Ordering
~~~~~~~~

The contents of memory and every load's data are as if the elements were
performed one at a time, in beat order and, within a beat, in lane order.
The cases where requests meet:

================================================ ===========================================================
case                                             outcome
================================================ ===========================================================
two lanes of one store beat on one word          both are written, the higher lane last; bytes that only
                                                 the lower lane wrote keep its data
two lanes of one load beat on one word           both return the same data
a load after a store to the same bytes           the load returns the store's data, at any distance, hit
                                                 or miss
a store to a line that is being filled           the store is queued behind the fill and the elements
                                                 before it, and is written after them
a store or load to a line that is being evicted  the eviction carries every earlier store to that line;
                                                 the access then misses and refetches the line, which L2
                                                 returns with the written data
an access to a line with elements still queued   queued behind them, even after the fill is written
a replayed element beside a new hit              the replay uses a slot that no new element uses; the
                                                 hit's timing is unchanged
a load to a line that misses in another lane     each element of the beat returns once with the data of
                                                 its own address
TLB invalidate during traffic                    beats that issue after the invalidate reaches the core
                                                 domain use new translations and earlier ones may use old
                                                 ones, the elements of a beat issuing when it arrives may
                                                 mix the two, and a walk outstanding at the invalidate
                                                 refills nothing
buffer flush during traffic                      every line that is dirty when the flush reaches its set is
                                                 written to L2; lines loaded after that point may stay;
                                                 data is never lost or reordered
APB counter read during a core reset             completes, with the last snapshot taken before the reset,
                                                 or with a new snapshot of the counts since the reset if
                                                 the reset ends before the read reaches the core domain
================================================ ===========================================================

The replacement policy within a set is the implementation's. A set holds
two lines, so a working set with at most two lines in each set hits once
it is loaded.

L2 link
-------

Each bank's link works alone. A request beat is sent only with a credit
in hand. The bank holds ``L2_CREDITS`` (4) credits after reset, spends one
for each beat sent, and gains one for each cycle with ``l2_req_credit``
high.

* A read is one beat with ``l2_req_write`` low and ``l2_req_data`` zero.
* A write is two beats with ``l2_req_write`` high and the same id and
  address: the first carries bytes 0 to 31 of the line, the second bytes 32
  to 63. Other beats of the same bank may not come between them. A write
  has no response.
* Apart from the two beats of a write, beats of different line buffers may
  go in any order.
* A read's response is two beats with the request's id, bytes 0 to 31
  first, with ``l2_rsp_last`` high on the second. Beats of responses with
  different ids may interleave. Responses are never refused.
* A bank writes a line back only when an element was stored to it since it
  was last filled, and each write-back needs its own such store.
* L2 must perform each bank's requests in the order sent, so a read after a
  write of the same line returns the written data.
* At most ``LINE_BUFFERS`` (2) reads of one bank are outstanding.
* A bank's request id is the index of one of its line buffers, from 0 to
  ``LINE_BUFFERS`` - 1, and its unused upper bits are 0. Only the bits of
  ``l2_rsp_id`` that such an id can use are read.
* A core reset resets the far end too, which drops a write whose second beat
  it has not received.

Page walker
-----------

``ptw_req_valid`` stays high with a steady ``ptw_req_vpn`` until
``ptw_req_ready`` is high. One walk is outstanding at a time. Its result
arrives later as a one-cycle ``ptw_rsp_valid`` and is never refused.

Registers
---------

APB addresses are byte offsets. Accesses complete with ``apb_pready`` high.
Every access completes without a wait state, except a counter read and an
access just after ``presetn`` (below). A counter read waits for a handshake
with the core clock domain.

======== ============== ====== ==========================================================
offset   name           access description
======== ============== ====== ==========================================================
0x000    CTRL           rw     bit 0 COUNT_EN: counters count when 1; bit 1 TLB_INV and
                               bit 2 FLUSH: writing 1 starts the action, and both read 0
0x004    STATUS         ro     bit 0 FLUSH_BUSY: a flush is in progress
0x010    HIT_COUNT      ro     elements that hit in the buffer
0x014    MISS_COUNT     ro     elements that missed in the buffer
0x018    CONFLICT_COUNT ro     elements that lost bank arbitration in their beat's first
                               issue cycle
======== ============== ====== ==========================================================

* Bits not listed read 0 and are ignored on a write.
* An access to any other offset, or a write to a read-only register,
  completes with ``apb_pslverr`` high and changes nothing. Its read data is
  zero.
* HIT_COUNT and MISS_COUNT count hits and misses in the buffer, whether or
  not the page was in the micro-TLB.
* The counters are 32 bits and wrap. They count only while COUNT_EN, as
  seen in the core domain, is 1. A replayed element is not counted again,
  and a faulting element is counted by none of them. Each counter read takes
  a new snapshot of all three counters.
* FLUSH_BUSY is 1 from the write of FLUSH until every bank has written back
  and invalidated every line. A core reset ends the flush. ``presetn``
  clears FLUSH_BUSY, but a flush then running goes on unreported, so FLUSH
  must be written again to wait for a flushed buffer.
* TLB_INV empties the micro-TLB and the TLB.
* A FLUSH written while FLUSH_BUSY is 1 is ignored.
* Offsets that are not a multiple of 4 count as unmapped.
* An access whose setup phase falls within three ``pclk`` edges after
  ``presetn`` rises may take wait states.

Resets
------

=========== ================================ ====================================================
reset       minimum length                   what it clears
=========== ================================ ====================================================
rst_n       4 ``clk`` cycles                 every register on ``clk`` except the APB handshake
                                             and snapshot; the buffer's valid and dirty bits, the
                                             TLBs, the queues, the L2 credits
presetn     6 ``pclk`` cycles and 6 ``clk``  CTRL, the APB handshake on both sides and the snapshot
            cycles
=========== ================================ ====================================================

* ``rst_n`` must reset the sequencer, the register file's port, the far end
  of every L2 link and the page walker with the unit, so that no transfer is
  in flight across it. Data held in the buffer is lost.
* The core is in reset from the third rising edge of ``clk`` after
  ``rst_n`` falls, because of the synchronizer, and the banks from the
  fourth. From the third edge on ``seq_ready``, ``rf_valid``,
  ``l2_req_valid`` and ``ptw_req_valid`` are low, and the inputs of those
  interfaces are ignored. ``seq_ready`` rises no later than the fourth
  rising edge of ``clk`` after ``rst_n`` rises, and the banks leave reset
  one edge later. In test mode the whole unit is in reset while ``rst_n``
  is low, and ``seq_ready`` rises no later than the second edge.
* ``rst_n`` alone leaves CTRL unchanged. APB accesses continue during it.
  A counter read completes as the Ordering table gives. A FLUSH written
  during it completes at once, and FLUSH_BUSY reads 0 from the third
  ``pclk`` edge after the write.
* ``presetn`` alone clears CTRL. The core sees COUNT_EN fall within three
  ``clk`` cycles after the clear, and keeps its traffic. A counter read that
  was in progress is abandoned. A TLB_INV or FLUSH written later than one
  ``pclk`` cycle before ``presetn`` falls may be lost.
* ``scan_en`` and ``test_mode`` must be low through both resets in
  functional operation.
