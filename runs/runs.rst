Runs
====

Runs P1 to P8 placed the partition, wrote its abstract and placed the top
(``make top-place``); R1 to R3 took both levels to GDS and sign-off. Slack
is the worst at SS with 5% OCV and 35 ps of uncertainty: from each level's
placed timing report up to placement, from the flow's reports after it,
and from ``signoff`` for R3. Area is the standard-cell area with scan
flops, without fill and taps.

==== ======== ========= ========== ========== ========= ======== ===== ===========
run  level    stage     WNS        TNS        hold WNS  overflow DRC   area (um2)
==== ======== ========= ========== ========== ========= ======== ===== ===========
P1   vmu_bank placement -174.9 ps  not kept   not kept  --       --    not kept
P2   vmu_bank placement -2.3 ps    -2.3 ps    8.9 ps    --       --    not kept
P2   gyor_vmu placement -121.2 ps  -1838.7 ps not kept  --       --    not kept
P3   gyor_vmu placement +5.7 ps    0          not kept  --       --    not kept
P4   gyor_vmu placement +3.0 ps    0          not kept  --       --    not kept
P5   vmu_bank placement -7.8 ps    -11.6 ps   9.0 ps    --       --    4,183.2
P5   gyor_vmu placement +27.1 ps   0          10.3 ps   --       --    3,084.5
P6   vmu_bank placement +6.6 ps    0          not kept  --       --    not kept
P6   gyor_vmu placement -0.1 ps    -0.1 ps    11.1 ps   --       --    not kept
P7   vmu_bank placement +6.9 ps    0          -2.5 ps   --       --    not kept
P7   gyor_vmu placement -21.7 ps   -77.7 ps   -18.5 ps  --       --    not kept
P8   vmu_bank placement +14.7 ps   0          -2.4 ps   --       --    3,651.8
P8   gyor_vmu placement -16.6 ps   -59.7 ps   -19.3 ps  --       --    3,120.4
R1   vmu_bank placement +11.8 ps   0          -2.4 ps   --       --    not kept
R1   vmu_bank route     -8.6 ps    -217.7 ps  repaired  0        --    not kept
R1   vmu_bank final     -7.6 ps    -135.2 ps  repaired  0        0     not kept
R1   vmu_bank ECO       -16.3 ps   -120.1 ps  repaired  0        0     4,521.5
R2   gyor_vmu placement +14.3 ps   0          -13.0 ps  --       --    not kept
R2   gyor_vmu route     -43.3 ps   -212.7 ps  repaired  0        --    not kept
R2   gyor_vmu final     -22.9 ps   -93.4 ps   repaired  0        0     not kept
R2   gyor_vmu sign-off  -54.8 ps   -218.3 ps  -7.8 ps   --       clean not kept
R3   vmu_bank sign-off  -16.3 ps   -120.1 ps  +3.0 ps   --       clean 4,521.5
R4   vmu_bank placement +10.6 ps   0          --        --       --    not kept
R4   vmu_bank clock     +4.2 ps    0          repaired  --       --    not kept
R4   vmu_bank route     +2.0 ps    0          repaired  0        --    not kept
R4   vmu_bank final     +8.5 ps    0          repaired  0        0     not kept
R4   vmu_bank sign-off  +15.1 ps   0          +2.6 ps   --       clean 3,770.2
R5   gyor_vmu placement -15.9 ps   -64.6 ps   +10.9 ps  --       --    not kept
R5   gyor_vmu route     -21.0 ps   -33.1 ps   repaired  0        --    not kept
R5   gyor_vmu final     -36.6 ps   -177.2 ps  repaired  0        0     not kept
R6   vmu_bank sign-off  +15.1 ps   0          +2.6 ps   --       clean 3,768.9
R6   gyor_vmu placement -78.3 ps   -1258.4 ps +9.9 ps   --       --    not kept
R6   gyor_vmu route     -15.3 ps   -35.5 ps   repaired  0        --    not kept
R6   gyor_vmu final     -27.4 ps   -77.0 ps   repaired  0        0     not kept
R6   gyor_vmu ECO       -28.3 ps   -83.5 ps   repaired  0        0     not kept
R6   gyor_vmu sign-off  -35.1 ps   -174.7 ps  +7.1 ps   --       clean 4,232.1
R7   gyor_vmu placement -78.3 ps   -1258.4 ps +9.9 ps   --       --    not kept
R7   gyor_vmu route     -15.3 ps   -35.5 ps   repaired  0        --    not kept
R7   gyor_vmu final     -28.3 ps   -79.2 ps   repaired  0        0     not kept
R7   gyor_vmu ECO 1     -10.7 ps   -23.7 ps   -13.3 ps  0        0     not kept
R7   gyor_vmu ECO 2     +7.4 ps    0          -3.3 ps   0        0     not kept
R7   gyor_vmu sign-off  +7.4 ps    0          +7.2 ps   --       clean 4,245.8
R8   gyor_vmu patch 1   +7.5 ps    0          -0.5 ps   0        0     not kept
R8   gyor_vmu sign-off  +7.5 ps    0          +7.2 ps   --       fail  4,246.0
R8   gyor_vmu patch 2   +7.4 ps    0          -0.5 ps   --       --    not kept
R8   gyor_vmu sign-off  +7.4 ps    0          +7.2 ps   --       clean 4,245.8
R9   vmu_bank sign-off  +15.1 ps   0          +2.6 ps   --       clean 3,768.9
R9   gyor_vmu sign-off  +7.4 ps    0          +7.2 ps   --       clean 4,245.8
R11  gyor_vmu placement -183.5 ps  -72773 ps  --        --       --    not kept
R11  gyor_vmu clock     -124.5 ps  not kept   --        --       --    not kept
R11  gyor_vmu clock     -13.6 ps   -13.6 ps   repaired  --       --    not kept
R11  gyor_vmu route     -33.3 ps   -72.6 ps   repaired  0        --    not kept
R11  gyor_vmu final     -37.2 ps   -99.1 ps   repaired  0        0     not kept
R11  gyor_vmu ECO       +9.1 ps    0          +8.4 ps   0        0     not kept
R11  gyor_vmu patch     +48.2 ps   0          +8.4 ps   --       --    not kept
R11  gyor_vmu sign-off  +48.2 ps   0          +8.2 ps   --       clean 4,266.2
R12a gyor_vmu placement -85.1 ps   -120.1 ps  --        --       --    not read
R12a gyor_vmu clock     -31.9 ps   -61.0 ps   repaired  --       --    not read
R12a gyor_vmu route     -151.0 ps  -288.2 ps  repaired  0        --    not read
R12  vmu_bank sign-off  +15.1 ps   0          +2.6 ps   --       clean 3,768.9
R12  gyor_vmu placement -78.8 ps   -849.2 ps  --        --       --    not read
R12  gyor_vmu clock     -12.9 ps   -12.9 ps   repaired  --       --    not read
R12  gyor_vmu route     -3.9 ps    -3.9 ps    repaired  0        --    not read
R12b gyor_vmu placement -78.3 ps   -1257.7 ps --        --       --    not read
R12b gyor_vmu clock     +0.1 ps    0          repaired  --       --    not read
R12b gyor_vmu route     -34.5 ps   -34.5 ps   repaired  0        --    not read
R14  gyor_vmu route     -34.5 ps   -34.5 ps   repaired  0        --    not read
R14  gyor_vmu final     -18.5 ps   -49.0 ps   repaired  0        0     not read
R15  vmu_bank sign-off  +15.1 ps   0          +2.6 ps   --       clean 3,768.9
R15  gyor_vmu route     -34.5 ps   -34.5 ps   repaired  0        --    not read
R15  gyor_vmu final     -18.5 ps   -49.0 ps   repaired  0        0     not read
R15  gyor_vmu ECO       +15.5 ps   0          not read  0        0     not read
R15  gyor_vmu patch     +52.3 ps   0          +6.3 ps   --       --    not read
R15  gyor_vmu sign-off  +52.3 ps   0          +6.4 ps   --       3     4,281.7
R15  gyor_vmu patch 2   +52.6 ps   0          +5.0 ps   --       0     not read
R15  gyor_vmu sign-off  +52.6 ps   0          +4.9 ps   --       clean 4,281.7
R15  gyor_vmu trim      +52.6 ps   0          +8.3 ps   --       --    not read
R15  gyor_vmu sign-off  +52.6 ps   0          +8.0 ps   --       clean 4,281.7
R13  gyor_vmu final     -20.1 ps   -55.2 ps   repaired  0        0     not read
R13  gyor_vmu ECO       +13.0 ps   0          +8.1 ps   0        0     not read
R13  gyor_vmu patch     +50.1 ps   0          +8.7 ps   --       0     not read
R13  gyor_vmu trim      +50.1 ps   0          +8.7 ps   --       --    not read
R13  gyor_vmu sign-off  +50.1 ps   0          +8.6 ps   --       clean 4,285.1
R16  vmu_bank sign-off  +15.1 ps   0          +2.6 ps   --       clean 3,768.9
R16  gyor_vmu route     -34.5 ps   -34.5 ps   repaired  0        --    not read
R16  gyor_vmu final     -18.5 ps   -49.0 ps   repaired  0        0     not read
R16  gyor_vmu ECO       +15.5 ps   0          +6.3 ps   --       0     not read
R16  gyor_vmu patch     +52.6 ps   0          +4.9 ps   --       0     not read
R16  gyor_vmu trim      +52.6 ps   0          +8.2 ps   --       --    not read
R16  gyor_vmu sign-off  +52.6 ps   0          +8.0 ps   --       clean 4,281.7
==== ======== ========= ========== ========== ========= ======== ===== ===========

