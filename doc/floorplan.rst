Floorplan as built
==================

The partition holds two lanes (``LANES = 2``) and measures 899.04 x 1519.56
um. The die measures 3711.84 x 1855.98 um (6.889 mm2, a ratio of 1.9999).
Both outlines are solved from the placed cell areas and the growth after
placement, so that the specification's utilization of 62% in the partition
and 64% in the top band holds within its accepted range both after placement
and after routing. Flow run R88 placed and routed both levels in these
outlines. The scripts live in ``flow/kpt_part``, ``flow/kpt_top`` and
``flow/common`` and find every macro, partition, flop and port by query. The
outlines of both levels are chosen in ``config.mk`` by the lane count in
``rtl/kpt_pkg.sv``, and ``macros.tcl`` places the memories by the number of
lanes in the netlist, so ``LANES = 1`` still builds the floorplan of release
2.0 (`One lane, release 2.0`_).

.. figure:: img/kpt_part_placed.png
   :width: 30%

   The placed partition at two lanes (flow run R88). Lane 0's spectrum and
   state memories stand on the north edge at the west side, lane 1's on the
   south edge at the east side.

.. figure:: img/kpt_top_placed.png
   :width: 90%

   The placed top at two lanes (flow run R88). Four partitions stand along
   the south and the band with the three 512x64 runs along the north.

.. figure:: img/kpt_part_grid.png
   :width: 80%

   Supply wires of the routed partition (flow run R88), 120 x 80 um at the
   centre of the core: Metal1 rails, Metal5 stripes on every fifth rail and
   TopMetal1 stripes, with the cells below.

The pictures are drawn by ``make pictures`` from ``build/LEVEL/placed.def``
with ``flow/common/picture.tcl``, and the grid from the routed DEF with
``flow/common/grid_picture.tcl``.

Partition plan
--------------

The partition's nets leave it through three interfaces, and each lane adds a
pair of memories. The table counts the nets from the partition's ports and
the memories' pins in the synthesized two-lane partition.

.. list-table:: Nets by interface, two lanes
   :header-rows: 1
   :widths: 34 14 52

   * - Interface
     - Nets
     - Destination
   * - Samples (``sample_*``)
     - 20
     - South edge of the partition
   * - Records, configuration, BIST, period strobes, scan, clock and reset
     - 162
     - North edge of the partition
   * - Each 64x64 (data, mask, address, enables and their BIST twins)
     - 152 nets on 342 pins
     - Its own lane, all of them
   * - Each 256x64, the same
     - 158 nets on 346 pins
     - 128 of them to the shared histogram

A memory obstructs Metal1 to Metal4 over its whole outline, and Metal5 runs
east to west, so no north-south wire can cross a memory. Upright, each memory
stands 784.48 um tall in a core of 1481.76 um, and every net between the
north ports, the lane cores and the shared units must pass beside the
memories. Global routing judged each arrangement that was tried.

.. list-table:: Arrangements of the four memories
   :header-rows: 1
   :widths: 12 58 30

   * - Flow run
     - Memories
     - Global route overflow
   * - R75
     - Upright in one band across the middle, each state memory at its edge
       and the spectrum memories facing a middle column. The rows are split
       into a north and a south half, joined only through the columns
       between memories.
     - 157 tracks entering detailed routing, at the column mouths
   * - R78, R79
     - Flat in one band across the middle, with a corridor at the east edge
     - 10,821 tracks (R78) at the end of global route, at the corridor
   * - R80
     - Upright on the south edge, the logic above them. Every column between
       memories is a dead end, filled with lane logic.
     - 9,770 tracks
   * - R81
     - Staggered as built, the state memories facing the spectrum memories'
       columns
     - 197 tracks
   * - R82
     - Staggered as built, the state memories facing the open rows
     - 72 tracks

The floorplan as built staggers the memories. Lane 0's pair stands flush with
the north edge at the west side, and lane 1's pair flush with the south edge
at the east side. The two pairs overlap in height over 56.96 um only, so the
middle of the partition, 281.88 um between the two state memories' halos, is
open from the north edge to the south edge. Each state memory faces the open
rows of its own lane core, lane 0's to the north-east and lane 1's to the
south-west. Each spectrum memory stands at an outer edge and faces a column
of its own, which opens into the middle beside the shared histogram. In R81
the state memories faced those columns instead. The placer then put each lane
core on the far side of its spectrum memory, away from its state memory, and
the overflow rose to 197 tracks against 72 in R82.

