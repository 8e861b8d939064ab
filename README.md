# elorn-kpt

elorn-kpt is the pulse-amplitude tracker of an X-ray spectroscopy readout chip
in IHP SG13G2 at 125 MHz. It reads the samples of a CdTe pixel front end,
updates a three-state fixed-point Kalman model of every channel, detects and
time-stamps the pulses, and delivers calibrated event records and energy
spectra through a 64-bit event port and a register port. The block is four
instances of one hardened partition (`kpt_part`) and a top level (`kpt_top`),
with memory BIST on every SRAM and scan.

![routed top level](doc/img/kpt_top_routed.png)

As built, each partition carries one lane (`LANES = 1`): the chip serves
channels 0 to 3 of each partition, 16 channels in all, with 11 SRAMs. The RTL
is parameterized for 1 to 3 lanes of four channels (48 channels and 27 SRAMs
at three, as the requirements plan). The first synthesis gave about 33,300
cells a lane against a budget of 28,000 for a whole partition, so the lane
count was set from it as the specification's sizing rule asks, and the lane
was then rebuilt for area with the same function. Release 2.0 holds that lane
(279,433 um2 and 2,448 flops), with which two lanes do not fit 7 mm2.

Main now holds the two-lane structure (chapter Two lanes a partition): the
sorter, histogram, March C- generator and lane window decoder are kept once a
partition, and the lane core forms its terms on a few shared adders. A
two-lane partition synthesizes to 490,607 um2 without its memories, within
the 522,000 um2 that two lanes allow in 7 mm2, and a one-lane partition to
266,049 um2 (flat synthesis, run record Two-lane trial syntheses). `LANES`
stays 1 until a two-lane floorplan has been placed within its outline.

## Status

Two lanes a partition, on main from commit `2c0d69f`. The plan (chapter Two
lanes a partition) predicts 490,607 um2 for the two-lane partition by flat
synthesis and was reviewed before its RTL (design review, TL-1 to TL-5 and
TP-1 to TP-7). Its RTL is merged at commit `051c07c`. At one lane it passes
the lane testbench (836 runs), the sign-off command's design, bench,
coverage and mutant checks at both levels, the four-state run and the count
wrap run. At two lanes, with cases that the generator writes for eight
channels a partition, the locked testbench passes 15 of 16 runs at `kpt_top`
and 14 of 15 at `kpt_part`; the gains run stops on the testbench's own
watchdog of 8 ms after comparing all 229 events, because the lane spectrum
reads double. The flat synthesis at two lanes meets 8 ns by 0.14 ns. Flow
run R74 placed and routed the new RTL at one lane in release 2.0's outline,
where it fills only 51.01% of the partition (listed) and enters detailed
routing with 72 tracks of overflow, with no router violation; on its
layouts the sign-off command's gate-level, structure, slack, electrical and
clock checks of the partition pass. Two first two-lane floorplans (flow runs
R75 to R79, upright memories and memories lying flat) placed near 61% with
more than 0.4 ns of setup but overflowed in global routing, so the floorplan
gate is open and `LANES` stays 1. The figures of the table below are release
2.0's, from its own commit.

Release 2.0, commit `be6b5a3` (tag `v2.0`), is the area recovery release. It holds the lane
rebuilt for area at `LANES = 1`, its RTL frozen as it stands at commit
`d205457`, in an outline solved for it: partition 724.32 x 1103.76 um, die
3017.28 x 1508.22 um (4.55 mm2, 2:1), against 863.04 x 1436.40 um and
6.42 mm2 in release 1.1. `SIGNOFF_RECORD=1 make signoff` from a clean
checkout of commit `18137e1` (flow run R72, the layouts of R71 bit for bit)
gave SIGNOFF PASS at `kpt_part` (29 checks passed) and at `kpt_top` (30
passed), in func, shift and bist at the slow, typical and fast corners, and
15 of 15 project checks passed. Both levels' utilization lies in the
accepted range after placement and after routing, since the outline is
solved from the growth after placement by class, once the hold margins that
had grown the top by 6.2% were cut to what the paths need. The run records
are `runs/2026-12-24-cell-growth-outline.rst` and, for the lane,
`runs/2026-12-24-lane-synthesis.rst`. Between `18137e1` and the release
commit only documents and run records changed. The release run,
`SIGNOFF_RELEASE=1 make signoff` from a clean checkout of `be6b5a3`, passed
at both levels under the release bars with 15 of 15 project checks and
rebuilt R72's layouts bit for bit (`runs/2026-12-24-release-2.0.rst`). The
hand-off views and the scan chain list are those of the release run.

