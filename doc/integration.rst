Integration notes
=================

Gyor-VMU is delivered as one hard block, ``gyor_vmu``, that holds four
copies of the hardened partition ``vmu_bank``. These notes are for the
chip team that places it. The ports and their timing are specified in the
Gyor-VMU interface; the floorplan note has the pin sides.

Views
-----

``make signoff`` builds every view from the checkout. The paths are
relative to ``build/``.

================== ========================================================== ================================
view               top (``gyor_vmu``)                                         partition (``vmu_bank``)
================== ========================================================== ================================
GDS                ``gyor_vmu/results/asap7/gyor_vmu/base/6_final.gds``       ``vmu_bank/results/asap7/vmu_bank/eco/6_final.gds``
netlist            ``signoff/gyor_vmu/layout/final.v``                        ``signoff/vmu_bank/layout/final.v``
SPEF               ``signoff/gyor_vmu/parasitics/SS.spef`` and ``FF.spef``    ``signoff/vmu_bank/parasitics/SS.spef`` and ``FF.spef``
LEF abstract       written by the flow's ``generate_abstract`` on request     ``vmu_bank.lef`` beside the GDS
Liberty            not written                                                ``vmu_bank_slow.lib``, ``vmu_bank_fast.lib``
SDC                ``flow/gyor_vmu/func.sdc``, ``shift.sdc``                  ``flow/vmu_bank/func.sdc``, ``shift.sdc``
================== ========================================================== ================================

The partition's Liberty views are written one corner a session from an
SDC without driving cells, so that the top does not count the pin driver
twice. The fakeram macros have no layout of their own; their LEF pins
stand in the GDS's place, and their timing views are typical only.

Clocks and modes
----------------

* ``clk`` (1176 ps) enters at the southwest corner and ``pclk`` (10 ns)
  on the south edge, in the middle third. They are asynchronous, and every crossing has a
  synchronizer or a toggle handshake.
* Two modes: functional, with ``scan_en`` and ``test_mode`` low, and scan
  shift at 100 MHz on both clocks, with both high.
* Port budgets are counted from the mean clock arrival at the block's
  registers, as the locked limits state. The chip's clock must reach the
  ``clk`` pin with the latency the chip's budget assumes; the block's own
  insertion is in the run record.

Power
-----

The supply pins are the M9 straps (1.6 um wide, 21.6 um pitch for each
net). The drop analysis feeds them at bumps every 50 um for each rail,
VSS offset by half a pitch, at three points under a 16 um pad
(``signoff/gyor_vmu.power.toml``, written by ``make power-sources``). A
chip bump map coarser than that needs a new drop analysis.

Scan
----

24 chains: chains 0 to 15 run through the partitions (chain 4b + i is
chain i of ``u_bank<b>``), chains 16 to 22 hold the top's ``clk`` flops and
chain 23 its ``pclk`` flops. Each stage inverts. ``scan_chains.txt``
beside each level's results lists every chain in order, and the scan
shift simulation (``make scan-flush-bank scan-flush-top``) checks the
routed netlists against it.