.. list-table:: Partition floorplan, two lanes
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Core
     - Inset 2.40 um at the sides and one row (3.78 um) at the bottom and top
   * - Lane 0's 256x64 (spectrum)
     - ``MYR90`` (pins east), flush with the core's west and north edges
       (x = 2.40 um, y = 731.30 um)
   * - Lane 0's 64x64 (state)
     - ``R90`` (pins east), flush with the north edge, at x = 234.24 um
   * - Lane 1's 64x64 (state)
     - ``MXR90`` (pins west), flush with the south edge, at x = 600.48 um
       (y = 3.78 um)
   * - Lane 1's 256x64 (spectrum)
     - ``R270`` (pins west), flush with the core's east and south edges
       (x = 777.86 um)
   * - Spectrum columns
     - 100.80 um between the spectrum memory's pin halo and the state
       memory's halo, rounded out to whole sites (x = 131.18 to 232.24 um
       and 666.84 to 767.86 um)
   * - Halos
     - Hard placement blockages, 10 um on the pin edge and 2 um elsewhere
   * - Read data capture flops
     - A region 24.96 um wide beyond each memory's pin halo, over the
       memory's height
   * - Sample ports
     - South edge, within 20 um of the middle of the core (x = 449.52 um)
   * - Other ports
     - North edge, on the longest stretch that no memory and its halo stand
       on (x = 308.60 um to the east end), placed by the pin placer after the
       first global placement

``macros.tcl`` finds the memories by master and the lanes by instance name.
The state memory's position follows from the spectrum memory's width, the
halos and the column, snapped to the site grid. Each pair of orientations,
``R90`` with ``MXR90`` and ``R270`` with ``MYR90``, puts the memory's supply
pins at the same heights, so each master keeps one macro grid.
``pins.tcl`` finds the north stretch from the placed memories.
``flow/common/capture_regions.tcl`` then finds the flops that ``A_DOUT``
drives and holds them in the region beside the pins, whatever the memory's
orientation, and marks the ``A_DOUT`` nets do-not-touch. The memories'
Liberty gives ``A_DOUT`` a load limit of 6.4e-14 in its unit of 1 pF, which
no wire meets, and repair would otherwise put a buffer on every read data
net. Along an upright memory the region is a scan flop and a half wide (a
scan flop is 16.8 um), and one flop a row is enough for the 64 capture flops.

After global placement every port's buffer is moved beside its pin and the net
between them is kept as it is, because repair had otherwise replaced the
sample ports' buffers and left each pin driving a long wire into the lane.
Signals route on Metal2 to Metal5.

Sizing
------

Utilization is the standard-cell area (scan flops, port buffers and repair
included, fill and taps excluded) over the core area outside macros and their
halos, as the target check measures it. At the top only the band above the
partitions and the windows of the south strip count as free area. The target
check holds it to the specification's target less 3 points and plus 1 point
(59% to 63% in the partition and 61% to 65% in the band) both after placement
and on the routed layout.

Cell area grows between placement and routing by the clock tree, the hold
cells and the repairs of slew, load and setup, and ``make cell-growth`` gives
the growth by class at each stage. An outline meets both stages when its free
area lies between the routed cell area (placed area times 1 + growth) over the
upper bound and the placed area over the lower bound. The two-lane outline is
solved that way from the cell areas of flow run R87, the RTL as built in the
previous outline, and both levels were then placed and routed in it (flow run
R88). The die is 2:1, so its height in rows fixes its width, and the band's
height in rows fixes the top's free area. The partitions take the width that
is left beside the channels and edge strips of at least 10 um, and their
height follows from the partition's free area.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Placed cell area, flow run R87
     - 620,753 um2
   * - Routed cell area, flow run R87 (growth 3.1%)
     - 639,964 um2
   * - Free core area for 63% after routing and 59% after placement, at
       R87's areas
     - 1,015,800 to 1,052,100 um2
   * - Each 64x64 upright with its halos inside the core (76.36 x 786.48 um)
     - 60,056 um2
   * - Each 256x64 upright with its halos inside the core
       (128.78 x 786.48 um)
     - 101,283 um2
   * - Core as built (1,863 sites by 400 rows)
     - 894.24 x 1512.00 um, 1,352,091 um2
   * - Free core area as built
     - 1,029,414 um2, which R87's areas fill to 60.30% placed and 62.17%
       routed
   * - Partition (core inset 2.40 um at the sides and one row at the bottom
       and top)
     - 899.04 x 1519.56 um, 1,366,145 um2

