Whole sign-off of flow run R43
==============================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean checkout of
commit adcff35, with an empty build folder and an empty home folder. It built
both levels to GDS at 8 threads (flow run R43), ran the whole sign-off command
at the partition and then at the top in func, shift and bist at the slow,
typical and fast corners, wrote their figures to ``runs/signoff.csv``, and ran
the project's own checks. It took 66 minutes, beside another whole run. The
partition of R43 is that of R36 (same database hash); the top has the Metal3
reserve of 0.3 and the ``raw_in`` pins over the raw window (run record of the
top's global route overflow).

.. code-block:: text

   SIGNOFF PASS kpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   15 passed, 0 pending, 0 failed

``record`` is not applicable in a run that writes the figures. The commit that
holds this record also holds the written ``runs/signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top`` (R36 in brackets)
   * - Setup slack, worst of every mode and corner
     - +0.528 ns
     - +1.311 ns (+1.094)
   * - Hold slack, worst of every mode and corner
     - +0.089 ns
     - +0.087 ns (+0.117)
   * - Clock pin slew at the typical corner
     - 51.6 ps
     - 61.0 ps (60.2)
   * - Static IR drop, VDD and VSS
     - 0.094% and 0.065%
     - 0.399% and 0.443% (0.271% and 0.386%)
   * - Power, run workload, typical corner
     - 43.3 mW
     - 206.0 mW (206.7)
   * - Die area
     - 1,239,671 um2
     - 6,417,511 um2
   * - Cell area
     - 654,835 um2
     - 441,019 um2 (443,782)
   * - Coverage, lines and branches
     - 98.8% and 97.7%
     - 99.1% and 98.4%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

The top's drop grew with the new placement of its logic and stays under a
third of the 1.5% allowed; its worst points were not traced.

Flat timing on the sign-off command's extracted parasitics of both levels:

.. code-block:: text

   mode   corner            setup WNS  setup TNS   ends   hold WNS   hold TNS   ends
   func   slow_1p08V_125C       0.527      0.000      0      0.229      0.000      0
   func   fast_1p32V_m40C       2.767      0.000      0      0.087      0.000      0
   shift  fast_1p32V_m40C      16.319      0.000      0      0.069      0.000      0
   func   band    input     4.00   624    2.668    4.000    0.148    0.000  u_part0/cfg_wdata[23] slow_1p08V_125C
   func   sample  input     3.50   228    3.408    3.500    0.053    0.000  u_part0/sample_data[2] slow_1p08V_125C
   shift  scan    input    20.00    36   19.246   20.000    0.070    0.000  u_part0/scan_in[0] slow_1p08V_125C
   flat_timing: 0 misses

The functional SRAM paths, flat, worst of the 11 memories:

.. code-block:: text

   corner           in setup  in hold out setup out hold
   slow_1p08V_125C     4.897    0.229    1.498    4.014
   fast_1p32V_m40C     6.615    0.087    5.481    1.386
   sram_paths: 0 misses

The other own checks passed: the flow report against the pending list, the
scan shift simulation of both routed levels (3 chains of 1865 to 1866 flops in
the partition, 4 of 1131 to 1132 at the top), the four-state run, the count
wrap run, the targets on the routed layouts (61.50% in the partition, 61.67%
in the band), the BIST result map (5,653 cycles, all 11 macros pass), the
hand-off views and the scan chain list (``doc/scan_chains.rst``, regenerated
by this run).

The global router's overflow entering detailed routing was 2 tracks on 2 gcell
edges in the partition and 183 tracks on 182 edges at the top (1,822 in R36).
Earlier records and the README gave the partition's as zero; the flow's log
of R35 and R36 has the same 2 tracks.

What was not run: the requirements' sign-off of a chip with three lanes a
partition, which is not built.
