Runs
====

``runs.csv`` has one row for each level of each run that decided something.
The records beside it give the cause, the fix and the figures before and
after. A run is made by ``make flow`` (or ``make synth-LEVEL`` or
``make route-LEVEL``) at the commit given. A commit marked ``+`` had changes of
the flow settings that the next commit holds.

.. list-table:: Columns
   :header-rows: 1
   :widths: 25 75

   * - Column
     - Meaning
   * - stage reached
     - The last step that ended without an error
   * - wns_ns, tns_ns
     - Setup slack at the slow corner in the functional mode, with 5% derates
       and 0.24 ns uncertainty. After synthesis it is the synthesis estimate.
       After placement the clocks are ideal and the wires estimated from the
       placement.
   * - hold_ns
     - Hold slack at the slow corner with ideal clocks. Before the clock tree
       it is not repaired and only shows that hold paths exist.
   * - overflow
     - The global placer's final overflow, until a run routes, and then the
       global router's total overflow over all layers
   * - drc
     - Router violations, once a run routes
   * - cell_area_um2
     - Standard-cell area, without macros, fill and decap
   * - utilization_pct
     - Standard-cell area over the free core area (outside macros, their
       halos and, at the top, the strip of the partitions)

A run that tried a change which no commit holds names the commit it started
from, and its record names the patch in ``patches/`` that gives the change
(``git apply`` at that commit).

``n/r`` marks a figure that the run did not record. The placed timing report of
the last run of each level is ``build/LEVEL/placed_timing.rpt``, and each
step's time is in ``build/LEVEL/step_seconds.tsv``.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
level. The sign-off command writes it when run with ``--record``
(``SIGNOFF_RECORD=1 make signoff``), and a later whole run fails its record
check when a figure moves by more than 2% from it.

Records
-------

The records are named by date and subject:

* First synthesis: cell counts, the number of lanes and the outline (R1)
* Top placement: logic in the south strip, and setup repair at placement
  (R2 to R4)
* Memory read data: buffers from a load limit (R5)
* Outline after the RTL took one lane (R6)
* First route: the partition's corridor and the memory clock advance (R8 to
  R10)
* Routed levels and the first whole sign-off (R11 to R17)
* Whole sign-off of the routed levels (R17), with the figures recorded in
  ``signoff.csv``
* Count wrap and the mutant survivors: the testbench's wrap case, its failing
  cases, and why two mutants survive the sign-off command's check
* Upright memories and the outline for 62%: the partition floorplan, the
  partition views on extracted wires, the top band and the port buffers (R18
  to R35)
* Whole sign-off of flow run R36: SIGNOFF PASS at both levels, with the
  figures recorded in ``signoff.csv``
* Top global route overflow: the Metal3 reserve and the raw window (R37 to
  R42)
* Whole sign-off of flow run R43: SIGNOFF PASS at both levels with the top's
  new routing settings, with the figures recorded in ``signoff.csv``
* Release 1.0: the release run at commit 215e019, SIGNOFF PASS at both levels
  under the release bars, with R43's figures
* Partition grid on Metal5 and TopMetal1: the grid builder's stop on Metal5
  stripes, the stripes on the rails, and what the new layouts brought out at
  sign-off (the ``scan_mode`` slew, an antenna at a memory pin, the slew of
  the ECO round's hold cells, hold cells on the top's sample nets against the
  partition's sample budget), with the whole sign-off of flow run R57 (R44 to
  R57)
* Release 1.1: the release run at commit 62b5a0f, SIGNOFF PASS at both levels
  under the release bars, with R57's figures
* First sign-off run of the rebuilt lane: the gate-level runs from a random
  start state and the detector's gated valid bits, and the partition's
  mutants with the extended cases (R59)
* Lane synthesis by sub-block: release 1.1, the first cut and the frozen RTL
  of the rebuilt lane, the rounds of recovery and the lane count, and the
  placed timing of the partition (R62, R63)
* Floorplan of the rebuilt lane: the outline solved from placed cell area and
  the band arranged again, with the whole sign-off of the frozen RTL (R60 to
  R64)
* Cell growth, overflow and the outline of release 2.0: the growth after
  placement by class, the hold margins, the top's overflow at the raw bus,
  the channel's last gcell row and the east edge, and the outline solved for
  both stages, with the whole sign-off of flow run R72 (R65 to R72)
* Release 2.0: the release run at commit be6b5a3, SIGNOFF PASS at both levels
  under the release bars, with R72's figures
* Two-lane trial syntheses: the units kept once a partition and the lane
  core's measures, the merged RTL by flat synthesis at one and two lanes, and
  the merged RTL at one lane placed and routed in release 2.0's outline (R74)
* First placements of a two-lane partition: the outline solved for two lanes,
  the memories placed from the nets of each interface, and the overflow at
  the mouths of the columns between memories (R75 to R77), and the memories
  lying flat in one band with a corridor beside them (R78, R79)
* The two-lane floorplan and outline: the memories on the south edge (R80),
  the staggered pairs (R81, R82) and the outlines of both levels solved for
  two lanes and routed (R82 to R85), which pass the floorplan gate
* Four defects at the ports: the idle time_sync restart, the covariance
  update after a flag or reopen, the arrival fraction and the host-wait
  assertion, mended, laid out again and signed off (R86, R87)