Each memory stands flush with two core edges, so only the halos on its other
two sides count inside the core. The core's inset at the sides is 2.40 um
(five sites), the least that holds a memory's 2 um halo inside the die.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Four partitions, three channels, two edge strips, core margins
     - 3596.16 + 89.28 + 20.64 + 5.76 = 3711.84 um
   * - Band's free area for 65% after routing at R87's growth of 4.5% and
       for 61% after placement, from R87's top cells (441,017 um2 routed)
     - 678,500 to 691,800 um2
   * - One band row over the core width of 3706.08 um
     - 14,009 um2
   * - Band as built, 83 rows, with the three 512x64 and their halos
     - 313.74 um, free area 691,535 um2
   * - South margin and strip, partition, band, top margin
     - 3.78 + 15.12 + 1519.56 + 313.74 + 3.78 = 1855.98 um
   * - Die (491 rows)
     - 3711.84 x 1855.98 um, 6,889,101 um2, ratio 1.9999

A band of 82 rows was placed and routed beside it (flow run R89, partition
897.60 x 1523.34 um, die 3713.28 x 1855.98 um): its 677,973 um2 of free area
held the top's cells at 62.63% placed and 64.70% routed, 0.3 points below the
upper bound, so the band as built has one row more and the partition is one
row shorter and three sites wider. With 84 rows the band would have about
705,500 um2, which R88's placed top cells would fill to 60.4%. The edge strips
beside the partitions take what is left of the width, 20.64 um, which the site
grid of the partitions' placement splits into 10.56 um at the west and 10.08
um at the east. The partitions stand on four rows of south strip, so the band
is a whole number of rows. A 2:1 die of 7 mm2 allows a partition at most 906.6
um wide.

The die area goals of the specification's limits, 1,374,000 um2 for the
partition and 6,930,000 um2 for the die, lie 0.6% above the outline as built.

Flow run R88
------------

.. list-table:: Both levels in the outlines as built, flow run R88
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top``
   * - Utilization, placed
     - 60.37% (621,410 um2)
     - 61.62% (426,110 um2)
   * - Utilization, routed
     - 62.11% (639,409 um2)
     - 63.60% (439,821 um2)
   * - Growth after placement
     - 2.9%
     - 3.2%
   * - Setup at the slow corner, placed and routed
     - 0.000 ns and 0.000 ns
     - +0.669 ns and +1.398 ns
   * - Hold at the fast corner, routed
     - +0.091 ns
     - +0.051 ns
   * - Global route overflow entering detailed routing
     - 5 tracks on 5 gcell edges
     - 517 tracks on 492 gcell edges
   * - Router violations
     - 0
     - 0
   * - Scan chains
     - 1,566, 1,566, 1,566 flops
     - 1,131, 1,132, 1,132, 1,132 flops

The partition's setup reads 0.000 ns because the latches of ``R`` and the
gains borrow time (:doc:`two_lanes`). Every overflowing edge has free
tracks, and detailed routing ends with no violation at both levels. The
figures are those of the flow at eight threads, as ``make signoff`` and
continuous integration run it.

The sign-off command on R88's layouts (run record Partition utilization in a
new outline) gives a static IR drop of 0.105% in the partition and 0.888% at
the top, within the 1.5% that each level is given, so the grid of the
one-lane floorplan, stripes by memory column at the same pitches, is kept.
The workload run takes 23.2 mW a partition and 125.9 mW for the top level at
the typical corner.

Partition grid
--------------

The grid has Metal1 rails, Metal5 stripes on the rails and TopMetal1 stripes
2.2 um wide across them, which are the block's supply pins. ``grid.tcl``
draws the TopMetal1 stripes by memory column. Over each memory, VDD and VSS
stripes alternate every 18.9 um from 11.4 um inside its west edge, and in the
gap between two memory columns they alternate every 37.8 um from 30 um east
of the western memory. At two lanes the four memories make four columns and
three gaps: the two spectrum columns and the open middle. A stripe runs the
full height of the core, so the rows above and below a memory are fed by that
memory's stripes. A via stack joins each rail to every TopMetal1 stripe of
its net that crosses it.

