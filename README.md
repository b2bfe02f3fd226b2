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

The top `gyor_vmu` after routing (run R2): the four partitions along the
north edge under the M8 and M9 mesh, the top's logic and the two TLB
macros below them, with the M7 straps (`make picture`). The routed
partition is in `doc/images/vmu_bank_routed.png` (`make bank-picture`).

**Status: not signed off.** Both levels are routed to GDS from committed
scripts, the partition with an ECO. The partition's full `signoff run`
gives SIGNOFF OPEN (run R3) and the top's gave SIGNOFF FAIL (run R2), with
every failure since listed in `signoff/pending`, so that it reads OPEN.
Every miss is listed below. RTL freeze is
declared on the RTL of commit c3d41e6 (see RTL freeze).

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
| core clock, top | 1176 ps at SS, 5% OCV | setup -54.8 ps (10 endpoints, scan_in to SI), hold -7.8 ps at FF (L2 stubs), open | R2 |
| flat timing, both levels | no negative slack | func: SS setup -70.4 ps, FF hold -34.1 ps, open; shift passes | R2 and R3, `make measure` |
| clock insertion, flat | 595 ps | 670 ps SS, 439 ps FF, open | R2 and R3, `make measure` |
| clock skew, flat | 100 ps | 136.2 ps SS, 79.5 ps FF, open | R2 and R3, `make measure` |
| cells, partition | 20,000 planned, 40,000 locked | 23,648 synthesized, 33,168 routed | R3 |
| cells, top | 18,000 planned, 36,000 locked | 20,168 synthesized, 33,122 after global routing | R2 |
| utilization, partition | 54% | 54.3% at the floorplan, 61.3% routed, open | R1, `make measure` |
| utilization, top | 52% | 52.8% routed | R2, `make measure` |
| channels between partitions | at most 12 um | 4.03 um | R2 |
| SLVT share | at most 35% at each level | 13.9% partition, 3.6% top | R3, R2 |
| static IR drop | 1.0% partition, 1.5% top | 1.16% partition, 4.29% top, open | R3, R2 |
| DRC, LVS, routing | clean | partition clean; top LVS and routing clean, DRC clean | R3, R2 |
| power, workload at 850 MHz | recorded | partition 28.1 mW, top 128.8 mW | R3, R2 |
| scan shift through every chain | all 24 chains | 24 chains, 23,090 flops pass on the routed netlists | R2 and R3, `make scan-flush-bank scan-flush-top` |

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
make bank-eco-gds top-gds    # the GDS of each level
make bench-bad   # the bench's own checks on their bad inputs
make model       # the Murphi models (outside CI)
```

`build/` holds every generated file. Each stage saves its database and
depends on a hash of its committed inputs, so a stage is redone when the
content of one of its inputs changes, not its date.

## RTL freeze

RTL freeze is declared on the RTL of commit c3d41e6, the last to change
`rtl/`. That change (the issue stage's write-buffer hold in `vmu_arbiter`)
came from a failing bench run, `latency` seed 2. From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage
runs in CI.

## Open items

Every open item that `signoff` judges has a row in `signoff/pending`; the
own scripts' misses have rows under keys without a colon.

- The top (run R2): setup at SS on the scan inputs' SI pins and hold at
  FF on the L2 response stubs; slew on the reset fanout; 2,221 ports
  without their own buffer (the L2 stubs); the pclk scan chain ends on a
  synchronizer's first stage (mended in the stitch and the ECO, which has
  not run on the top); 4.29% of static drop over the partitions; the
  `l2_req_id` bits that the partitions hold constant are unconstrained.
- Clock: flat insertion 670 ps at SS (limit 595) and skew 136 ps at SS
  (limit 100). The top's gated registers end about 20 ps late; each tap
  should split into a gate tap ahead of its delay chain and a register tap
  after it.
- The partition: static drop 1.16% at the tag SRAMs (limit 1.0%), setup
  -16.3 ps and 23 slew pins at SS, all after its ECO; the ECO's own timing
  reads 15 ps better than sign-off's extraction.
- The partition's utilization: 54.3% at the floorplan, 61.3% routed, after
  8,893 hold buffers, most on scan paths.
- The partition's mutants: 24 of 30 against 26. The six survivors are
  argued unreachable in `doc/verification.rst`.
- `make signoff` has not yet run from a clean checkout. Runs R1 and R2 were
  made stage by stage with the flow commands that its rules give, from the
  scripts of the commits named in `runs/first_pass.rst`; later script
  changes (the stitch's synchronizer test and port buffers, gate hoisting,
  the ECO's chain reordering) are not yet in a routed database of the top.
- Weaknesses found on the way: `record` holds only the partition; the
  measurement limits for utilization after routing (target plus six
  points) are the project's, not the plan's; the scan shift simulation
  checks connectivity and order only, without delays.
