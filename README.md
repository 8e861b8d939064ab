# elorn-kpt

elorn-kpt is the pulse-amplitude tracker of an X-ray spectroscopy readout chip
in IHP SG13G2 at 125 MHz. It reads the samples of a CdTe pixel front end,
updates a three-state fixed-point Kalman model of every channel, detects and
time-stamps the pulses, and delivers calibrated event records and energy
spectra through a 64-bit event port and a register port. The block is four
instances of one hardened partition (`kpt_part`) and a top level (`kpt_top`),
with memory BIST on every SRAM and scan.

![routed top level, flow run R88](doc/img/kpt_top_routed.png)

As built, each partition carries two lanes (`LANES = 2`): the chip serves
channels 0 to 7 of each partition, 32 channels in all, with 19 SRAMs. The RTL
is parameterized for 1 to 3 lanes of four channels (48 channels and 27 SRAMs
at three, as the requirements plan). The first synthesis gave about 33,300
cells a lane against a budget of 28,000 for a whole partition, so releases
1.0 to 2.0 carry one lane, and the lane was then rebuilt for area with the
same function. Its second rebuild (chapter Two lanes a partition) keeps the
sorter, histogram, March C- generator and lane window decoder once a
partition and forms the lane core's terms on a few shared adders, so a
two-lane partition synthesizes to 515,509 um2 without its memories, within
the 522,000 um2 that two lanes allow in 7 mm2. Three lanes would need about
139,000 um2 a lane.

## Status

Two lanes a partition, `LANES = 2`, on the floorplan of commit `262c20e` in
an outline solved for the RTL as frozen at `7a075f3`: partition 899.04 x
1519.56 um, die 3711.84 x 1855.98 um (6.889 mm2, 2:1), within the die area
goals of 1,374,000 and 6,930,000 um2. Flow run R88 laid out both levels, and
`SIGNOFF_RECORD=1 make signoff` at `d863753` gave SIGNOFF PASS at `kpt_part`
(28 checks passed) and SIGNOFF OPEN at `kpt_top` (28 passed, the mutant
check open), and the project's 15 own checks passed (run record
`runs/2026-12-25-partition-utilization-outline.rst`). What is open, each
listed in `signoff/pending` with its figure:

- the top's mutant draw at two lanes, which catches 25 of 30 (85% asked),
  whose five survivors no run from count 0 can tell apart at the ports
  (integration notes, Mutant survivors);
- global route overflow entering detailed routing, 5 tracks in the
  partition and 517 at the top, which detailed routing clears.

The design is therefore **not signed off**. Release 2.0 stays the
signed-off release, buildable from its own commit. The table gives its
figures beside those of the two-lane layouts of R88.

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

| Target | Limit | Two lanes, flow run R88 (`SIGNOFF_RECORD=1 make signoff` at `d863753`) | Release 2.0, flow run R72 (`18137e1`) | Source |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at `kpt_part`, SIGNOFF OPEN at `kpt_top` (mutant draw listed) | SIGNOFF PASS at both levels | `make signoff` |
| Setup, sign-off, every mode and corner | >= 0 | 0.000 ns partition (latches borrow), +1.329 ns top | +0.646 ns partition, +1.454 ns top | `make signoff` |
| Hold, sign-off, every mode and corner | >= 0 | +0.069 ns partition, +0.035 ns top | +0.083 ns partition, +0.068 ns top | `make signoff` |
| Flat timing of both levels | >= 0 | setup 0.000 ns (latches), hold +0.035 ns | setup +0.645 ns, hold +0.068 ns | `scripts/flat_timing.sh` |
| Partition port budgets, flat | within budget | every budget met; latest sample input 3.421 ns against 3.5, band input 2.358 against 4.0 | every budget met; 3.425 ns and 2.548 | `scripts/flat_timing.sh` |
| Functional SRAM paths | 0.4 ns setup slack in func | +1.452 ns read setup, +4.811 ns input setup, +0.035 ns hold, all 19 memories, flat | +1.488 ns, +4.801 ns, +0.068 ns, all 11 | `scripts/sram_paths.sh` |
| Die area and outline | <= 7 mm2, 2:1; goals 1,374,000 and 6,930,000 um2 | partition 899.04 x 1519.56 um (1,366,145 um2), die 3711.84 x 1855.98 um (6,889,101 um2), 1.9999:1 | partition 799,475 um2, die 4,550,722 um2, 2.0006:1 (goals of one lane) | sign-off `goals` |
| Utilization, partition | 62% (59% to 63%) | 60.37% placed, 62.11% routed | 61.07% placed, 62.80% routed | `scripts/check_targets.sh` |
| Utilization, top logic | 64% (61% to 65%) | 61.62% placed, 63.60% routed | 61.62% placed, 64.27% routed | `scripts/check_targets.sh` |
| Channels between partitions | <= 30 um | 29.76 um | 29.76 um | `scripts/check_targets.sh` |
| Static IR drop | 1.5% per level | 0.105% in the partition, 0.888% at the top | 0.119% and 0.497% | sign-off `ir` |
| Power, workload run, typical corner |  | 23.2 mW a partition, 125.9 mW for the top level | 14.7 mW, 92.5 mW | sign-off `power` |
| Routing and grid layers | partition: signals Metal1 to Metal5, grid Metal5 and TopMetal1; top: signals to TopMetal1, TopMetal2 for power | as required at both levels | as required | sign-off `routing`, `grid`; `scripts/check_targets.sh` |
| DRC, LVS and antennas | clean | pass at both levels | pass | sign-off `drc`, `lvs`, `antenna` |
| Global route overflow entering detailed routing | 0 | 5 tracks in the partition, 517 at the top (listed) | 6 and 6 (listed) | flow log |
| Router DRC | 0 | 0 at both levels | 0 | `build/LEVEL/routed_timing.rpt` |
| Throughput | <= 16 cycles per update | 16 | 16 | bench run `workload` |
| March C- run | <= 20,000 cycles | 5,653, all 19 macros pass, every injected fault reported | 5,653, 11 macros | `make bist-map` |
| BIST on all 27 macros | 27 | 19 macros built (two lanes per partition) | 11 | bench runs `bist`, `bist_fault` |
| Scan chains | 16, lengths within 10% per level | 3 x 1,566 flops in each partition, 4 x 1,131 to 1,132 at the top; all 16 shift | 3 x 1,032 to 1,033, 4 x 1,131 to 1,132 | `make scan-shift` |
| Equivalence, routed netlist to RTL | proved | proved at both levels, with scan held off | proved | sign-off `equiv`, `make equivalence` |
| Testbench on the RTL and netlists | all runs pass | every run at both levels, on the RTL and both netlists | 12 of 12 | sign-off `bench`, `gatesim` |
| Coverage and mutants | 90%, 85% and 70% | top 99.4% lines, 98.9% branches, 25 of 30 (listed), 18 of 20; partition 99.2%, 98.7%, 29 of 30, 18 of 20 | top 99.2%, 98.5%, 28 of 30, 19 of 20; partition 99.1%, 98.2%, 28 of 30, 17 of 20 | sign-off `coverage`, `mutants` |