Release 1.1, commit `62b5a0f` (tag `v1.1`), holds release 1.0's lane in the
outline of release 1.0 and adds the partition's supply grid on Metal5 and
TopMetal1 to release 1.0 (commit `215e019`, tag `v1.0`). Its figures come
from flow run R57, and its release run passed at both levels with 15 of 15
project checks (`runs/2026-12-24-release-1.1.rst`). It was signed off against
the die area goals of its own outline (1,245,000 and 6,420,000 um2), which
the specification's limits now give as 800,000 and 4,560,000 um2.

| Target | Limit | Release 2.0, flow run R72 (`18137e1`) | Release 1.1, flow run R57 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | `make signoff` |
| Setup, sign-off, every mode and corner | >= 0 | +0.646 ns partition, +1.454 ns top | +1.022 ns, +1.070 ns | `make signoff` |
| Hold, sign-off, every mode and corner | >= 0 | +0.083 ns partition, +0.068 ns top | +0.083 ns, +0.138 ns | `make signoff` |
| Flat timing of both levels | >= 0 | setup +0.645 ns, hold +0.068 ns | setup +1.022 ns, hold +0.083 ns | `scripts/flat_timing.sh` |
| Partition port budgets, flat | within budget | every budget met; latest sample input 3.425 ns against 3.5, band input 2.548 against 4.0 | every budget met; 3.394 ns and 2.848 | `scripts/flat_timing.sh` |
| Functional SRAM paths | 0.4 ns setup slack in func | +1.488 ns read setup, +4.801 ns input setup, +0.068 ns hold, all 11 memories, flat | +1.495 ns, +5.154 ns, +0.083 ns | `scripts/sram_paths.sh` |
| Die area and outline | <= 7 mm2, 2:1; goals 800,000 and 4,560,000 um2 | partition 799,475 um2, die 4,550,722 um2, 2.0006:1 | 1,239,671 um2, 6,417,511 um2, 2.00:1 (goals of its time) | sign-off `goals` |
| Utilization, partition | 62% (59% to 63%) | 61.07% placed, 62.80% routed | 60.0% placed, 61.6% routed | `scripts/check_targets.sh` |
| Utilization, top logic | 64% (61% to 65%) | 61.62% placed, 64.27% routed | 58.7% placed (listed), 62.9% routed | `scripts/check_targets.sh` |
| Cell growth after placement | | 2.83% in the partition, 4.29% at the top (6.24% in R64) | n/r | `make cell-growth` |
| Channels between partitions | <= 30 um | 29.76 um | 29.76 um | `scripts/check_targets.sh` |
| Static IR drop | 1.5% per level | VDD 0.119%, VSS 0.067% in the partition; VDD 0.240%, VSS 0.497% at the top | 0.101%, 0.070%; 0.581%, 0.407% | sign-off `ir` |
| Power, workload run, typical corner | | 14.7 mW a partition, 92.5 mW for the top level | 42.8 mW, 205.5 mW | sign-off `power` |
| Routing and grid layers | partition: signals Metal1 to Metal5, grid Metal5 and TopMetal1; top: signals to TopMetal1, TopMetal2 for power | as required at both levels, both grids whole | as required | sign-off `routing`, `grid`; `scripts/check_targets.sh` |
| DRC, LVS and antennas | clean | pass at both levels | pass | sign-off `drc`, `lvs`, `antenna` |
| Global route overflow entering detailed routing | 0 | 6 tracks in the partition, 6 at the top, one an edge (listed) | 1 and 139 (listed) | flow log |
| Router DRC | 0 | 0 at both levels | 0 | `build/LEVEL/routed_timing.rpt` |
| Throughput | <= 16 cycles per update | 16 | 16 | bench run `workload` |
| March C- run | <= 20,000 cycles | 5,653, all 11 macros pass | 5,653 | `make bist-map` |
| BIST on all 27 macros | 27 | 11 macros built (one lane per partition) | 11 | bench runs `bist`, `bist_fault` |
| Scan chains | 16, lengths within 10% per level | 3 x 1,032 to 1,033 flops in each partition, 4 x 1,131 to 1,132 at the top; all 16 shift | 3 x 1,865 to 1,866, 4 x 1,131 to 1,132 | `make scan-shift` |
| Equivalence, routed netlist to RTL | proved | proved at both levels, with scan held off | proved | sign-off `equiv`, `make equivalence` |
| Testbench on the RTL and netlists | all runs pass | 12 of 12 runs at both levels, on the RTL and on both netlists from four start states | 12 of 12 | sign-off `bench`, `gatesim` |
| Coverage and mutants | 90%, 85% and 70% | top 99.2% of lines, 98.5% of branches, 28 of 30 and 19 of 20 mutants; partition 99.1%, 98.2%, 28 of 30 and 17 of 20 | top 99.1%, 98.4%, 29 of 30, 19 of 20; partition 98.8%, 97.7%, 29 of 30, 18 of 20 | sign-off `coverage`, `mutants` |

## Using the repository

