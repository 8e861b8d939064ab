Release 2.0: release run at commit be6b5a3 (R73)
================================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=12 make signoff`` ran from a clean checkout
of commit be6b5a3 (tag ``v2.0``), with an empty build folder, an empty home
folder and the specification's locked files beside the checkout. It built
both levels to GDS at 8 threads, ran the whole sign-off command with its
release bars (``signoff run --release``) at the partition and then at the top
in func, shift and bist at the slow, typical and fast corners, compared every
main figure with ``runs/signoff.csv`` of that commit (the figures of flow run
R72), and ran the project's own checks. It took 30 minutes. Continuous
integration (``.ci/run``) passed on a clean checkout of the same commit, 23 of
23 steps, with about 930 seconds in its steps.

.. code-block:: text

   SIGNOFF PASS kpt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpt_top: 31 passed; not applicable: frozen, rebuilt, faults
   15 passed, 0 pending, 0 failed

``record`` passed at both levels (16 of 16 and 17 of 17 items within their
bounds), and the figures came out equal to those of R72 to the digits that
the sign-off report gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top``
   * - Setup slack, worst of every mode and corner
     - +0.646 ns
     - +1.454 ns
   * - Hold slack, worst of every mode and corner
     - +0.083 ns
     - +0.068 ns
   * - Static IR drop, VDD and VSS
     - 0.119% and 0.067%
     - 0.240% and 0.497%
   * - Power, run workload, typical corner
     - 14.7 mW
     - 92.5 mW
   * - Cell area
     - 394,768 um2
     - 436,064 um2
   * - Die area (goal)
     - 799,475 um2 (800,000)
     - 4,550,722 um2 (4,560,000)

Flat timing gave setup +0.645 ns and hold +0.068 ns over every mode and
corner, with the latest sample input at 3.425 ns against its budget of
3.5 ns, as in R72. The final DEF files are those of R72 and R71, and the
routed databases' hashes in the regenerated scan chain list
(``dc0766cd893bd7a8`` and ``e2dafd6c5c4886e0``) are those of R72, so both
layouts were rebuilt bit for bit. Only the commit that the list names
changed, and that copy is committed with this record. The target check on
the routed layouts passed at both levels (62.80% and 64.27%).

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra design rules (its note says so at both levels). They were run, and
passed, in the R72 record run, which is not a release. Neither run checked
metal density: the sign-off command notes at both levels that density was
not checked. The global route overflow of 6 tracks at each level entering
detailed routing is not a sign-off check and stays listed in
``signoff/pending``.