## Using the repository

The test command, also run by continuous integration, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state run, the count wrap run, the unit testbenches of the
top and the partition, the lane core testbench, the flow at full size to GDS
at both levels, the sign-off command's early check on each placed level, the
floorplan and scan target check, the flow's placed and routed slack and
router rule check against `signoff/pending`, the scan shift simulation, and
the equivalence of each routed netlist with the RTL. Each of
the project's own checks is also run on a bad case that must fail.

    make signoff

builds both levels to GDS, runs the whole sign-off command at the partition
and then at the top, and runs the project's own checks on the result: flat
timing with the partition budgets, the functional SRAM path slack, the scan
shift simulation, the four-state run, the count wrap run, the targets on the
routed layouts, the BIST result map, the hand-off views and the scan chain
list. It takes about 70 minutes at 8 jobs. `make help` lists the other targets.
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

- Two lanes per partition: 32 of 48 channels and 19 of 27 SRAMs (a sizing
  decision, listed as `lanes_built`).
- The top's mutant draw at two lanes catches 25 of 30 against 85% (listed).
  The five survivors are explained by reasoning in the integration notes
  (section Mutant survivors), and none was shown by a run on its mutant: one
  is equivalent by a tie at the top, one needs 2^23 periods, one a
  `PART_STATUS` read while the merge is stalled, and two (a lane spectrum
  address bit and a lane's record clock gate) change nothing that a port can
  see. The partition's draw passes.
- Both levels enter detailed routing with global route overflow (5 tracks
  on 5 edges in the partition and 517 on 492 edges at the top, flow run
  R88); every such edge has free tracks and detailed routing ends clean
  (listed as `global_route_overflow`).
- The update keeps `P` positive semidefinite in the model's sweep of clean
  steps at every legal pole shift and step exponent. With random legal
  coefficient sets, 14 of 1,000 channels have an update that leaves `P`
  indefinite, none from the step: with `R` held at its 2^30 clamp a tiny
  negative `cn` and gain both floor to -1 and take 64 off `Pbb` each update,
  and with `R_min` of 1 or 2 rounding leaves least eigenvalues of -1 to -5 or
  a gain beyond the 3.12 format (run record
  `runs/2026-12-25-port-defects.rst`). These belong to the ordinary update
  and stay open.
- The arrival fraction of a clean step at `k` = 2 reads about one sixteenth
  early on average in the last quarter of the interval, because whole
  samples quantize a first rise of a few LSB.
- The lane core differs in function from release 2.0's in its covariance
  update and arrival fraction, so the earlier partial proofs of the two-lane
  restructure against release 2.0's core no longer apply. The core rests on the lane testbench's 837 runs
  against the model, the top-level testbench, and the sign-off command's
  equivalence of the routed netlists with the RTL.
- The partition's Metal5 stripes carry almost no current in the workload run,
  so the drop does not show what they add; no run compared the grid with and
  without them on one placement, and current density was not judged.
- The sign-off command's DRC notes at both levels that metal density was not
  checked.
- The wrap of the 36-bit period count is checked on the RTL alone
  (`scripts/count_wrap.sh`), because only a force inside the design sets the
  count. The sign-off runs, on RTL and netlists, play that case from count 0.
- `runs/patches/` holds flow settings that were tried and not kept. Each
  applies with `git apply` at the commit that `runs/runs.csv` gives for its
  run (R38 to R89), and `faster-register-access.patch` at `2f4016b`; none is
  part of the build or of continuous integration.
