# Gyor-VMU

Gyor-VMU is the vector memory unit of an in-order vector core, on ASAP7 at
850 MHz. It takes decoded vector loads and stores from the sequencer,
generates four element addresses a cycle, translates them in a four-port
16-entry micro-TLB backed by a 256-entry two-way TLB, and serves them from
a 32 KiB two-way, physically tagged, write-back buffer in four banks,
through a 4x4 crossbar. Each bank is one copy of the hardened partition
`vmu_bank`, with its data in four `fakeram_256x64` macros and its tags in
two `fakeram7_64x28`. The withdrawn 256x128 macro is used nowhere, and the
flow's platform copy leaves it out.

![gyor_vmu by unit](doc/images/gyor_vmu_units.png)

The top `gyor_vmu` after its clock tree (run R5, `make picture-units`):
the four partitions along the north edge with the L2 port buffers above
them, the top's logic coloured by unit in the west end beside the two TLB
macros, and the clock trunk from the southwest corner to one driver under
each partition. The partition by unit is in `doc/images/vmu_bank_units.png`
(run R4, `make bank-picture-units`).

**Status.** The partition `vmu_bank` is signed off: `signoff run
signoff/vmu_bank.toml --record` gives SIGNOFF PASS on run R4 after its ECO
and again on run R6, built by `make signoff` from a clean checkout, with
the same figures (in `runs/signoff.csv`). The top
`gyor_vmu` (run R5) is not yet signed off; its open items are below and in
`signoff/pending`. Release 1.0 has not been made.

## Targets and results

The run records are `runs/first_pass.rst` (R1 to R3) and
`runs/closure.rst` (R4 on). A figure names the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, every hit load beat | at most 11 cycles | 11 | bench `+test=workload` |
| conflict-free throughput | 4000 elements / 1000 cycles | 4000 | bench `+test=workload` |
| bench runs | all pass | 12 of 12 at each level | `make bench` |
| coverage, lines / branches | 90% | top 99.3% / 99.0%, partition 98.8% / 98.5% | `make ci` (top), R4 sign-off (partition) |
| mutants, top (all / control) | 26 of 30 / 14 of 20 | 28 / 19 | `make bench` |
| mutants, partition (all / control) | 26 of 30 / 14 of 20 | 27 / 19 | R4 sign-off |
| core clock, partition | 1176 ps at SS, 5% OCV | setup +15.1 ps, hold +2.6 ps | R4 sign-off |
| core clock, top | 1176 ps at SS, 5% OCV | -36.6 ps in the flow's final report, open | R5 |
| static IR drop, partition | 1.0% | 0.72% | R4 sign-off |
| static IR drop, top | 1.5% | 4.29% in R2; 44.6% on VSS in R5's flow analysis (rails without vias, fixed for the next run), open | R2, R5 |
| die area, partition | at most 12,700 um2 | 12,254 um2 | R4 sign-off |
| die area, top | at most 105,700 um2 | 102,458 um2 (455.0 x 225.2 um) | R5 floorplan |
| utilization, partition | 54%, at most 60% routed | 53.75% at the floorplan, 56.87% routed | R4, `make measure-layout-bank` |
| utilization, top | 52% | 51.99% at the floorplan, 52.57% placed | R5 |
| channels between partitions | at most 12 um | 4.07 um | R5 |
| SLVT share | at most 35% at each level | 16.8% partition | R4 |
| cells, partition | 40,000 locked | 22,867 synthesized, 26,127 routed | R4 |
| power, workload at 850 MHz | recorded | partition 27.7 mW | R4 sign-off |
| DRC, LVS, routing | clean | partition clean | R4 sign-off |
| flat insertion and skew | 595 ps, 100 ps | 670 ps and 136 ps at SS in R2 and R3, open | `make measure` |
| flat timing, both levels | no negative slack | open, last measured on R2 and R3 | `make measure` |
| scan shift through every chain | every chain | partition: 4 chains, 4,535 flops pass | R4 and R6, `make scan-flush-bank` |

