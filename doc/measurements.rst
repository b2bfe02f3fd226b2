Gyor-VMU measurements
=====================

Sign-off times the top with the partition's Liberty abstract, and counts
clock skew and insertion over the top's own registers only. We therefore
measure three things ourselves, across both levels: flat timing with the
four partitions as logic, the clock arrival at every flop from the ``clk``
port, and the layout figures that the plan sets limits for. Each script
writes a short text report and fails (exit 1) on a limit, on a missing or
unread input, and on any message of the reader or the timer.

====================== ======================================= ==========================
script                 figure                                  limit
====================== ======================================= ==========================
``flat_timing.tcl``    setup and hold WNS, every corner and    not below minus
                       mode                                    ``MEASURE_ALLOWED_NEGATIVE_PS``
                                                               (default 0)
``flat_timing.tcl``    clock insertion at the latest flop      595 ps
``flat_timing.tcl``    clock skew over every flop of ``clk``   100 ps
``layout_figures.tcl`` utilization, each level                 target + 6 points
``layout_figures.tcl`` channels between the partitions         12 um
``layout_figures.tcl`` SLVT share of the cells, each level     35%
====================== ======================================= ==========================

The scripts are in ``scripts/measure``. ``flat_timing.tcl`` runs in
``sta`` (OpenSTA), and ``layout_figures.tcl`` in ``openroad`` on one level's
database.

Flat timing
-----------

Each session reads the Liberty of one corner, both final netlists and
both levels' parasitics:

* Liberty: the platform's ``WC_NLDM_LIB_FILES`` (SS) or
  ``BC_NLDM_LIB_FILES`` (FF) for LVT, RVT and SLVT, and the three fakeram
  views. No view of ``vmu_bank`` is loaded, and the script stops if one is.
* Netlists: the partition's and the top's. The top is linked with
  ``link_design -no_black_boxes``, and ``u_bank0`` to ``u_bank3`` must each
  be a hierarchical instance of the partition's module.
* Parasitics: the top's SPEF, then the partition's SPEF once for each copy
  with ``read_spef -path u_bankN``. A driver without parasitics is allowed
  only where it has no load (the open scan inputs and the spare macro
  outputs).
* Constraints: ``flow/gyor_vmu/func.sdc`` or ``shift.sdc``, read with
  ``::clock_tree_built`` set to 1, so that the clocks are propagated and the
  port budgets count from the mean clock arrival. The bank's macros then
  get the 10% derate that the bank's own SDC gives them.

There is one session for each corner and mode (SS and FF, ``func`` and
``shift``), so no view or generated latency mixes corners. The report gives
WNS and TNS for setup and hold and the ten worst paths of each, one per
endpoint. Every OpenSTA warning fails the run, except message 1010 (no
common period of ``clk`` and ``pclk``), because every path between the two
clocks is bounded by ``set_max_delay``.

With ``MEASURE_CLOCK_TREE_BUILT=0`` the SDC is read with ideal clocks, for
a top that has no tree yet. The clock arrival is then not measured, and
the functional sessions fail on it.

Note that ``/opt/signoff/sdc.tcl`` finds no database in ``sta``, so it
takes the port-budget reference from every register of the clock,
including the partitions' flops and the macros. The report gives that
reference and the mean over the top's own flops, so that the top's port
paths can be compared with sign-off's.

Clock arrival
-------------

In the functional sessions, the script takes the latency of the active
edge at the clock pin of every edge-triggered flop of both levels, from
the clock port through the top's tree and each partition's tree. The
latency is the late arrival with the SDC's derates, less the source edge.
Macros are not flops and are left out.

* Insertion is the largest latency of ``clk`` at any flop.
* Skew is the largest minus the smallest latency of ``clk`` over every flop.
* A flop that no clock reaches, or an ideal arrival, fails the run.
* ``pclk`` is reported with the same figures, without a limit.

The report splits the figures into the top and each partition, and names
the earliest and the latest flop. In the shift mode ``scan_en`` is held at
1, and OpenSTA passes no edge through a clock gate whose test enable is 1.
Those flops are untimed there, so the clock figures come from the
functional mode only.

