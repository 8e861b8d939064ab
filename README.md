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

The design is not signed off. Both levels are synthesized and placed at full
size on the designed floorplan. Clock trees, routing, GDS and the whole
sign-off run are not done yet. Figures below come from commit `f1d78dc` (flow run R7 in `runs/`)
unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, placed, ideal clocks | >= -0.40 ns (placement target) | +0.52 ns partition, +0.64 ns top | `make flow`, `build/LEVEL/placed_timing.rpt` |
| Hold at the fast corner | >= 0 | not measured (no clock tree yet) | |
| Die area | <= 7 mm2 | 6.27 mm2 (3539.52 x 1772.82 um, 2:1) | flow/kpt_top/config.mk |
| Utilization, partition | 62% | 61.9% | `make check-targets` |
| Utilization, top logic | 64% | 63.2% | `make check-targets` |
| Channels between partitions | <= 30 um | 29.76 um | `make check-targets` |
| Throughput | <= 16 cycles per update | 16 | bench run `workload` |
| March C- run | <= 20,000 cycles | 5,653 | bench run `bist` |
| BIST on all 27 macros | 27 | 11 macros built (one lane per partition) | bench runs `bist`, `bist_fault` |
| Scan chains | 16, lengths within 10% per level | 16 stitched: 3 x 1865 to 1866 flops in each partition, 4 x 1131 to 1132 flops at the top | `build/LEVEL/scan_chains.tsv` |
| Functional SRAM paths | 0.4 ns setup slack in func | not measured | |
| Static IR drop | 1.5% per level | not measured | |
| Equivalence, placed netlist to RTL | proved | proved at both levels, with scan held off (an x of the reference may match any value) | `make equivalence` |
| Testbench on the RTL | all runs pass | 12 of 12 runs pass (9 tests, 3 with a second seed), at both levels | `signoff run --only bench` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 caught; coverage 99.1% of lines, 98.2% of branches | `signoff run --only coverage,mutants` |

Open items are listed with their figures in `signoff/pending`.

## Using the repository

The test command, also run by continuous integration, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow at full size at both levels as far as it goes (placement), the sign-off
command's early check on each placed level, the floorplan and scan target
check, the placed timing check against `signoff/pending`, and the
equivalence of each placed netlist with the RTL. `make help` lists the other
targets.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, bench models of the SRAMs, unit benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases and the cases of the project's own checks |
| constraints/ | SDC of both levels by mode, and the port budgets |
| flow/ | floorplan, macro, pin, grid, scan and placement scripts per level |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, lane, partition and top manuals, floorplan, design review, integration notes |
| runs/ | table of runs and records of the runs that decided something |
| scripts/ | the project's own checks |