Figures that rest on the fakeram timing views are estimates, because those
views are typical-only (they carry a 10% derate); power and drop count the
macros by the limits' fixed figures.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds behavioural models of the three macros |
| `tb/` | self-checking top-level testbench, reference model, L2, walker and APB models, register bench, partition checks, four-state bench, scan shift bench |
| `model/` | Murphi models of the L2 link and the bank pipeline, and the miss-queue depth check (`make model`) |
| `flow/` | platform setup, SDC by level and mode, ORFS configuration by stage, and the scan, clock tree, floorplan, power grid and ECO scripts |
| `signoff/` | sign-off configuration of each level, locked limits, supply feed points, open items |
| `scripts/` | own checks: four-state simulation, floorplan check, scan shift, flat timing, layout figures, drop by layer, layout pictures |
| `mk/` | make targets for measurements, scan shift, hand-off views and pictures |
| `doc/` | the interface, the plan, the floorplan, verification, DFT, measurements, integration notes, the models and the design review |
| `runs/` | the table of flow runs, a record of each run that decided something, and the sign-off record |
| `tests/cases/` | replay sequences of the models' counterexamples |

## Tools

The project needs the `signoff` command, which is the sign-off of every
level, and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and KLayout, as installed on the build machine.
`make model` also needs Debian's `rumur`.

## Use

```
make ci          # the test command: lint, four-state check, bench, mutants
                 # and coverage at both levels, the partition through global
                 # placement, early sign-off of both levels, the floorplan check
make signoff     # both levels to GDS, signoff run on each, then the own
                 # scripts (flat timing, clock arrival, layout figures, scan
                 # shift); hours, outside CI
make views       # the hand-off views from the signed-off databases
make bench-bad   # the bench's own checks on their bad inputs
make check-top   # the floorplan check on the top's placement; check-top-bad
                 # runs it on a moved L2 pin, where it must fail
make model       # the Murphi models (outside CI)
```

`build/` holds every generated file. Each stage saves its database and
depends on a hash of its committed inputs, so a stage is redone when the
content of one of its inputs changes, not its date.

## RTL freeze

RTL freeze was declared on the RTL of commit c3d41e6. Three changes came
after it, each for a report: the partition's L2 id carries only the line
buffer index (the top's `constrained` check), a reset register beside each
partition (the reset reached the far partition 43 ps late in R2), and a
miss queue of 14 entries (sign-off's mutants found entries 14 and 15
unreachable). The plan's section "RTL freeze" gives each.

## Open items

Every open item that `signoff` judges has a row in `signoff/pending`; the
own scripts' misses have rows under keys without a colon.

- The top, run R5: routed with no violation; its final report read
  setup at -36.6 ps, which its ECO repaired in its own reading. The
  floorplan left the rails on the partitions' halo edges almost without
  vias (44.6% of drop on VSS in the flow's analysis), so R5 cannot pass
  sign-off's drop; the grid is fixed for the next top run. R5's ECO and
  sign-off had not finished when this state was recorded.
- Run R6, `make signoff` from a clean checkout: the partition gave
  SIGNOFF PASS with R4's figures (setup +15.1 ps, hold +2.6 ps, drop
  0.72%). It also found two faults in the scripts that R4 and R5 hid
  (clock gates made dont_touch, port buffers upsized in the packed
  strip), both fixed. The top, rebuilt from its floorplan with the grid
  fix, routed globally with no overflow at -15.3 ps and was in detailed
  routing when this state was recorded.
- The top's sign-off rows (slack, slew, port buffers, crossings, drop,
  levels, record) are those of run R2 with what R5 and R6 change.
- Flat insertion and skew were last measured on R2 and R3 (670 ps and
  136 ps at SS, limits 595 ps and 100 ps). R5's scripted partition tree
  and the top's gate taps are meant to close them.
- Weaknesses: the partition checks bound into the bench (a dirty line is
  valid, no valid bit on a pending fill, and four more) run only in
  `make bench-bad`, because sign-off's mutant build flattens the
  partition; the unit pictures draw clock connections as straight lines;
  the partition's L2 input budget of 600 ps no longer holds with the
  top's port buffers (the partition has slack for it, and the top times
  through the partition's views).
