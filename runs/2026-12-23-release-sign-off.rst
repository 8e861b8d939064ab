Whole sign-off of flow run R36
==============================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean checkout of
commit 8d21edd, with an empty build folder and an empty home folder. It built
both levels to GDS at 8 threads (flow run R36), ran the whole sign-off command
at the partition and then at the top in func, shift and bist at the slow,
typical and fast corners, wrote their figures to ``runs/signoff.csv``, and ran
the project's own checks. It took 62 minutes. The layout of R36 is that of R35
with the top's ECO round in shift keeping 0.13 ns of hold.

.. code-block:: text

   SIGNOFF PASS kpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   15 passed, 0 pending, 0 failed

``record`` is not applicable in a run that writes the figures. The commit that
holds this record also holds the written ``runs/signoff.csv``, so a later run
compares with it.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top``
   * - Setup slack, worst of every mode and corner
     - +0.528 ns
     - +1.094 ns
   * - Hold slack, worst of every mode and corner
     - +0.089 ns
     - +0.117 ns
   * - Clock pin slew at the typical corner
     - 51.6 ps
     - 60.2 ps
   * - Static IR drop, VDD and VSS
     - 0.094% and 0.065%
     - 0.271% and 0.386%
   * - Power, run workload, typical corner
     - 43.3 mW
     - 206.7 mW
   * - Die area
     - 1,239,671 um2
     - 6,417,511 um2
   * - Cell area
     - 654,835 um2
     - 443,782 um2
   * - Coverage, lines and branches
     - 98.8% and 97.7%
     - 99.1% and 98.4%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

Flat timing on the sign-off command's extracted parasitics of both levels:

.. code-block:: text

   mode   corner            setup WNS  setup TNS   ends   hold WNS   hold TNS   ends
   func   slow_1p08V_125C       0.527      0.000      0      0.229      0.000      0
   func   fast_1p32V_m40C       2.865      0.000      0      0.067      0.000      0
   shift  fast_1p32V_m40C      16.410      0.000      0      0.039      0.000      0
   func   sample  input     3.50   228    3.451    3.500    0.056    0.000  u_part2/sample_data[2] slow_1p08V_125C
   func   band    input     4.00   624    2.701    4.000    0.238    0.000  u_part0/cfg_wdata[25] slow_1p08V_125C
   shift  scan    input    20.00    36   19.376   20.000    0.086    0.000  u_part0/scan_in[0] slow_1p08V_125C
   flat_timing: 0 misses

The functional SRAM paths, flat, worst of the 11 memories:

.. code-block:: text

   corner           in setup  in hold out setup out hold
   slow_1p08V_125C     4.888    0.229    1.549    4.014
   fast_1p32V_m40C     6.630    0.091    5.511    1.386
   sram_paths: 0 misses

The other own checks passed: the flow report against the pending list, the
scan shift simulation of both routed levels (3 chains of 1865 to 1866 flops in
the partition, 4 of 1131 to 1132 at the top), the four-state run, the count
wrap run, the targets on the routed layouts (61.50% in the partition, 62.06%
in the band), the BIST result map (5,653 cycles, all 11 macros pass), the
hand-off views and the scan chain list (``doc/scan_chains.rst``, regenerated
by this run).

The testbench of this run holds the checks that catch two more partition
mutants (commit 6e49040). An earlier run at commit 98ce859, with the testbench
before them and the top's ECO hold margin at 0.03 ns, also gave SIGNOFF PASS
at both levels, with 28 of 30 and 17 of 20 partition mutants, but flat timing
found the register port's inputs 0.066 ns short of hold in shift at the fast
corner, which led to the margin of 0.13 ns.

What was not run: the requirements' sign-off of a chip with three lanes a
partition, which is not built. The global route overflow of the top is not a
sign-off check and stays listed in ``signoff/pending`` (1,822 tracks entering
detailed routing). The release bars (``signoff run --release``) were not run,
since the pending list is not empty.