Metal5 runs east to west, as the rails do, so each Metal5 stripe lies on a
rail of its own net, 1.0 um wide and centred on it. Every fifth rail carries
one. Since the rails alternate VDD and VSS, so do the stripes, one every
18.9 um, and each net has a stripe every 37.8 um. Under every TopMetal1
stripe that crosses a Metal5 stripe a stack joins the rail below to the
stripe. The grid builder cannot draw this pattern, because a Metal5 stripe
blocks its stacks from the rail to TopMetal1.
``flow/kpt_part/metal5_stripes.tcl`` therefore adds the stripes after the
grid and copies the builder's own stack under the other net's TopMetal1
stripes (run record of the partition grid).

The drop budget of a level is 1.5% of 1.2 V, 18 mV. The stripes are sized by
the Metal5 tracks that they take, not by the drop. Flow run R43, whose
partition had no Metal5 over the logic, dropped 0.094% on VDD and 0.065% on
VSS. A stripe 1.0 um wide takes its rail's Metal5 track and one on each side,
3 of the 45 tracks in 18.9 um (6.7%), while the lane logic used 17% of Metal5
in R43 and 21% in R63. The static IR drop of the two-lane partition has not
yet been measured.

Over each memory the memories' Metal4 supply pins run east to west in the
upright orientations and cover part of the width only: ``VDD!`` within 38.8
um of the pin edge and ``VDDARRAY!`` beyond 45.5 um (18.9 um wide on the
64x64). The stripes over the memory are placed so that a VDD stripe crosses
each part and a VSS stripe each memory in every orientation used. Metal5
straps 2 um wide lie on the pins, join them over their whole length and meet
the TopMetal1 stripes above.

Top
---

.. list-table:: Top floorplan, two lanes
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Partitions
     - ``u_part0`` to ``u_part3`` from the west, at x = 13.44, 942.24,
       1871.04 and 2799.84 um and y = 18.90 um, unrotated
   * - Channels
     - 29.76 um (62 sites), hard placement blockages over the partitions'
       height, as are the edge strips beside them
   * - South strip
     - 15.12 um (four rows) below the partitions, blocked but for 60 um
       windows below each partition's sample pins and a 400 um window below
       the channel between ``u_part1`` and ``u_part2``
   * - Band
     - 313.74 um (83 rows) over the full width
   * - Event buffer pair
     - From the core's west end (2 um halo)
   * - Summed spectrum
     - Flush with the east end of the core (2 um halo)
   * - 512x64 rows
     - At y = 1658.86 um, 2 um below the core's north edge, unmirrored,
       pins facing south, 10 um halo on the pin edge and 2 um elsewhere,
       with their capture flops in four rows below the pin halo
   * - Raw bus, first stage
     - 66 flops in an exclusive region 90 x 95 um at the band's south side,
       centred over the channel between ``u_part1`` and ``u_part2``
       (x = 1856.16 um, 0.24 um east of the die's centre line)
   * - Raw bus, second stage
     - 66 flops in an exclusive region 90 x 95 um at the north edge, from
       the event buffer pair's east halo

The band holds the three 512x64 along the north edge, their logic below them,
and the raw bus's stages. The event buffer pair with its halos is 1576.96 um
wide, and stands at the core's west end. The summed spectrum stands at the
east end, over its own logic. The gap of about 1,340 um between their halos
holds the raw bus's second stage and the north ports (``raw_out`` and
``event_*``) just east of the pair, whose logic drives ``event_*``. At two
lanes the second stage lies about 157 to 247 um west of the centre line, so
the bus climbs the channel between ``u_part1`` and ``u_part2`` and crosses
about 200 um of the band to the west. Below the memories and their pin halos
(203.34 um) the band has 114.18 um of rows over the full width.

The windows in the south strip exist because the first top placement put
flops and gates of the BIST controller there, at the bottom of the die, and
the wires back to the band missed setup by 1.8 ns (run record of 22 December
2026 on the top's south strip). The summed spectrum stood east of the
centre line in the first floorplans, where some 300 wires between its logic
and its pins ran along the band's most crowded rows (run record of the
upright memories). The raw window holds the 68 port
buffers of ``raw_in``, ``clk`` and ``rst_n``, which drive the climb up the
channel and so take ``sg13g2_buf_8``. An 80 um window could not hold them.

