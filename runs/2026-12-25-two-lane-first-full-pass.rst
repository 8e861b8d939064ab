First full pass at two lanes
============================

``make signoff`` at commit 2f4016b (``LANES = 2``) built both levels to GDS,
ran the sign-off command at the partition and then at the top in func, shift
and bist at the slow, typical and fast corners, and ran the project's own
checks. The flow rebuilt the layouts of flow run R85 bit for bit (the final
DEF files are equal). The BIST map check ran with the interface chapter's map
of 19 macros, merged while the run was under way (86c8e81).

Verdicts
--------

::

    SIGNOFF FAIL kpt_part (not signed off): 24 passed; failed: coverage, mutants, gatesim, goals, record; open: bench
    SIGNOFF FAIL kpt_top (not signed off): 24 passed; failed: coverage, mutants, gatesim, levels, goals, record; open: bench
    13 passed, 0 pending, 2 failed

With the pending rows of the table below and the record renewed, a second
run of the sign-off command on the same build, partition first, ended::

    SIGNOFF OPEN kpt_part (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals
    SIGNOFF OPEN kpt_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels, goals

Every check of timing, layout and function but the testbench's gains run
passes at both levels: slack at every mode and corner (partition setup
0.000 ns at the borrowing latches and hold +0.051 ns, top setup +0.823 ns and
hold +0.054 ns), electrical, clocks, the SDC checks, placement, routing, the
grid, static IR drop (0.091% and 0.733%), antennas, DRC, LVS, the macros,
equivalence of the routed netlists with the RTL, crossings and structure.

.. list-table:: Failing items by class
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Item and cause
     - Listed as
   * - Function
     - The locked testbench's gains run stops on its own watchdog of 8 ms
       during its last spectrum read-back: at two lanes it reads 4,352
       words after each of its four case runs, and a register access takes
       about 450 ns. With the watchdog at 16 ms in an uncommitted copy of the
       bench, it passes and ends at 8.48 ms.
     - ``kpt_*:bench:run/test=gains``
   * - Function
     - The same run on the synthesized and the routed netlists.
     - ``kpt_*:gatesim:*/test=gains``
   * - Function
     - Coverage and mutants cannot run, because both need every run of the
       testbench to pass.
     - ``kpt_*:coverage``, ``kpt_*:mutants``
   * - Goals
     - Die area: 1,315,367 um2 against 800,000 at the partition, and
       6,682,871 um2 against 4,560,000 at the top. The goals are release
       2.0's one-lane outline plus 1%.
     - ``kpt_*:goals:die_area_um2``
   * - Levels
     - The top's check of its partition reads the partition's FAIL.
     - ``kpt_top:levels:kpt_part``
   * - Record
     - The figures of ``runs/signoff.csv`` were release 2.0's. The second
       run renewed them with the sign-off command's ``--record``.
     - renewed, not listed

.. list-table:: The project's own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing
     - pass, setup 0.000 ns (the latches), hold +0.054 ns at the fast
       corner; every partition port budget met, the latest sample input at
       3.385 ns against 3.5
   * - Functional SRAM paths
     - pass, all 19 memories: read setup +1.468 ns, input setup +4.879 ns,
       hold +0.054 ns
   * - Scan shift
     - pass, all 16 chains (1,519 to 1,520 flops in each partition chain,
       1,131 to 1,132 at the top)
   * - BIST map
     - pass, 19 macros in 5,653 cycles, every injected fault reported at
       its address
   * - Four-state, count wrap, targets on the routed levels, the flow's
       report, views, scan chain list
     - pass

A faster register path
----------------------

A change of the register path was tried on a branch: the bridge's clk half
raised its acknowledge in the cycle the access completed, the top registers
decoded from the bridge's held copy and passed replies on unregistered to
the bridge's own reply register, the configuration master passed its reply
on in the cycle of the last partition's acknowledge, and the histogram took
a host request in the cycle it arrived. A lane spectrum read fell from 11 to
10 ctrl_clk cycles, and the gains run passed within its watchdog at
7.71 ms. The bench's resets runs then failed, seed 2 at two lanes and seed 1
at one lane, where the locked testbench's own stimulus and one of its checks
fall in one time step (a reset asserted in the step in which its event
monitor sees a record on offer, and a reset asserted 0.1 ns after a falling
edge at its check of ``sample_ready``). The testbench draws its random
delays on every clock edge, so the faster accesses moved its stimulus onto
those steps. Since main passes every resets run at both lane counts, the
change was not merged. Its RTL is kept as
``patches/faster-register-access.patch`` against 86c8e81.

Equivalence of the lane core's steps
------------------------------------

The first round of proofs of the lane core's ten restructuring steps (run
record Two-lane trial syntheses) left the state memory's read data and, in
most runs, the phase as free inputs, so two cores that read a word in
different cycles could look different. A second round put a model of the
64x64's words (64 words of 64 bits, read data three cycles after the
request, as the lane chapter gives) and the partition's free-running phase
counter inside both sides of each proof, with the first round's settings and
1,500 s a proof.

.. list-table:: Second round, memory and phase inside the proof
   :header-rows: 1
   :widths: 12 30 20 38

   * - Step
     - Commits
     - Verdict
     - Note
   * - s2 to s8
     - fe3db7b to 0dc6833
     - undecided
     - s4 and s5 reached the check of the certificate when time ran out
   * - s9
     - 0dc6833 to be42196
     - proved
     - inside the wrapper only
   * - release to final
     - 6a94c17 to 95f51d3
     - undecided
     - about 23,000 compare points left open

With s1 and s10 of the first round, three steps are proved. No proof ended
not equivalent, and the input traces of the first round's four failed
proofs, replayed in simulation with the memory and phase inside, show no
difference at any output or memory access. The wrapper models neither the
macro's contents at power-up, the restart of the phase nor BIST. Its sources
and job files were kept outside the repository.

What was not run
----------------

Coverage and mutants at two lanes, for the reason above. The sign-off
command's DRC notes that metal density was not checked. The strict antenna
deck of the closing notes was not run on the two-lane GDS. The hand-off views
were built by ``make views`` but not read back at the top.
