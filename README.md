# elorn-kpt

elorn-kpt is the pulse-amplitude tracker of an X-ray spectroscopy readout chip
in IHP SG13G2 at 125 MHz. It reads the samples of a CdTe pixel front end,
updates a three-state fixed-point Kalman model of every channel, detects and
time-stamps the pulses, and delivers calibrated event records and energy
spectra through a 64-bit event port and a register port. The block is four
instances of one hardened partition (`kpt_part`) and a top level (`kpt_top`),
with memory BIST on every SRAM and scan.

![routed top level](doc/img/kpt_top_routed.png)

Each partition is built with one lane (`LANES = 1`, the accepted range being
1 to 3), so the chip as built serves channels 0 to 3 of each partition, 16
channels in all, with 11 SRAMs. The first synthesis gave 34,000 cells for a
one-lane partition and 102,000 for three lanes, against a budget of 28,000, so
the lane count was set from that count as the specification's sizing rule
asks. The 48 channels and 27 SRAMs of the requirements need three lanes, which
would take a die of about 14 mm2. The run record of the first synthesis
(runs/) gives the figures.

## Status: Release 1.1

Release 1.1 of elorn-kpt is commit `62b5a0f` (tag `v1.1`); the commits after
it add the record of its release run and the lane rebuilt for area (see
below). It adds to release 1.0
(commit `215e019`, tag `v1.0`) the partition's supply grid on Metal5 and
TopMetal1 as the requirements state it: Metal5 stripes on every fifth Metal1
rail, joined to the rails and to the TopMetal1 stripes by via stacks. Both
levels of release 1.1 are signed off.

The figures below come from `SIGNOFF_RECORD=1 make signoff` run from a clean
checkout of commit `4945249` (flow run R57): SIGNOFF PASS at `kpt_part` (29
checks passed) and at `kpt_top` (30 passed), in func, shift and bist at the
slow, typical and fast corners, and every project check passed (15 of 15
steps, none pending). The run record is
`runs/2026-12-23-partition-grid.rst`, which also shows the grid before and
after. Between `4945249` and the release commit only documents and run
records changed. The release run, `SIGNOFF_RELEASE=1 make signoff` from a
clean checkout of `62b5a0f`, judged both levels by the sign-off command's
release bars and compared every main figure with `runs/signoff.csv`: SIGNOFF
PASS at both levels (30 and 31 checks passed), R57's figures reproduced with
the same layouts, and 15 of 15 project checks passed
(`runs/2026-12-24-release-1.1.rst`). Release 1.1's RTL is the one frozen at
commit `8aee16c`. What stays open is
listed at the end and in `signoff/pending`: the lane count, the top's global
route overflow and the top band's utilization after placement.

### Main after release 1.1

Main holds the first cut of the lane rebuilt for area (chapter Lane rebuilt
for area), with `LANES = 1`. The RTL freeze of `8aee16c` is lifted for it,
because the first synthesis held the block to one lane at about 33,300 cells
a lane. The lane runs its update as a 28-cycle program with two channels in
flight on two single-stage multipliers, its detector keeps ages in periods,
and the partition keeps the stamp history once. The lane chapter, the
specification's update program and the interface chapter still describe
release 1.1's lane; the chapter Lane rebuilt for area describes main's and
lists what changes at the next freeze.

