Partition utilization in a new outline
======================================

The covariance update and arrival fraction of 7a075f3 add about 12,400 um2 of
logic a lane. In the outline solved for the RTL before them (flow run R85),
flow run R87 placed the partition at 63.41% and routed it at 65.38% of its
free core area, above the accepted 59% to 63%::

    figure cell_area_um2 639964
    figure free_area_um2 978901
    figure utilization_pct 65.38
    miss utilization 65.38% of the free core area, target 62% (from 59% to 63% accepted)

The die area goals of the limits then held the outline within 1% of R85.
They are now 1,374,000 um2 for the partition and 6,930,000 um2 for the die,
and the RTL stays as frozen at 7a075f3.

Outline
-------

The outline is solved again from R87's cell areas, as the floorplan chapter
does. At 620,753 um2 placed and 639,964 um2 routed, the partition's free core
area must lie between 1,015,800 and 1,052,100 um2, and at about 422,000 um2
placed and 441,017 um2 routed the band's between 678,500 and 691,800 um2.
The die stays 2:1, so its height in rows sets its width, and each band row
over the width is about 14,000 um2 of the band's free area. The channels,
edge strips and the south strip are blocked, so only the band's height and
the core width count at the top.

R89 kept a band of 82 rows and made the partition 897.60 x 1523.34 um. The
band lost 3.78 um of height against R87 for 60 um of width, and its free area
fell to 677,973 um2, just below the range, which the top's routed cells of
R89 filled to 64.70%. R88 takes 83 rows for the band, one row off the
partition's height, and the width that the 2:1 die leaves beside edge strips
of at least 10 um (a partition of 899.04 x 1519.56 um, a die of 3711.84 x
1855.98 um).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - R87 (7a075f3)
     - R89 (trial)
     - R88 (d863753)
   * - Partition
     - 883.20 x 1489.32 um
     - 897.60 x 1523.34 um
     - 899.04 x 1519.56 um
   * - Die
     - 3652.80 x 1829.52 um, 1.9966:1
     - 3713.28 x 1855.98 um, 2.0007:1
     - 3711.84 x 1855.98 um, 1.9999:1
   * - Band
     - 84 rows, 317.52 um
     - 82 rows, 309.96 um
     - 83 rows, 313.74 um
   * - Free area, partition and band
     - 978,901 and 686,800 um2
     - 1,030,611 and 677,973 um2
     - 1,029,414 and 691,535 um2
   * - Partition, placed and routed
     - 63.41%, 65.38% (miss)
     - 60.38%, 62.28%
     - 60.37%, 62.11%
   * - Top band, placed and routed
     - 61.44%, 64.21%
     - 62.63%, 64.70%
     - 61.62%, 63.60%
   * - Overflow entering detailed routing
     - 14 and 799 tracks
     - 26 and 413 tracks
     - 5 and 517 tracks
   * - Routed setup, slow corner
     - 0.000 ns (latches), +0.592 ns
     - 0.000 ns (latches), +0.866 ns
     - 0.000 ns (latches), +1.398 ns
   * - Routed hold, flow
     - +0.086 ns, +0.102 ns
     - +0.095 ns, +0.056 ns
     - +0.091 ns, +0.051 ns
   * - Router violations
     - 0, 0
     - 0, 0
     - 0, 0

R88 is the outline as built. Every run used eight threads, as ``make
signoff`` and continuous integration do, and the flow and target check were
run by ``make flow route check-targets``, with the target check also run on
each level's routed DEF. R89's change is
``patches/R89-band-of-82-rows.patch`` against bd4897f.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of d863753 rebuilt
R88's layouts bit for bit (the same placed and routed DEF files) and ran the sign-off command at both levels in func, shift and
bist at the three corners, then the project's own checks::

    SIGNOFF PASS kpt_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kpt_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    15 passed, 0 pending, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - R87 (9772ce9)
     - R88 (d863753)
   * - Setup, every mode and corner
     - 0.000 ns (latches), +0.307 ns top
     - 0.000 ns (latches), +1.329 ns top
   * - Hold
     - +0.087 ns, +0.068 ns
     - +0.069 ns, +0.035 ns
   * - Flat timing, setup and hold
     - 0.000 ns (latches), +0.068 ns
     - 0.000 ns (latches), +0.035 ns
   * - Latest partition input, sample and band
     - 3.400 ns of 3.5, 2.414 ns of 4.0
     - 3.421 ns of 3.5, 2.358 ns of 4.0
   * - Functional SRAM paths, read and input setup, hold
     - +1.464 ns, +4.740 ns, +0.101 ns
     - +1.452 ns, +4.811 ns, +0.035 ns
   * - Utilization, partition, placed and routed
     - 63.41%, 65.38% (listed)
     - 60.37%, 62.11%
   * - Utilization, top band
     - 61.44%, 64.21%
     - 61.62%, 63.60%
   * - Die area against the goals
     - 1,315,367 and 6,682,871 um2
     - 1,366,145 and 6,889,101 um2 (goals 1,374,000 and 6,930,000)
   * - Static IR drop
     - 0.125%, 0.843%
     - 0.105%, 0.888%
   * - Power, workload run
     - 22.7 mW, 124.9 mW
     - 23.2 mW, 125.9 mW
   * - Coverage, lines and branches
     - top 99.4%, 98.9%; partition 99.2%, 98.7%
     - the same
   * - Mutants, all modules and control logic
     - top 25 of 30 (listed), 18 of 20; partition 29 of 30, 18 of 20
     - the same, the same survivors
   * - Scan chains
     - 3 x 1,566 and 4 x 1,131 to 1,132 flops
     - the same
   * - March C- run
     - 5,653 cycles
     - 5,653 cycles

The partition's utilization now lies in the accepted range after placement and
after routing, and its row leaves ``signoff/pending``. Every other target
holds as before: the 2:1 die, the band's range, channels of 29.76 um, the 0.4
ns of the functional SRAM paths, flat timing with the partition budgets, the
chain lengths and the BIST cycle count. The fast-corner hold margin fell at
both levels (worst at the top on a bit mask input of an event buffer memory,
and in the partition from ``scan_in[0]``) and stays positive. The top's mutant
draw is unchanged and stays listed, so the design is not signed off.

Not run
-------

R89 was not signed off. The trial outlines were judged at the routed stage
only, and no outline was placed between R88 and R89.
