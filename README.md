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

![gyor_vmu after routing](doc/images/gyor_vmu_routed.png)

The top `gyor_vmu` after routing: the four partitions along the north
edge, the top's logic and the two TLB macros below them (`make picture`).

**Status: not signed off.** Both levels are routed to GDS from committed
scripts, and `signoff run` has completed at both levels: the partition is
SIGNOFF OPEN and the top TOP_VERDICT. Every miss is listed in
`signoff/pending` and below. RTL freeze is declared at the commit that
carries this README (see RTL freeze).

## Targets and results

Runs R1 to R3 are recorded in `runs/first_pass.rst`.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, every hit load beat | at most 11 cycles | 11 | bench `+test=workload` |
| conflict-free throughput | 4000 elements / 1000 cycles | 4000 | bench `+test=workload` |
| bench runs | all pass | 12 of 12 at each level | `make bench` |
| coverage, lines / branches | 90% | top 99.5% / 99.0%, partition 99.1% / 98.5% | `make bench` |
| mutants, top (all / control) | 26 of 30 / 14 of 20 | 28 / 18 | `make bench` |
| mutants, partition (all / control) | 26 of 30 / 14 of 20 | 24 / 18, open | `make bench` |
| core clock, partition | 1176 ps at SS, 5% OCV | setup -16.3 ps (22 endpoints), hold +3.0 ps, open | R3 |
| core clock, top | 1176 ps at SS, 5% OCV | TOP_SLACK | R3 |
| flat timing, both levels | no negative slack | FLAT_TIMING | R3, `make measure` |
| clock insertion, flat | 595 ps | INSERTION | R3, `make measure` |
| clock skew, flat | 100 ps | SKEW | R3, `make measure` |
| cells, partition | 20,000 planned, 40,000 locked | 23,648 synthesized, 33,168 routed | R3 |
| cells, top | 18,000 planned, 36,000 locked | TOP_CELLS | R3 |
| utilization, partition | 54% | 54.3% at the floorplan, 61.3% routed, open | R1, `make measure` |
| utilization, top | 52% | TOP_UTIL | R2 |
| channels between partitions | at most 12 um | 4.03 um | R2 |
| SLVT share | at most 35% at each level | 13.9% partition, TOP_SLVT top | `make measure` |
| static IR drop | 1.0% partition, 1.5% top | 1.16% partition (open), TOP_IR | R3 |
| DRC, LVS, routing | clean | partition clean, TOP_DRC | R3 |
| power, workload at 850 MHz | recorded | partition 28.1 mW, TOP_POWER | R3 |
| scan shift through every chain | all 24 chains | partition 4 chains pass; TOP_FLUSH | `make scan-flush-bank scan-flush-top` |

Figures that rest on the fakeram timing views are estimates, because those
views are typical-only (they carry a 10% derate); power and drop count the
macros by the limits' fixed figures.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds behavioural models of the three macros |
| `tb/` | self-checking top-level testbench, reference model, L2, walker and APB models, four-state bench, scan shift bench |
| `model/` | Murphi models of the L2 link and the bank pipeline (`make model`) |
| `flow/` | platform setup, SDC by level and mode, ORFS configuration by stage, and the scan, clock tree, floorplan, power grid and ECO scripts |
| `signoff/` | sign-off configuration of each level, locked limits, supply feed points, open items |
| `scripts/` | own checks: four-state simulation, floorplan check, scan shift, flat timing and layout figures, layout picture |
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
make bank-eco-gds top-gds    # the hand-off GDS of each level
make bench-bad   # the bench's own checks on their bad inputs
make model       # the Murphi models (outside CI)
```

`build/` holds every generated file. Each stage saves its database and
depends on a hash of its committed inputs, so a stage is redone when the
content of one of its inputs changes, not its date.

## RTL freeze

RTL freeze is declared at the commit that carries this section. The last
RTL change (the issue stage's write-buffer hold in `vmu_arbiter`) came
from a failing bench run, `latency` seed 2. From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage
runs in CI.

## Open items

Every open item that `signoff` judges has a row in `signoff/pending`; the
own scripts' misses have rows under keys without a colon.

OPEN_ITEMS