At commit `7e52d61` the lane's unit bench (`make lane-bench`, 836 runs) and
the eleven runs of the locked top-level testbench pass on the RTL, as do the
sign-off command's design and bench checks at both levels. The first synthesis
of the rebuilt lane gives 242,703 um2 and 1,501 flops for the lane core
against 423,600 um2 and 4,018 flops in release 1.0, and 351,760 um2 of
partition logic, so `LANES` stays 1. Flow run R58 of that commit routes both
levels in release 1.1's outlines with no router violation, setup +0.385 ns and
hold +0.067 ns in the partition and +1.159 ns and +0.126 ns at the top (the
flow's own report). The partition then holds 39.1% of its outline after
placement against 62% (listed in `signoff/pending`). The partition's mutant
run caught 25 of 30 mutants before the last change to the gains, under the bar
of 85%, and was not run again. No whole `make signoff` run has been made on
main since release 1.1, so the table below gives release 1.1's figures. The
lane count's further rounds of area recovery, the outline at that count, the
documents due at the next freeze and a whole sign-off are open.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at both levels | `make signoff` |
| Setup, sign-off, every mode and corner | >= 0 | +1.022 ns partition, +1.070 ns top | `make signoff` |
| Hold, sign-off, every mode and corner | >= 0 | +0.083 ns partition, +0.138 ns top | `make signoff` |
| Flat timing of both levels | >= 0 | setup +1.022 ns, hold +0.083 ns (func, shift and bist at every corner) | `scripts/flat_timing.sh` |
| Partition port budgets, flat | within budget | every budget met; latest sample input 3.394 ns against 3.5, band input 2.848 against 4.0 (scan inputs judged in shift) | `scripts/flat_timing.sh` |
| Functional SRAM paths | 0.4 ns setup slack in func | +1.495 ns read setup, +5.154 ns input setup, +0.083 ns hold, all 11 memories, flat | `scripts/sram_paths.sh` |
| Die area and outline | <= 7 mm2, 2:1; goals 1,245,000 and 6,420,000 um2 | partition 863.04 x 1436.40 um (1,239,671 um2), die 3581.76 x 1791.72 um (6,417,511 um2, 2.00:1) | sign-off `goals` |
| Utilization, partition | 62% | 61.6% routed, 60.0% placed | `scripts/check_targets.sh` |
| Utilization, top logic | 64% | 62.9% routed, 58.7% placed (placed listed) | `scripts/check_targets.sh` |
| Channels between partitions | <= 30 um | 29.76 um | `scripts/check_targets.sh` |
| Static IR drop | 1.5% per level | VDD 0.101%, VSS 0.070% in the partition; VDD 0.581%, VSS 0.407% at the top | sign-off `ir` |
| Power, workload run, typical corner | | 42.8 mW a partition, 205.5 mW for the top level | sign-off `power` |
| Routing and grid layers | partition: signals Metal1 to Metal5, grid Metal5 and TopMetal1; top: signals to TopMetal1, TopMetal2 for power | no net above Metal5 (signals) or TopMetal1 (supply) in the partition, none above TopMetal1 or TopMetal2 at the top; grid on Metal1, Metal5 and TopMetal1 over the partition's logic, Metal1, TopMetal1 and TopMetal2 over the top's; both grids whole | sign-off `routing`, `grid`; `scripts/check_targets.sh` (`grid_layers`) |
| DRC, LVS and antennas | clean | pass at both levels | sign-off `drc`, `lvs`, `antenna` |
| Global route overflow entering detailed routing | 0 | 1 track in the partition, 139 at the top (listed) | flow run R57 |
| Router DRC | 0 | 0 at both levels | `build/LEVEL/routed_timing.rpt` |
| Throughput | <= 16 cycles per update | 16 | bench run `workload` |
| March C- run | <= 20,000 cycles | 5,653, all 11 macros pass | `make bist-map` |
| BIST on all 27 macros | 27 | 11 macros built (one lane per partition) | bench runs `bist`, `bist_fault` |
| Scan chains | 16, lengths within 10% per level | 3 x 1865 to 1866 flops in each partition, 4 x 1131 to 1132 at the top; all 16 shift | `make scan-shift` |
| Equivalence, routed netlist to RTL | proved | proved at both levels, with scan held off | sign-off `equiv`, `make equivalence` |
| Testbench on the RTL and netlists | all runs pass | 12 of 12 runs at both levels, on the RTL and the routed netlists | sign-off `bench`, `gatesim` |
| Coverage and mutants | 90%, 85% and 70% | top 99.1% of lines, 98.4% of branches, 29 of 30 and 19 of 20 mutants; partition 98.8%, 97.7%, 29 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |

## Using the repository

The test command, also run by continuous integration, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state run, the count wrap run, the flow at full size to GDS
at both levels, the sign-off command's early check on each placed level, the
floorplan and scan target check, the flow's placed and routed slack and router
rule check against `signoff/pending`, the scan shift simulation, and the
equivalence of each routed netlist with the RTL. Each of the project's own
checks is also run on a bad case that must fail.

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
  decision, listed as `lanes_built`).
- The top enters detailed routing with 139 tracks of global route overflow
  against the router's adjusted capacity (1,822 before flow run R43), one or
  two on each of 137 gcell edges with free tracks, in the band's rows under
  the 512x64 row and beside the event buffer pair; the partition with 1 track
  on 1 edge. Detailed routing ends clean at both levels.
- The top band holds 58.7% after placement against 64% (62.9% after routing).
- The partition's Metal5 stripes carry almost no current in the workload run,
  so the drop does not show what they add; no run compared the grid with and
  without them on one placement, and current density was not judged.
- The sign-off command's DRC notes at both levels that metal density was not
  checked.
- The lane rebuilt for area is a first cut on main (section Main after
  release 1.1): its partition is not signed off, its outline is still
  release 1.1's, the partition's mutant bar was missed in the last run made,
  and the lane bench is not yet a step of continuous integration.
- The wrap of the 36-bit period count is checked on the RTL alone
  (`scripts/count_wrap.sh`), because only a force inside the design sets the
  count. The sign-off runs, on RTL and netlists, play that case from count 0.
- Mutants that no run can catch at the ports are explained in the
  integration notes (section Testbench): bit 23 of the period count outside
  the count wrap check, the early kill of `pr_valid`, and three partition
  mutants (`chan_busy`, `action_strobe`, the sorter's buffer select). The
  reasoning for `chan_busy` has not been confirmed by a run or a proof.
