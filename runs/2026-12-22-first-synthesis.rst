First synthesis: cell counts, lanes and outline
===============================================

Run R1 synthesized both levels at commit 5e7d1cd, the first with all RTL in
place, at the slow corner with registers kept. The partition was synthesized
with one, two and three lanes (``LANES`` as a parameter of synthesis), the top
with the partition as a black box.

.. list-table:: Cells after synthesis (memories not counted)
   :header-rows: 1
   :widths: 22 13 11 11 15 14 14

   * - Level
     - Cells
     - Flops
     - Buffers
     - Area (um2)
     - Mean (um2)
     - Mean without buffers (um2)
   * - ``kpt_part``, 3 lanes
     - 102,501
     - 16,518
     - 5,637
     - 1,604,242
     - 15.65
     - 16.01
   * - ``kpt_part``, 2 lanes
     - 67,668
     - 11,172
     - 3,662
     - 1,068,350
     - 15.79
     - 16.16
   * - ``kpt_part``, 1 lane
     - 34,372
     - 5,826
     - 1,816
     - 547,900
     - 15.94
     - 16.32
   * - ``kpt_top``
     - 16,778
     - 4,527
     - 1,181
     - 327,679
     - 19.53
     - 20.32

A lane costs 33,300 cells, 5,350 flops and 520,000 um2, of which the lane core
is 4,018 flops. The plan counted on 28,000 cells and about 4,300 flops for a
whole partition of three lanes, 16,000 cells at the top and a die of
6.69 mm2. The mean cell area is lower than planned (16 um2 against 19 um2),
but the count is 3.7 times higher, so the area is 3.1 times the plan's.

Lanes and outline
-----------------

The placed area was taken as 1.21 times the synthesized one in the partition
and 1.31 at the top (scan and repair, measured on the placements of R4). The
partition's logic then needs ``1.21 A / 0.62`` of rows, each lane's memories
with halos another 162,900 um2, and the top band ``1.31 A / 0.64`` plus
481,000 um2 of memories with halos.

.. list-table:: Die by number of lanes
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - Partition
     - Die
     - Against the 7 mm2 limit
   * - 3
     - 3.62 mm2
     - about 16 mm2
     - over
   * - 2
     - 2.41 mm2
     - about 11 mm2
     - over
   * - 1
     - 1.25 mm2, 862.56 x 1447.74 um
     - 6.41 mm2, 3580.32 x 1791.72 um
     - within

One lane per partition is the only count within the range of 1 to 3 that fits
the limit, so the flow synthesizes the partition with ``LANES = 1`` and the
outline is solved for it (the Floorplan as built section of the documentation
gives the derivation). The block then serves 16 channels, not 48. Three lanes
fit in 7 mm2 only if a lane's logic comes to about 140,000 um2 of synthesized
area (some 9,000 cells), a quarter of what it is.

Unchecked
---------

The factors from synthesis to placement come from one placement of each level.
No clock tree or routing was run. The clock tree and the repairs after it add
cells that the outline does not allow for, so the utilization will rise above
62% and 64% once they are run.