Hold is repaired after the clock tree, so the hold figures are shown only.
The records are "Placement runs P1 to P8", "First full pass: R1 to R3",
"Closure: R4 and later" and "Release 1.0". R6 is
``make signoff`` from a clean checkout; R7 is its top again from global
placement, with two ECO attempts; the second went through sign-off. R8
is R7's ECO database with a patch stage: the first attempt resized
drivers and routed their nets again and failed sign-off, and the second
swaps cells of the same footprint and changes no wire. R9 is release 1.0:
``make signoff`` of commit bffa534 from an empty ``build/`` folder, whose
databases equal R6's (partition) and R8's (top); its record is "Release
1.0". R10, after the release, built the top again from its clock tree
with the trunk rule at twice the width; its detailed route did not
converge and has no row (record "Closure: R4 and later"). R11 builds the
top again from R7's placement for margin: its first two rows are the two
stopped attempts (ungated registers, from synthesis; gate copies, from
the tree), the rest the build with SLVT clock gates, the trunk's
width-table rule, the ECO's new margins and the patch's setup step.
R12a and R12 are the builds for release 1.1 on a new machine: R12a read
the partition's views with the inputs' slew limit in every top stage and
was stopped after global routing; R12 reads them in the ECO, patch and
sign-off only (record "Closure: R4 and later", section "R12 and R13").
R12's detailed route was stopped in its eighth iteration with 512
violations, all in one spot, and has no row. R12b is R12's top again from
global placement in the same clone, with each region's cells moved into
their region ahead of legalization (commit 9f70635). R14 is ``make
NUM_CORES=8 top-grt`` from an empty ``build/`` folder in a fresh clone
of commit 8648c63's flow; its global route guides equal R12b's. R13, the second
build of R12's global route, was stopped in its detailed route, and
ended by the kernel for want of memory, once beside R12 and once beside
R14's sign-off; it has no row. R15 is the build again on a new machine:
``make NUM_CORES=8 top-grt`` from an empty ``build/`` folder, then
``make NUM_CORES=12 signoff`` from the global route with the ECO that
keeps untouched wires (commit 1e64953); its routed database equals
R14's by md5. R15's sign-off row is its first top sign-off, which failed
on three M6 spacing errors (the DRC column) beside the kept trunk wire;
the patch then routed the ruled nets again (patch 2), whose sign-off
passed with hold 0.1 ps under its design target; the trim (commit
32d6642) then swapped four cells, and its sign-off passed with every
design target met. R13 is the second build of the top from R15's global
route, with ``OR_SEED=1 OR_K=0.05`` and the detailed route at 6 threads,
whose routed database differs from R15's; its sign-off failed only its
``levels`` check, since its build folder has no sign-off run of the
partition that it copied from R15. R16 is the build again on a
replaced machine, from an empty ``build/`` folder, with R15's commands
and the top's corrected ``l2_rsp_id`` assertion (removed in synthesis):
every figure is R15's, and its top's sign-off is OPEN only on the goal
for conflict-free narrow stores (record "Closure: R4 and later",
section "R16: the build again on a replaced machine"). R4's sign-off row
is the run after its second ECO. Hold of P7 and P8 is at FF
before any hold repair.
