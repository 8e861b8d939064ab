Release 1.0: release run at commit 215e019
==========================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` ran from a clean checkout of
commit 215e019 (tag ``v1.0``), with an empty build folder and an empty home
folder. It built both levels to GDS at 8 threads, ran the whole sign-off
command with its release bars (``signoff run --release``) at the partition and
then at the top in func, shift and bist at the slow, typical and fast corners,
compared every main figure with ``runs/signoff.csv`` of that commit (the
figures of flow run R43), and ran the project's own checks. It took 33
minutes. Continuous integration (``.ci/run``) passed on a clean checkout of
the same commit, 20 of 20 steps.

.. code-block:: text

   SIGNOFF PASS kpt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpt_top: 31 passed; not applicable: frozen, rebuilt, faults
   15 passed, 0 pending, 0 failed

``record`` passed at both levels: every main figure lies within 2% of
``runs/signoff.csv`` (2% of the period for a slack). The figures came out equal
to those of R43 to the digits the sign-off report gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top``
   * - Setup slack, worst of every mode and corner
     - +0.528 ns
     - +1.311 ns
   * - Hold slack, worst of every mode and corner
     - +0.089 ns
     - +0.087 ns
   * - Clock pin slew at the typical corner
     - 51.6 ps
     - 61.0 ps
   * - Static IR drop, worst net
     - 0.094%
     - 0.443%
   * - Power, run workload, typical corner
     - 43.3 mW
     - 206.0 mW
   * - Cell area
     - 654,835 um2
     - 441,019 um2

Flat timing gave setup +0.527 ns and hold +0.069 ns over every mode and
corner, and the functional SRAM paths +1.498 ns of read setup, +4.897 ns of
input setup and +0.087 ns of hold, as in R43. The regenerated scan chain list
names the same routed database hashes as R43's (``15e2f1037afb089e`` and
``16e480ee0f448602``), so both layouts were rebuilt bit for bit; only the
commit it names changed, and that copy is committed with this record. The
top's global route entered detailed routing with 183 tracks over the adjusted
capacity, as in R43.

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra design rules (its note says so at both levels). They were run, and
passed, in the R43 run, which is not a release.
