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

![gyor_vmu after placement](doc/images/gyor_vmu_placed.png)

The top `gyor_vmu` after placement: the four partitions along the north
edge, the top's logic and the two TLB macros below them (`make picture`).

**Status: not signed off.** Both levels are placed from committed scripts.
Clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit latency, every hit load beat | at most 11 cycles | 11 | bench `+test=workload` |
| conflict-free throughput | 4000 elements / 1000 cycles | 4000 | bench `+test=workload` |
| bench runs | all pass | 12 of 12 | `make bench` |
| mutants caught, top (all modules / control) | 85% / 70% | 90% / passed | `make bench` |
| mutants caught, partition (all modules / control) | 85% / 70% | 80% / passed, open | `make bench` |
| core clock, partition | 1176 ps at SS with 5% OCV | WNS +14.7 ps, placed | run P8 |
| core clock, top | 1176 ps at SS with 5% OCV | WNS -16.6 ps, TNS -59.7 ps, placed | run P8 |
| cells, partition (`LINE_BUFFERS` = 2) | about 20,000 planned, 40,000 locked | 23,654 synthesized | run P8 |
| cells, top | about 18,000 planned, 36,000 locked | 19,819 synthesized | run P8 |
| utilization, partition | 54% | 53.9% at the floorplan, S = 112.32 um | run P8 |
| utilization, top | 52% | 51.97% at the floorplan, 461.4 x 227.9 um | run P8 |
| channels between partitions | at most 12 um | 4.03 um | run P8 |
| SLVT share | at most 35% at each level | 19.6% (partition), 0.4% (top), placed | run P8 |
| static IR drop | 1.0% partition, 1.5% top | not run | |
| insertion delay and skew | 595 ps, 100 ps | not run | |
| DRC, LVS, routing | clean | not run | |

Figures that rest on the fakeram timing views are estimates, because those
views are typical-only (they carry a 10% derate).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds behavioural models of the three macros |
| `tb/` | self-checking top-level testbench, reference model, L2, walker and APB models, four-state bench |
| `model/` | Murphi models of the L2 link and the bank pipeline (`make model`) |
| `flow/` | platform setup, SDC by level and mode, ORFS configuration and Tcl hooks |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `scripts/` | own checks: four-state simulation, floorplan check, layout picture |
| `doc/` | the interface, the plan, the floorplan, the models and the design review |
| `runs/` | the table of flow runs and a record of each run that decided something |
| `tests/cases/` | replay sequences of the models' counterexamples |

## Tools

The project needs the `signoff` command, which is the sign-off of every
level, and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and KLayout, as installed on the build machine.
`make model` also needs Debian's `rumur`.

## Use

```
make ci          # the test command: lint, four-state check, bench and mutants
                 # at both levels, the partition through global placement,
                 # early sign-off of both levels, the floorplan check
make bank-place  # the partition through detailed placement
make top-place   # the abstract of the partition, then the top through placement
make model       # the Murphi models (outside CI)
```

`build/` holds every generated file. Each stage saves its database, and a
stage is redone when one of its inputs changes.

## Open items

Every open item that `signoff` judges has a row in `signoff/pending`.

- The partition's mutant bar for all modules: 24 of 30 caught. Survivors
  sit in the miss queue's line chaining, a replayed load's tag bit and the
  dirty bits' reset.
- The top misses the clock by 16.6 ps after placement, on the request
  stage's token and ready registers, 22 cells from the address registers of
  cycle 1.
- Scan chains are not stitched yet. Scan flops and clock gates are in.
- The partition's abstract comes from a first stock clock tree, which the
  designed trees will replace.
- Clock trees, routing, GDS, IR drop, flat timing, coverage and the full
  `signoff run` have not been run.