The test command, also run by continuous integration, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state run, the count wrap run, the lane core testbench, the
flow at full size to GDS at both levels, the sign-off command's early check on
each placed level, the floorplan and scan target check, the flow's placed and
routed slack and router rule check against `signoff/pending`, the scan shift
simulation, and the equivalence of each routed netlist with the RTL. Each of
the project's own checks is also run on a bad case that must fail.

    make signoff

builds both levels to GDS, runs the whole sign-off command at the partition
and then at the top, and runs the project's own checks on the result: flat
timing with the partition budgets, the functional SRAM path slack, the scan
shift simulation, the four-state run, the count wrap run, the targets on the
routed layouts, the BIST result map, the hand-off views and the scan chain
list. It takes about an hour at 8 jobs. `make help` lists the other targets.
The project needs the `signoff` command (version 1.6d), which makes every
sign-off check; the repository does not hold or install it. The other tools
that run each step (synthesis, layout, simulation, equivalence), and their
versions, are in `tools/README.rst`.

    make views scan-list bist-map

builds the hand-off views of both routed levels (GDS, LEF, Liberty and SPEF
at three corners, netlists and the SDC of each mode) into `build/views/`,
regenerates the scan chain list `doc/scan_chains.rst` from the routed
databases, and checks the BIST register map of the interface chapter against
the testbench. The integration notes describe what each view holds.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, bench models of the SRAMs, unit benches, scan shift bench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases and the cases of the project's own checks |
| constraints/ | SDC of both levels by mode, and the port budgets |
| flow/ | floorplan, macro, pin, grid, scan, placement, clock tree, routing and ECO scripts per level |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, lane, partition and top manuals, floorplan, design review, integration notes, scan chain list |
| runs/ | table of runs, records of the runs that decided something, recorded sign-off figures |
| scripts/ | the project's own checks, CI and the sign-off run |

## Open items

- One lane per partition: 16 of 48 channels and 11 of 27 SRAMs (a sizing
  decision, listed as `lanes_built`). The two-lane structure is on main at
  one lane. A first two-lane floorplan (flow runs R75 to R77, partition
  902.40 x 1,459.08 um, die 6.95 mm2) placed at 60.4% with +0.60 ns of
  placed setup but entered detailed routing with 157 tracks of overflow at
  the mouths of the columns between memories, and the memories lying flat
  in one band (R78, R79) overflowed far more at the corridor beside them, so
  the floorplan gate is open after two arrangements;
  the die area goals of the limits do not hold a two-lane outline, and the
  first full pass at two lanes is still to come.
- The partition of the two-lane structure at one lane fills 51.01% of
  release 2.0's outline (listed as `targets_kpt_part_utilization`).
- At two lanes the locked testbench's gains run exceeds the testbench's own
  watchdog of 8 ms.
- The lane core's restructure is not proved equal to release 2.0's core by
  the equivalence checker: of its ten steps two are proved, four end in
  failed proofs whose traces did not reproduce in simulation and four are
  undecided (run record Two-lane trial syntheses). The final core rests on
  the testbenches and on the routed netlist's equivalence with its RTL.
- Release 2.0 enters detailed routing with 6 tracks of global route overflow
  at each level, one track an edge. The two-lane structure at one lane enters
  it with 72 tracks on 66 edges in the partition, in the lane logic, and 2 at
  the top (flow run R74); every such edge has free tracks and detailed
  routing ends clean (listed as `global_route_overflow`).
- The partition's routed utilization holds the accepted range while its
  growth after placement stays below 3.16% (2.83% as built); the die area
  goal leaves no outline that holds the 3.4% that one nearby outline gave.
- The partition's Metal5 stripes carry almost no current in the workload run,
  so the drop does not show what they add; no run compared the grid with and
  without them on one placement, and current density was not judged.
- The sign-off command's DRC notes at both levels that metal density was not
  checked.
- The wrap of the 36-bit period count is checked on the RTL alone
  (`scripts/count_wrap.sh`), because only a force inside the design sets the
  count. The sign-off runs, on RTL and netlists, play that case from count 0.
- Mutant survivors of the two-lane structure at one lane (sign-off mutant
  runs with the present cases: partition 28 of 30 and 19 of 20 caught, top
  27 of 30 and 20 of 20) are listed in the integration notes (section Testbench)
  with their reasoning. The `burst` case now catches two of them, the
  detector's `frozen_enable` of channel 2 and a record port's
  `spare_marker`. The batch sorter's `idle` in partition 0 could show only
  in a `PART_STATUS` read during a stalled merge, which no case can place.
- Two of the six steps of the second round of recovery (the noise unit and
  the `total_work` sum) were not proved equal to the RTL before them, as the
  equivalence checker ran out of time; they rest on the lane testbench and
  the sign-off command's equivalence of the netlists with the frozen RTL.
