First placements of a two-lane partition
========================================

Flow runs R75 to R77 placed the partition at ``LANES = 2`` and routed it
globally, to see where the floorplan gate of the chapter Two lanes a
partition stands before the floorplan chapter is derived again. Each run
started from commit eadac78 with ``LANES = 2`` set in ``rtl/kpt_pkg.sv`` and
``patches/R75-two-lane-partition-floorplan.patch`` applied, and R76 and R77
with ``patches/R76-spectrum-memories-back-to-back.patch`` and
``patches/R77-placement-density-0.78.patch`` on top of it. The top was not run. The flat synthesis gave
490,607 um2 without memories, with 8 ns met by 0.14 ns.

Outline and floorplan
---------------------

The outline was solved by the floorplan chapter's method from release 2.0's
placed-to-synthesized ratio (383,885 / 319,693 = 1.2008) and growth after
placement (2.8%): 589,100 um2 placed and about 605,600 um2 routed, for a
free area of 961,300 to 998,500 um2. The partition is 902.40 x 1,459.08 um
(core 897.60 x 1,451.52 um, 979,387 um2 free), and with release 2.0's band
and strips the die is 3,729.60 x 1,863.54 um, 6.950 mm2 at 2.0013:1. A 2:1
die of 7 mm2 allows a partition at most 905.4 um wide.

The nets of each interface were counted from the synthesized netlist. Each
64x64 connects 152 nets on 342 pins, all to its own lane. Each 256x64
connects 158 nets, 128 of them to the shared histogram and 12 address nets to
both lane cores, so only the state memory is a lane's own. The samples take
20 nets from the south and the north ports 162. The 64x64 of each lane
therefore stands flush with its edge, facing its lane, and the two 256x64
face each other across a middle column of 100.32 um that holds the histogram
and the capture strips. The patch also corrects the capture strips of the
upright orientations, which ``capture_regions.tcl`` had swapped (unused at
one lane, whose floorplan DEF is unchanged).

.. figure:: img/R75_kpt_part_placed.png
   :width: 40%

   R75, placed partition at two lanes, drawn by ``flow/common/picture.tcl``

Results
-------

.. list-table:: Two-lane partition, slow corner, global route
   :header-rows: 1
   :widths: 10 30 14 14 18 14

   * - Run
     - Floorplan
     - Placed
     - After global route
     - Overflow entering detailed routing
     - Setup, placed and after global route
   * - R75
     - middle column, density 0.70
     - 60.4%
     - 62.2% (+2.99%)
     - 157 tracks on 151 edges, 107% at the tightest
     - +0.60 ns, +0.19 ns
   * - R76
     - spectrum memories back to back, lane columns of 243.5 um
     - 60.9%
     - 62.4% (+2.50%)
     - 213 tracks on 182 edges
     - +0.52 ns, +0.49 ns
   * - R77
     - as R75, density 0.78
     - 60.6%
     - 62.0% (+2.34%)
     - 1,482 tracks on 992 edges, 119% at the tightest
     - +0.49 ns, +0.44 ns

The setup figures are of the flops. The placed timing report gives 0.000 ns,
which is the latches of ``R`` as read and the gains borrowing time (0.55 ns at
placement), as in R74. Placed slack lies well within 5% of the period in
every run, and no setup repair was needed at global route.

The overflow misses the gate's condition of little overflow. No vertical wire
can pass a memory, since the memories block Metal1 to Metal4 and Metal5 runs
east-west, so every north-south net passes the mouth of a column between
memories. The placer put lane 0's core in the rows above the memories and
lane 1's below, and each core, about as large as the free rows on its side,
spilled into the column beside its state memory, where the memory's read and
write data pins along its 784 um edge draw it. In R75 497 nets crossed the
north mouth of the west column against about 513 tracks, 277 of them inside
lane 0's core. Wider lane columns (R76) drew more of the core into the column
(40,000 against 16,000 um2 of lane 0's cells), and a higher density (R77)
packed the cells tighter at the same mouth. A fourth start, which held each
core in its rows by a region, stopped in global placement, because a region
that holds cells is closed to all other cells in this flow.

Growth from placement to global route was 2.34% to 2.99%, most of it the
clock tree (15,473 um2 in R77, 1,115 buffers for 4,558 flops). R75 stays
within 63% after routing only while its whole growth stays below 4.31%.

What was not run
----------------

Detailed routing, since the overflow was far from zero, so neither the routed
utilization nor the routed growth is known. The top, the partition's views,
sign-off, hold at the fast corner, power and IR drop. The net counts, the
mouth crossings and the flops' own slack came from scripts kept outside the
repository. The floorplan gate is open: the floorplan chapter is to be
derived again for two lanes, and the column mouths are the limit that it
must answer, for example with each lane's memories lying flat and facing its
lane as the architecture's first plan had them, or with a lane core held in
its own rows.
