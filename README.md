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

The top `gyor_vmu` after its clock tree (run R7, `make picture-units`
on its `4_cts.odb`): the four partitions along the north edge with the L2
port buffers above them, the top's logic coloured by unit in the west end
beside the two TLB macros, and the clock trunk from the southwest corner
to one driver under each partition. The partition by unit is in
`doc/images/vmu_bank_units.png` (run R6, `make bank-picture-units`).
The routed top's own wiring on M4 to M6, without cells, fill and power
grid, is `doc/images/gyor_vmu_routed.png` (run R15 after its trim, `make picture`; R16's trimmed database draws the same file).

**Status.** Release 1.0 (tag `v1.0`, commit 9ba72db) is signed off as
built on the machine that made it: there the release run R9, `make
NUM_CORES=8 signoff` in a fresh clone with an empty `build/` folder, gave
SIGNOFF PASS for the partition `vmu_bank` (29 checks) and the top
`gyor_vmu` (30 checks), and repeats R6's partition and R8's top file for
file. The same command on a second machine of the same kind gave SIGNOFF
PASS for the partition but SIGNOFF FAIL for the top: setup -2.1 ps at a
clock-gate enable and one crossbar pin at 322.2 ps of slew, after a
different detailed route. The top's margins were smaller than that
variation, so release 1.0 is not signed off as a build that can be
repeated elsewhere (record "Release 1.0", section "A rebuild on a second
machine").

This commit's flow is the candidate for release 1.1: the top's clock
gates are SLVT, the trunk's six shared nets carry a rule of widths from
ASAP7's width tables, the placement moves each region's cells into their
region ahead of legalization, the ECO aims at +45 ps of setup, +10 ps of
hold and 256 ps of slew, gives far clock leaves their own buffer and
routes again only the nets that its edits touch, with their neighbours;
the patch moves the cells of paths under +40 ps to SLVT and routes the
nets with a non-default rule again; and the trim swaps cells of the same
footprint on the patch's extraction, for the far registers' clock
arrival and for paths under 8 ps of hold at FF. The partition's hand-off
Liberty views hold every input to 320 ps of slew; the top's ECO, patch,
trim and sign-off read them (record "Closure: R4 and later", sections
"R12 and R13" to "The trim").

R16 is the build on the present machine, which replaced the one that
built R15 and R13 and took their build folders with it: `make
NUM_CORES=8 top-grt` from an empty `build/` folder in a fresh clone of
commit c14bf82, then `make NUM_CORES=12 top-trim-gds` from the global
route. Commit c14bf82 differs from R15's flow only in the top's
`l2_rsp_id` assertion, which synthesis removes. R16 repeated R15 stage
by stage: the same global route guides by md5, the same violations after
every iteration of each detailed route (its routed database differs from
R15's by md5, for a cause we did not find), the same edits in the ECO, patch
and trim, and every sign-off figure. Its partition gave SIGNOFF PASS
with 29 checks and every figure of R6. Its top's `signoff run --record`
gave SIGNOFF OPEN: 28 checks passed, and `goals` is open only on its
pending row, conflict-free stores narrower than 64 bits at 2000 elements
per 1000 cycles against the locked goal of 4000 (open items below).
Setup +52.6 ps at SS, hold +8.0 ps at FF, worst slew 290.6 ps and clock
slew 56.8 ps at TT; `make measure`, `make scan-flush-top` and `make
scan-flush-bank` passed, with flat insertion 535.7 ps and flat skew
87.4 ps. Every design target for release 1.1 in the table below is met
(record "Closure: R4 and later", section "R16: the build again on a
replaced machine").

On the previous machine, R15 signed off at both levels with the same
figures (SIGNOFF PASS, 29 checks each, and with `--release`), before the
locked limits held the goal for stores. R13, the second build from R15's
global route with `OR_SEED=1 OR_K=0.05`, had a routed database that
differs from R15's by md5 and met every design target (setup +50.1 ps,
hold +8.6 ps, flat skew 87.3 ps), its top's sign-off failing only
`levels` for want of the partition's sign-off in its build folder
(sections "R15 trimmed: sign-off and the own scripts" and "R13's ECO,
patch, trim and sign-off"). Release 1.1 is not made: with the goal for
narrow stores open, the top can give SIGNOFF OPEN at best, and
`signoff run --release` on R16's top gave SIGNOFF FAIL, with 29 checks
passed and `goals` failed on that row.

## Targets and results

The run records in `runs/` are "First full pass: R1 to R3",
"Closure: R4 and later" and "Release 1.0". A figure names the run that
made it. R6 is `make NUM_CORES=8 signoff` in a clean checkout: both
levels through the top's global route at commit 31bd7f2, the top's detailed route, ECO and
sign-off at commit 1a9503b (changes to the top's ECO only). R7 is the top
again in that checkout from global placement (commit a25f03d), its ECO
at commit 4911551 (changes to the top's ECO only). R8 is R7's ECO
database with the patch stage of commit ffc876f, which swaps cells of the
same footprint and changes no wire. R9 is the release: `make signoff` of
commit bffa534 from an empty `build/` folder. It gave every figure of
R6 and R8 again, unchanged. R11 is the top built again on the previous
machine from R7's placement with the flow of commit 470093b (record
"Closure: R4 and later", R11); the partition is R6's. R15 is this
commit's flow built on an earlier machine: `make NUM_CORES=8 top-grt`
from an empty `build/` folder in a fresh clone, the rest from the global
route, the top's ECO at commit 1e64953, its patch at e396d95 and its trim
at 32d6642 (record "Closure: R4 and later", sections "R15" to "R15
trimmed"). R16 is the same build from an empty folder on the present
machine, at commit c14bf82, with the top's sign-off at b1317e4: it
gave every figure of R15 (section "R16: the build again on a replaced
machine"), so the rows that name R15 hold for R16 too. The top's rows
give R15 after the trim, and release 1.0's figures stand in the record
"Release 1.0". R12's, R15's and R16's partitions, built again on new
machines, signed off with every figure of R6.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, every hit load beat | at most 11 cycles | 11 | bench `+test=workload` |
| conflict-free throughput, loads | 4000 elements / 1000 cycles | 4000 | bench `+test=workload` |
| conflict-free throughput, stores of 1, 2 and 4 bytes | 4000 elements / 1000 cycles | 2000, missed | bench `+test=latency+wbuf+store_rate` |
| conflict-free throughput, 64-bit stores | 4000 elements / 1000 cycles | 4000 | bench `+test=latency+wbuf+store_rate` |
| bench runs | all pass | 12 of 12 at each level | `make bench` |
| coverage, lines / branches | 90% | top 99.3% / 99.0%, partition 98.8% / 98.5% | `make ci` (top), R6 sign-off (partition) |
| mutants, top (all / control) | 26 of 30 / 14 of 20 | 28 / 19 | `make bench` |
| mutants, partition (all / control) | 26 of 30 / 14 of 20 | 27 / 19 | R6 sign-off |
| core clock, partition | 1176 ps at SS, 5% OCV | setup +15.1 ps, hold +2.6 ps | R6 sign-off, R12 sign-off equal |
| core clock, top | 1176 ps at SS, 5% OCV | setup +52.6 ps, hold +8.0 ps at FF | R15 sign-off |
| static IR drop, partition | 1.0% | 0.72% | R6 sign-off |
| static IR drop, top | 1.5% | 1.36% VDD, 1.04% VSS | R15 sign-off |
| die area, partition | at most 12,700 um2 | 12,254 um2 | R6 sign-off |
| die area, top | at most 105,700 um2 | 102,458 um2 (455.0 x 225.2 um) | R15 sign-off |
| utilization, partition | 54%, at most 60% routed | 53.75% at the floorplan, 56.87% routed | R4, `make measure-layout-bank` |
| utilization, top | 52%, at most 58% routed | 51.99% at the floorplan, 53.12% routed | R6 floorplan, R15 `make measure` |
| channels between partitions | at most 12 um | 4.07 um | R15 `make measure` |
| SLVT share | at most 35% at each level | 16.8% partition, 2.1% top | R15 `make measure` |
| cells, partition | 40,000 locked; planned about 20,000 | 22,867 synthesized (20,481 logic cells), 26,123 placed | R6 sign-off |
| cells, top's own logic | planned about 18,000 | 20,421 synthesized (18,668 logic cells), 30,984 placed | R15 sign-off |
| cells, all levels | planned about 98,000 | 100,592 logic cells (top and four partitions) | R15 sign-off |
| power, workload at 850 MHz | recorded | partition 27.7 mW, top with partitions 126.9 mW | R6 sign-off (partition), R15 sign-off (top) |
| DRC, LVS, routing | clean | clean at both levels | R6 sign-off (partition), R15 sign-off (top) |
| slew, top | 320 ps | worst 290.6 ps at SS, 270.8 ps at FF | R15 sign-off |
| flat insertion and skew | 595 ps, 100 ps | 535.7 ps and 87.4 ps at SS; 371.3 ps and 76.5 ps at FF | R15, `make measure` |
| flat timing, both levels | no negative slack | func setup +25.3 ps at SS, hold +2.6 ps at FF; shift passes | R15, `make measure` |
| scan shift through every chain | every chain | 24 chains, 22,062 flops pass | R15, `make scan-flush-top` |

Design targets for release 1.1, beside the unchanged limits, chosen to
cover the variation that a rebuild on a second machine showed:

| figure | limit | target | R8 (release 1.0) | second machine | R11 | R15, patch | R15, trim | R13, trim | R16, trim |
|---|---|---|---|---|---|---|---|---|---|
| setup, top, SS | 0 | at least +20 ps | +7.4 ps | -2.1 ps | +48.2 ps | +52.6 ps | +52.6 ps | +50.1 ps | +52.6 ps |
| hold, top, FF | 0 | at least +5 ps | +7.2 ps | +5.0 ps | +8.2 ps | +4.9 ps, missed | +8.0 ps | +8.6 ps | +8.0 ps |
| worst slew, top, SS | 320 ps | at most 305 ps | 318.7 ps | 322.2 ps | 296.3 ps | 290.6 ps | 290.6 ps | 291.2 ps | 290.6 ps |
| clock slew, top, TT | 60 ps | at most 57 ps | 59.4 ps | not reported | 51.5 ps | 56.8 ps | 56.8 ps | 55.5 ps | 56.8 ps |
| flat insertion, SS | 595 ps | at most 585 ps | 592.6 ps | not run | 529.3 ps | 535.7 ps | 535.7 ps | 535.3 ps | 535.7 ps |
| flat skew, SS | 100 ps | at most 95 ps | 96.1 ps | not run | 97.8 ps, missed | 95.9 ps, missed | 87.4 ps | 87.3 ps | 87.4 ps |

R15's columns are two sign-offs of the same build (`signoff run
signoff/gyor_vmu.toml`, both SIGNOFF PASS with 29 checks, and `make
measure` on each): after the patch, which routes the ruled nets again,
and after the trim, which swaps four cells and changes no wire (record
"Closure: R4 and later", sections "R15's sign-off on the patch" and
"The trim"). R13's
column is its top's `signoff run` (SIGNOFF FAIL on `levels` only, above)
and `make measure`, and R16's its top's `signoff run --record` (SIGNOFF
OPEN on the goal for narrow stores only) and `make measure`. R16's run
is the one recorded in `runs/signoff.csv`, whose figures are R15's
trimmed sign-off's with the narrow store figure added.
On the patch, the flat skew's earliest flop was partition 1's reset
register, as on R11, whose far buffer the ECO's leaf step had fed from
its driver's input on a placement estimate; the trim gives that buffer
RVT, and the earliest flop is then `u_apb/hit_q[1]` at 448.4 ps.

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
| `scripts/` | own checks: four-state simulation, floorplan check, scan shift, flat timing, layout figures, drop by layer, layout pictures; the clock trunk rule trial |
| `mk/` | make targets for measurements, scan shift, hand-off views and pictures |
| `doc/` | the interface, the plan, the floorplan, verification, DFT, measurements, integration notes, the models and the design review |
| `runs/` | the table of flow runs, a record of each run that decided something, the sign-off record and the release record |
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

Run `make signoff` and the stage targets without `-j`: the flag reaches
the flow's own make, which then starts a stage's steps side by side (in
run R14 the route stage's fill step started beside its detailed route
and stopped for want of the routed database).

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

`signoff/pending` holds one row: conflict-free stores narrower than 64
bits issue at 2000 elements per 1000 cycles, half of the goal of 4000
(bench run `latency+wbuf+store_rate`). Every narrow store beat owes 2n
issue cycles (`rtl/vmu_request.sv`), because its merge read keeps the
bank's write buffer from draining into that macro pair, and the
interface's Acceptance rule states the same. Indexed beats of two narrow
stores in two banks reach 1000. One beat a cycle needs a bank datapath
whose merge read does not block the drain, which changes the plan. With
this item open, the top's sign-off can give SIGNOFF OPEN at best, and a
`--release` run fails.

- Release 1.1 is not made, because of the open goal above. Its builds
  meet every design target: R15 signed off at both levels before the
  goal for stores was locked, R16 repeated R15 figure for figure on a
  replaced machine, and R13, from R15's global route with `OR_SEED=1
  OR_K=0.05` (the thread count alone does not change the route; `OR_SEED`
  alone swaps no net, since the number of swaps is the nets times
  `OR_K`, whose default is 0), has a routed database that differs from
  R15's, and its top's sign-off failed only `levels`, for want of a
  partition sign-off in its build folder. R13's build folder was lost
  with the machine, so the second build's sign-off was not repeated. Two
  detailed routes of the top do not fit in the machine's 47 GB.
- The flat skew target (95 ps) was missed on R11 (97.8 ps) and on R15
  before its trim (95.9 ps), both times by partition 1's reset register,
  which hangs on a net of the clock tree's second level, not on a leaf.
  The ECO's leaf step compares its buffer's two feeds on a placement
  estimate and against the one other register of that net; the trim
  corrects the feed's delay on the routed wires. R15's trimmed top reads
  87.4 ps; a leaf step that chose on the routed wires, or a tree that
  keeps registers off its upper levels, would not need the trim.
- The slew on the nets into the partitions: R8 (release 1.0) had 23 of
  1,540 partition input pins over 320 ps (worst 891 ps) and R11 24 (840
  ps). The hand-off views now carry the limit and the top's ECO and
  sign-off read it; R15's top signed off with it (its slew check found no
  pin over 320 ps). With
  the limit in the views that every top stage reads (R12a), the
  placement moved and the core reset into the eastern `l2_req_valid`
  masks read -151 ps after global routing, so placement, tree and
  routing read the views without it.
- Weaknesses: the partition checks bound into the bench (a dirty line is
  valid, no valid bit on a pending fill, and four more) run only in
  `make bench-bad` (14.6 minutes, outside CI), because sign-off's mutant
  build flattens the partition; the unit pictures draw clock connections
  as straight lines; the partition's L2 input budget of 600 ps no longer
  holds with the top's port buffers (the partition has slack for it, and
  the top times through the partition's views); the top's ECO now keeps
  the wires that its edits do not touch, as the partition's ECO always
  has, but a detailed route that kept the wires of R7's ECO route broke
  sign-off's routing, DRC and LVS checks across the die (R8, first
  attempt), for a cause we did not find, and the router applies a
  non-default rule only to the nets it routes, so the ECO's route put
  wires beside the kept trunk at a default wire's spacing on R15, and
  the patch routes the ruled nets again (R15 signed off so); the patch's
  slew step and the trim can only swap threshold voltages; the top's ECO
  repairs setup on global route parasitics, which on R11 read bank 3's
  output `l2_req_valid[3]` at -37.5 ps, where the extraction puts no
  path under +9.1 ps, and stopped repair there, and the
  rest on the extraction and placement estimates, since the global route
  estimate is refused after any edit (EST-0005).
