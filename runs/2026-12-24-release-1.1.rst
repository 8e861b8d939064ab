Release 1.1: release run at commit 62b5a0f
==========================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=12 make signoff`` ran from a clean checkout
of commit 62b5a0f (tag ``v1.1``), with an empty build folder and an empty home
folder. It built both levels to GDS at 8 threads, ran the whole sign-off
command with its release bars (``signoff run --release``) at the partition and
then at the top in func, shift and bist at the slow, typical and fast corners,
compared every main figure with ``runs/signoff.csv`` of that commit (the
figures of flow run R57), and ran the project's own checks. It took 33
minutes. Continuous integration (``.ci/run``) passed on a clean checkout of
the same commit, 21 of 21 steps in 1,084 seconds.

.. code-block:: text

   SIGNOFF PASS kpt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpt_top: 31 passed; not applicable: frozen, rebuilt, faults
   15 passed, 0 pending, 0 failed

``record`` passed at both levels (16 of 16 and 17 of 17 figures within their
bounds), and the figures came out equal to those of R57 to the digits that
the sign-off report gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top``
   * - Setup slack, worst of every mode and corner
     - +1.022 ns
     - +1.070 ns
   * - Hold slack, worst of every mode and corner
     - +0.083 ns
     - +0.138 ns
   * - Static IR drop, VDD and VSS
     - 0.101% and 0.070%
     - 0.581% and 0.407%
   * - Power, run workload, typical corner
     - 42.8 mW
     - 205.5 mW
   * - Cell area
     - 656,328 um2
     - 449,583 um2

Flat timing gave setup +1.022 ns and hold +0.083 ns over every mode and
corner, with the latest sample input at 3.394 ns against its budget of 3.5 ns,
and the functional SRAM paths +1.495 ns of read setup, +5.154 ns of input
setup and +0.083 ns of hold, as in R57. The routed databases' hashes in the
regenerated scan chain list (``a5c9ffbcd76b0793`` and ``c4e312ad61043138``)
and the final DEF files are those of R57, so both layouts were rebuilt bit for
bit. Only the commit that the list names changed, and that copy is committed
with this record. The top entered detailed routing with 139 tracks over the
global router's adjusted capacity, as in R57.

A first release run of the same commit, from a checkout without the locked
files of the specification beside it, gave the same verdicts and figures with
the ``lock`` check not applicable ("nothing was compared") at both levels, so
it was run again with them in place. The run above is the second.

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra design rules (its note says so at both levels). They were run, and
passed, in the R57 run, which is not a release. Neither run checked metal
density: the sign-off command notes at both levels that density was not
checked.