Layout figures
--------------

Utilization is counted as the plan counts it: standard cells and taps plus
macros, over the core area. At the top the partitions count as macros by
their footprint. Fill and decap are never counted. The limit is the
level's ``TARGET_UTILIZATION`` plus the six points that the floorplan check
allows after buffering (60% for the partition, 58% for the top). On the
routed partition (``6_final.odb``) the script and sign-off's placement check
both counted 33,154 cells and 61.29%.

The channel between two neighbouring partitions is the gap between their
bounding boxes. Exactly four partitions must be found, in one row, inside
the die, and every channel must be wider than zero and at most 12 um.

The SLVT share is the number of cells whose master ends in ``_SL``, over
every standard cell that is not a tap, fill or decap. A master without an
ASAP7 flavour in its name fails the run.

Running
-------

``mk/measure.mk`` holds the targets:

===================== ===============================================================
target                runs
===================== ===============================================================
``measure``           every script on the final layout, two at a time, and a
                      summary in ``build/measure/final/summary.txt``
``measure-bad``       each script on a bad input, which it must reject for the
                      expected reason
``measure-early``     ``measure`` on netlists and placement parasitics written from
                      the flow's databases (``MEASURE_BANK_STAGE``, default
                      ``4_cts``, and ``MEASURE_TOP_STAGE``, default ``3_place``)
``measure-early-bad`` ``measure-bad`` on the same early inputs
===================== ===============================================================

The inputs are variables. By default the netlists are sign-off's
``layout/final.v`` and the parasitics its ``parasitics/SS.spef`` and
``FF.spef`` under ``build/signoff/NAME``, and the databases are
``6_final.odb`` of each level. The limits are ``MEASURE_ALLOWED_NEGATIVE_PS``,
``MEASURE_INSERTION_LIMIT_PS``, ``MEASURE_SKEW_LIMIT_PS``,
``MEASURE_SLVT_LIMIT_PCT``, ``MEASURE_CHANNEL_LIMIT_UM``,
``MEASURE_BANK_UTILIZATION_LIMIT_PCT`` and
``MEASURE_TOP_UTILIZATION_LIMIT_PCT``.

``measure-bad`` expects these failures:

========================================= =============================================
bad input                                 expected failure
========================================= =============================================
a missing SPEF                            ``inputs``
the top's netlist without ``u_bank3``     ``partitions``
a partition SPEF with an extra net        ``messages`` (or ``parasitics``)
allowed slack +100 ns, insertion limit    ``setup``, ``hold``, ``insertion``, ``skew``
10 ps, skew limit 1 ps
the top with ``u_bank3`` moved 9 um east  ``channel/u_bank2-u_bank3``
utilization limit 10%, SLVT limit 1%      ``utilization``, ``slvt_share``
========================================= =============================================

Early inputs
------------

Before sign-off has exported the routed levels, ``write_level.tcl`` writes
each level's netlist without its physical-only cells, and its parasitics
with ``estimate_parasitics -placement`` and the platform's wire figures.
That SPEF has one set of values, which serves both corners. The placed top
has no clock tree, so its clock figures mean nothing until the tree is
built, and its timing is best read with ideal clocks.

We checked the flat session against the flow on the placed top
(``3_place.odb``) and the partition after its first tree (``4_cts.odb``).
With ideal clocks and the top's SDC alone, the path from
``u_agu/beat_va[61]`` to ``u_request/token_now`` came out at -6.5 ps at SS,
exactly as in the top's own placement report.

Weaknesses
----------

* Flat timing reads the top's SDC only. The partition's port budgets play
  no part, which is the point, but an exception that only the partition's
  SDC holds would be missed.
* The port-budget reference of the flat run differs from sign-off's top
  run, as described above.
* Shift-mode timing leaves the flops behind clock gates untimed (OpenSTA).
* The utilization limit is ours. The plan sets only the floorplan targets.