The global router keeps a Metal2 reserve of 35% over the channels, which hold
no cells, and 65% over the band, as in the partition
(``flow/kpt_top/band_reserve.tcl``). With 65% everywhere the channel that
``raw_in`` climbs was about 10 tracks short over the whole height of the
partitions. The band's reserve starts at the first row of gcells (7.2 um)
wholly in the band and ends before the last column at the east edge, which
holds the port buffers of the register port and scan. Its Metal3 reserve is
30% at the top and 50% in the partition. At 50% the band's rows under the
event buffer pair entered detailed routing about 1,800 tracks over the
router's capacity in release 2.0.

The ``raw_in`` pins are placed one by one in bit order at an even pitch
(5.76 um) over the raw window, so that each port buffer stands above its pin
and each wire crosses the south strip once on its way to the channel. The
east edge's 119 ports are spread the same way over the band below the summed
spectrum's pin halo (0.96 um apart at two lanes, alternating Metal3 and
Metal5), scan first from the south, since the pin placer had packed them at
0.84 um. ``raw_stages.tcl`` finds the raw bus flops from the ports: the first
stage is every flop whose data comes from ``raw_in`` through buffers, the
second every flop that drives ``raw_out``.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge and span
   * - ``sampleN_*``
     - South, in the window below partition N's sample pins
   * - ``raw_in``
     - South, in bit order from 190 um west to 190 um east of the centre of
       the channel between ``u_part1`` and ``u_part2``, over the raw window
   * - ``clk``, ``rst_n``
     - South, within 35 um of the same centre
   * - ``raw_out``, ``event_*``
     - North, from 5 to 225 um east of the event buffer pair
   * - ``time_sync``
     - West, beside the band below the event buffer pair's pin halo
   * - ``scan_*``, ``ctrl_rst_n``, ``ctrl_clk``, ``reg_*``
     - East, in that order from the south, evenly over the band below the
       summed spectrum's pin halo

Signals route on Metal2 to TopMetal1, with pins on Metal2 to Metal5. The grid
has Metal1 rails, TopMetal1 stripes (2.2 um at 75.6 um) and TopMetal2 stripes
(5 um at 75.6 um), which are the block's supply pins and carry power alone.
The partitions join the TopMetal2 stripes at their own TopMetal1 pins. Over
each 512x64, whose Metal4 supply pins run upright, Metal5 straps 2 um wide
cross them and join TopMetal1, a VDD and a VSS strap in every 30 um, which
take about 13 of the 71 Metal5 tracks in 30 um (18%) over the memories.

Scan
----

Flops are swapped for their scan twins after the floorplan and before the
grid (``flow/common/scan_swap.tcl``), with ``SCE`` on ``scan_en``. After a
first global placement, ``flow/common/scan_stitch.tcl`` divides the scan
flops into equal columns, one for each chain, west to east. Each chain runs
down the west half of its column and back up the east half in 20 um bands,
alternating direction, so both of its ends lie to the north. A chain never
ends on a flop named ``*meta*``, the first stage of every synchronizer. The
last flop's ``Q`` drives ``scan_out`` in place of the tie that the netlist
holds, and placement repair buffers ``scan_en`` as a tree. The chain list is
``build/LEVEL/scan_chains.tsv`` (chain, ``scan_in``, ``scan_out``,
position, instance).

.. list-table:: Chains as placed, flow run R88
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Chains
     - Lengths
   * - ``kpt_part``
     - ``scan_in[2:0]``
     - 1,566, 1,566, 1,566
   * - ``kpt_top``
     - ``scan_in[15:12]``
     - 1,131, 1,132, 1,132, 1,132

One lane, release 2.0
---------------------

With ``LANES = 1`` the scripts build release 2.0's floorplan. The partition
measures 724.32 x 1103.76 um (799,475 um2) and the die 3017.28 x 1508.22 um
(4.55 mm2, a ratio of 2.0006), with a band of 381.78 um (101 rows). The
64x64 stands upright along the west edge of the core (``R90``) and the
256x64 along the east edge (``R270``), centred in height (y = 159.64 um),
with their pin edges facing the lane logic in a column of 516.38 um between
them. The outline was solved from flow run R71 (383,885 um2 placed in the
partition, 418,107 um2 at the top, growth 2.8% and 4.3%), which placed the
partition at 61.07% and routed it at 62.80%, and placed the band at 61.62%
and routed it at 64.27%. Its scan chains were 1,032 to 1,033 flops in the
partition. Flow run R74 placed the two-lane structure at one lane in this
outline at 51.01% of the partition, below its accepted range (run record
Two-lane trial syntheses).
