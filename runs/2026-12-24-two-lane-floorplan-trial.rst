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

Memories lying flat
-------------------

Flow runs R78 and R79 tried the arrangement that the architecture first
planned, in the same outline, with ``patches/R78-memories-flat-in-one-band.patch``
on top of R75's (and ``patches/R79-corridor-partial-blockage.patch`` for R79).
The four memories lie flat in one band across the middle, flush with the
west edge: lane 0's 64x64 with its pins to the north, lane 0's 256x64 back to
back with it and its pins to the south, a strip of 14 rows (52.92 um) for the
histogram and the spectrum capture registers, lane 1's 256x64 with its pins
to the north and lane 1's 64x64 back to back with it, its pins to the south.
Back-to-back memories stand 4.76 um apart, so that every capture region
starts on a row. A corridor of 111.12 um at the east edge carries the
north-south nets.

Counted from the netlist before the run, with the sorter, configuration and
BIST to the north and the sequencer to the south, about 517 nets had to pass
the corridor beside lane 0's memories and 327 beside lane 1's, against about
278 tracks (the router counted 274). No placement of the shared units brought
the north side under that; the best (configuration and BIST in the strip)
still needed 435.

.. list-table:: Memories lying flat, slow corner
   :header-rows: 1
   :widths: 10 30 14 14 18 14

   * - Run
     - Change
     - Placed
     - After the clock tree
     - Overflow at the end of global route
     - Setup, placed and after the tree
   * - R78
     - flat band, corridor open to cells
     - 61.0%
     - 62.9% (+3.02%)
     - 10,821 tracks on 4,857 edges, 177% at the tightest
     - +0.57 ns, +0.61 ns
   * - R79
     - partial blockage of 20% over the corridor
     - 61.3%
     - +2.72%
     - 11,260 tracks on 5,365 edges, 200% at the tightest
     - +0.48 ns, +0.50 ns

Global routing ended with GRT-0116 in both runs, so detailed routing could
not start. The lane cores stayed in their own rows, about 61% full each; the
traffic of the shared units between the two halves is what fails. Between 393
and 421 nets crossed the corridor beside lane 0's memories (419 tracks of
demand against 274), and the strip, which reaches the rest of the partition
only at its east end, needed about 400 nets through that end against 239
tracks. A corridor that carries the traffic would be about 170 um wide, which
makes a partition about 961 um wide and a die of about 7.86 mm2, over 7 mm2.

.. figure:: img/R78_kpt_part_placed.png
   :width: 40%

   R78, placed partition at two lanes with the memories lying flat

What was not run
----------------

Detailed routing, since the overflow was far from zero, so neither the routed
utilization nor the routed growth is known. The top, the partition's views,
sign-off, hold at the fast corner, power and IR drop. The net counts, the
mouth crossings and the flops' own slack came from scripts kept outside the
repository. The floorplan gate is open after two
different arrangements: upright memories overflow at the mouths of the
columns between them (157 tracks at best), and flat memories at the corridor
beside them (10,821). The floorplan chapter is to be derived again for two
lanes, and a third arrangement must let the shared units' traffic pass the
memories, for example lane cores held in their own rows beside upright
memories, or shared units split so that each half of the partition holds
what its lane talks to.
