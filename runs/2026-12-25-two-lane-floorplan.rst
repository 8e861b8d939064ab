The two-lane floorplan and outline
==================================

Flow runs R80 to R85 derived the floorplan of a two-lane partition a third
time, after the two arrangements of the run record First placements of a
two-lane partition, and solved both outlines again. The floorplan of R85 is
committed as 262c20e and became the floorplan of ``LANES = 2`` in 2f4016b.
Every run used the flat synthesis of the merged RTL at two lanes (490,607 um2
without memories) and eight threads.

Cause
-----

Upright memories stand 784 um tall in a partition of about 1,460 um, so any
memory spans more than half its height. In R75 all four stood in one band
across the middle. The band split the rows into a north half (lane 0's core,
the sorter, configuration and BIST) and a south half (lane 1's core and the
sequencer), joined only through the three columns between memories. Neither
half holds its share of about 591,000 um2 of cells, so about 200,000 um2 of
lane logic spilled into the columns, and every net between the halves passed
a column mouth with it (157 tracks over).

R80 stood the same row of memories on the south edge, so that the logic above
was one block and no net had to pass a column. The columns then became dead
ends 784 um deep, which the placer still filled with lane logic, and their
vertical tracks overflowed over their whole length::

    [INFO GRT-9010] 5646 gcell edges exceed the adjusted capacity by 9770 tracks; all have free tracks.
    Metal2           88876         71275           80.20%             0 /  6 / 8398

Fix
---

The memories are staggered. Lane 0's pair stands on the north edge at the
west side and lane 1's pair on the south edge at the east side, so the two
pairs overlap in height over only about 90 um, and the middle of the
partition is open from edge to edge without a column. R81 turned each state
memory towards a column of its own and each spectrum memory towards the
middle, where the shared histogram stands. The placer then put lane 0's core
in the north-east rows and lane 1's in the south-west, beside their spectrum
memories and away from the state memories, whose 152 nets took a detour
around their pair (197 tracks over, in lane 0's core). R82 swapped the
memories within each pair: the state memory faces the open rows where its
core lies, and the spectrum memory stands at the edge and faces a column of
100.80 um that opens into the middle beside the histogram. The north pins
take the stretch of the north edge that no memory stands on.

.. figure:: img/R85_kpt_part_placed.png
   :width: 40%

   R85, the placed partition at two lanes, drawn by ``flow/common/picture.tcl``

Outline
-------

R82 kept the trial outline of R75 (partition 902.40 x 1459.08 um), in which
the partition placed at 60.57% and routed at 62.20%, but the top band, as tall
as release 2.0's, was 44.3% full. The outline was then solved for both levels
as the floorplan chapter does: the partition's free area from its placed area
and growth, the band's height from the top's placed area and growth, and the
partition's width from the 2:1 die. Growth at routing varied between runs
(2.5% to 3.5% in the partition, 3.9% to 5.2% at the top), so each candidate
was routed.

.. list-table:: Outlines at two lanes, slow corner
   :header-rows: 1
   :widths: 8 22 14 14 16 14 12

   * - Run
     - Partition, die
     - Partition placed, routed
     - Top placed, routed
     - Overflow entering detailed routing (partition, top)
     - Partition flop setup, placed and after global route
     - Router violations
   * - R80
     - 902.40 x 1459.08, memories on the south edge
     - not kept
     - not run
     - 9,770 (global route of the partition only)
     - not measured
     - not routed
   * - R81
     - 902.40 x 1459.08, state memories facing columns
     - 60.7%
     - not run
     - 197
     - not measured
     - not routed
   * - R82
     - 902.40 x 1459.08, die 3729.60 x 1863.54
     - 60.57%, 62.20%
     - 44.29%, not routed
     - 72
     - +0.50 ns, +0.19 ns
     - 0
   * - R83
     - 882.72 x 1485.54, die 3650.88 x 1825.74
     - 61.1%, 63.25%
     - not run
     - 216
     - not measured
     - 0
   * - R84
     - 885.60 x 1493.10, die 3662.40 x 1833.30
     - 60.18%, 62.02%
     - 60.88%, 64.07%
     - 191, 530
     - not measured
     - 0, 0
   * - R85
     - 883.20 x 1489.32, die 3652.80 x 1829.52
     - 60.53%, 62.07%
     - 61.44%, 63.82%
     - 138, 508
     - +0.562 ns, +0.234 ns
     - 0, 0

R83 routed the partition above 63%, and R84 placed the top below 61%. R85 is
the outline of both: the partition 883.20 x 1489.32 um (core 878.40 x 1481.76
um, 978,901 um2 free), the die 3652.80 x 1829.52 um (6.683 mm2, a ratio of
1.9966), with a band of 317.52 um, channels of 29.76 um and edge strips of
12.48 um. The partition's three chains hold 1,519, 1,519 and 1,520 flops and
the top's four 1,131 to 1,132. At the top the placed setup slack is
+0.668 ns and the routed +0.710 ns, hold +0.069 ns. The placed partition's
timing report gives 0.000 ns, which is the latches of ``R`` and the gains
borrowing time, as in R74, so the flops' own slack is given in the table
(scan flops, clock gates, 5% derate and 0.24 ns of uncertainty included).

The floorplan gate of the chapter Two lanes a partition is therefore passed:
both levels are placed in an outline solved from the placed area and the
measured growth, within the accepted utilization ranges at both stages and
within 7 mm2 at 2:1, the placed slack is positive, and the overflow entering
detailed routing is of the size that the router cleared without a violation
at both levels.

What was not run
----------------

R80 and R81 were judged at global route, and their placed utilization and
timing were not kept. The overflow figures are the global router's after its
repair, entering detailed routing. The flops' slack and the unit positions
came from scripts kept outside the repository. IR drop, sign-off and the
partition's views at the fast corner were not run in these runs; the first
full pass at two lanes follows. The scripts of R80 and R81 are kept as
``patches/R80-memories-on-the-south-edge.patch`` and
``patches/R81-state-memories-facing-columns.patch`` against 262c20e; R82 to
R84 differ from 262c20e only in the outlines given above.
