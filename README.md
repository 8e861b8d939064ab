# elorn-kpt

elorn-kpt is the pulse-amplitude tracker of an X-ray spectroscopy readout chip
in IHP SG13G2 at 125 MHz. It reads the samples of a CdTe pixel front end,
updates a three-state fixed-point Kalman model of every channel, detects and
time-stamps the pulses, and delivers calibrated event records and energy
spectra through a 64-bit event port and a register port. The block is four
instances of one hardened partition (`kpt_part`) and a top level (`kpt_top`),
with memory BIST on every SRAM and scan.

![placed top level](doc/img/kpt_top_placed.png)

Each partition is built with one lane (`LANES = 1`, the accepted range being
1 to 3), so the chip as built serves channels 0 to 3 of each partition, 16
channels in all, with 11 SRAMs. The first synthesis gave 34,000 cells for a
one-lane partition and 102,000 for three lanes, against a budget of 28,000, so
the lane count was set from that count as the specification's sizing rule
asks. The run record of the first synthesis (runs/) gives the figures.

## Status

Both levels are built from the RTL to GDS at full size and have had a whole
sign-off run in every mode at every corner. Neither is signed off. The
partition's run failed only on the clock slew of two register pins (28 checks
passed); the top's failed on four `raw_in` port buffers, one crossing at a
chain end and the partition's verdict (27 checks passed), with slack, DRC,
LVS and IR drop passing at both levels. These misses were listed in
`signoff/pending` after the runs, so a run now ends OPEN at best; no run has
been made with them listed.
The RTL is frozen at commit `8aee16c` (see the specification's RTL freeze
section). Figures come from flow run R17 at commit `efc91f8` (the layout) and
the whole sign-off runs recorded in `runs/signoff.csv` and
`runs/2026-12-23-sign-off-record.rst`, unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, sign-off, slow corner | >= 0 | +0.878 ns partition, +0.573 ns top | `make signoff` |
| Hold, sign-off, every corner and mode | >= 0 | +0.097 ns partition, +0.024 ns top | `make signoff` |
| Flat timing of both levels | >= 0 | setup +0.409 ns, hold +0.044 ns (func, shift and bist at every corner) | `scripts/flat_timing.sh` |
| Partition port budgets, flat | within budget | sample and scan inputs over (listed) | `scripts/flat_timing.sh` |
| Functional SRAM paths | 0.4 ns setup slack in func | +1.478 ns setup, +0.097 ns hold, all 11 memories, flat | `scripts/sram_paths.sh` |
| Die area and outline | <= 7 mm2, 2:1 | 6.84 mm2 (3700.80 x 1848.42 um, 2.00:1) | flow/kpt_top/config.mk |
| Utilization, partition | 62% | 56.7% routed, 55.3% placed (listed) | `scripts/check_targets.sh` |
| Utilization, top logic | 64% | 61.6% routed, 58.5% placed (placed listed) | `scripts/check_targets.sh` |
| Channels between partitions | <= 30 um | 29.76 um | `scripts/check_targets.sh` |
| Static IR drop | 1.5% per level | passes at both levels | sign-off `ir` |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| Router DRC | 0 | 0 at both levels | `build/LEVEL/routed_timing.rpt` |
| Throughput | <= 16 cycles per update | 16 | bench run `workload` |
| March C- run | <= 20,000 cycles | 5,653, all 11 macros pass | `make bist-map` |
| BIST on all 27 macros | 27 | 11 macros built (one lane per partition) | bench runs `bist`, `bist_fault` |
| Scan chains | 16, lengths within 10% per level | 3 x 1865 to 1866 flops in each partition, 4 x 1131 to 1132 at the top; all 16 shift | `make scan-shift` |
| Equivalence, routed netlist to RTL | proved | proved at both levels, with scan held off | `make equivalence` |
| Testbench on the RTL | all runs pass | 12 of 12 runs at both levels; gate-level runs pass from random and all-ones starts | sign-off `bench`, `gatesim` |
| Coverage and mutants | 90%, 85% and 70% | 99.1% of lines, 98.4% of branches; 29 of 30 and 19 of 20 mutants caught | sign-off `coverage`, `mutants` |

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
routed layouts and the BIST result map. It takes about an hour and a half on
12 cores. `make help` lists the other targets. The tools that run each step,
and their versions, are in `tools/README.rst`.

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

- One lane per partition: 16 of 48 channels and 11 of 27 SRAMs.
- Partition utilization below 62% and top utilization at placement below 64%:
  the partition corridor had to widen to 100.32 um to route, and the die is
  held at 2:1.
- Flat timing finds the sample inputs and the scan inputs over their
  partition budgets.
- Partition: two register clock pins at 239 ps of slew at the typical corner
  against 150 ps (sign-off `clocks`).
- Top: four `raw_in` ports meet their first-stage flops without a buffer
  (sign-off `electrical`), and chain 15 ends on a ctrl_clk flop, which makes
  `scan_out[15]` an unlisted crossing in func and bist (sign-off `crossings`).
- The wrap of the 36-bit period count is checked on the RTL alone
  (`scripts/count_wrap.sh`), because only a force inside the design sets the
  count. The sign-off runs, on RTL and netlists, play that case from count 0.
