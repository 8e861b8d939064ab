Floorplan as built
==================

The partition holds one lane (``LANES = 1``) and measures 863.04 x 1436.40 um.
The die measures 3581.76 x 1791.72 um (6.42 mm2, a ratio of 2.00). Both
outlines are solved from the routed cell areas of flow run R17 for the
specification's utilization of 62% in the partition and 64% in the top band,
with the die held at 2:1. The scripts live in ``flow/kpt_part``, ``flow/kpt_top``
and ``flow/common`` and find every macro, partition, flop and port by query.

.. figure:: img/kpt_part_placed.png
   :width: 30%

   The placed partition. The 64x64 stands upright along the west edge and the
   256x64 along the east edge, with their pins facing the lane logic between
   them.

.. figure:: img/kpt_top_placed.png
   :width: 90%

   The placed top. Four partitions stand along the south and the band with the
   three 512x64 runs along the north.

Both pictures are drawn by ``make pictures`` from ``build/LEVEL/placed.def``
with ``flow/common/picture.tcl``, and the picture of the partition's grid below
from its routed DEF with ``flow/common/grid_picture.tcl``. The committed
pictures are those of flow run R57.

Partition plan
--------------

The partition's nets leave it through three interfaces. The table counts them
from the partition's ports and the memories' pins.

.. list-table:: Nets by interface
   :header-rows: 1
   :widths: 34 12 54

   * - Interface
     - Nets
     - Edge
   * - Samples (``sample_*``)
     - 20
     - South edge of the partition
   * - Records, configuration, BIST, period strobes, scan, clock and reset
     - 162
     - North edge of the partition
   * - 64x64 (data, mask, address, enables and their BIST twins)
     - about 270
     - The memory's pin edge, 784 um long
   * - 256x64, the same
     - about 275
     - The memory's pin edge, 784 um long

A memory obstructs Metal1 to Metal4 over its whole outline. In the first
floorplan both memories lay across the partition, 784 um wide in an 887 um
core, and about 650 nets between the lane logic and the north strip had to
pass the 256x64 through a corridor of 100 um beside it (about 330 tracks on
Metal2 and Metal4 after the router's reserve). That corridor overflowed at
60 and 80 um, cost 0.08 mm2 and held utilization at 56.7%.

The floorplan as built turns both memories upright (``R90`` and ``R270``, which
their LEF's ``SYMMETRY`` allows) and stands them along the west and east
edges, centred in height, with their pin edges facing each other across the
lane logic. No net then has to pass a memory. The 162 north nets leave the
logic column straight up, and the column is about 650 um wide between the pin
halos, which gives 1,354 tracks on each of Metal2 and Metal4 before the
router's reserve. The full width of the partition is free above and below the
memories (about 320 um each way), where the sequencer stands at the south
edge and the merge, configuration and BIST interface at the north edge. Each
memory's data pins are spread over its 784 um edge, so the lane logic meets
them along the whole height of the column.

Sizing
------

Utilization is the standard-cell area (buffers, clock tree, scan and repair
included, fill, taps and decap excluded) over the core area outside macros and
their halos. At the top only the band above the partitions counts as free
area.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Routed cell area of flow run R17
     - 658,482 um2
   * - Free core area at 62%
     - 1,062,068 um2
   * - 64x64 upright with halos (76.36 x 788.48 um)
     - 60,208 um2
   * - 256x64 upright with halos (130.78 x 788.48 um)
     - 103,117 um2
   * - Core needed
     - 1,225,393 um2
   * - Core as built (1,786 sites by 378 rows)
     - 857.28 x 1428.84 um, 1,224,916 um2
   * - Die (core inset 2.88 um at the sides and one row at the bottom and top)
     - 863.04 x 1436.40 um, 1,239,671 um2

The width and height follow from the die. Its width is four partitions, three
channels of 29.76 um, two edge strips of 17.28 um and the core margins, and its
height is the partition, the south strip (20.00 um), the band and the top
margin (3.78 um). The band's height comes from the top's routed cell area of
R17 (443,835 um2) at 64% plus the three 512x64 with halos (480,989 um2),
which is 1,174,481 um2 over a band 3576 um wide, or 328 um. A 2:1 die and a
core of 1,225,393 um2 then give a partition of about 863 x 1437 um, which was
rounded to whole sites and rows. The rows fall 0.04% short of the core
needed, so R17's cells would fill 62.03% of it. One site more would put the
die 900 um2 over its goal of 6,420,000 um2.

With three lanes the synthesized partition has 102,501 cells on 1,604,242 um2.
The same derivation from the synthesized area alone gives a die of about
14 mm2, before scan and repair add their 15 to 20%, against the limit of
7 mm2.

Partition
---------

.. list-table:: Partition floorplan
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Core
     - Inset 2.88 um at the sides and one row (3.78 um) at the bottom and top
   * - 64x64 (state)
     - Flush with the core's west edge, ``R90`` (pins east), centred in height
       (y = 325.96 um)
   * - 256x64 (spectrum)
     - Flush with the core's east edge, ``R270`` (pins west), at the same height
   * - Lane logic
     - The column of about 650 um between the two pin halos, and the full
       width above and below the memories
   * - Halos
     - Hard placement blockages, 10 um on the pin edge and 2 um elsewhere
   * - Read data capture flops
     - A region 24.96 um wide beyond each memory's pin halo, over the memory's
       height
   * - Sample ports
     - South edge, within 20 um of the middle of the core
   * - Other ports
     - North edge, placed by the pin placer after the first global placement

``macros.tcl`` places the memories by master and stops if the netlist holds
more than one lane, since the outline is solved for one.
``flow/common/capture_regions.tcl`` then finds the flops that ``A_DOUT`` drives
and holds them in the region beside the pins, whatever the memory's
orientation, and marks the ``A_DOUT`` nets do-not-touch. The memories' Liberty
gives ``A_DOUT`` a load limit of 6.4e-14 in its unit of 1 pF, which no wire
meets, and repair would otherwise put a buffer on every read data net. Along
an upright memory the
region is a scan flop and a half wide (a scan flop is 16.8 um), and one flop a
row is enough for the 64 capture flops.

After global placement every port's buffer is moved beside its pin and the net
between them is kept as it is, because repair had otherwise replaced the
sample ports' buffers and left each pin driving a long wire into the lane.
Signals route on Metal2 to Metal5.

Partition grid
~~~~~~~~~~~~~~

The grid has Metal1 rails, Metal5 stripes on the rails and TopMetal1 stripes
2.2 um wide across them, which are the block's supply pins. Over the logic the
TopMetal1 stripes alternate VDD and VSS every 37.8 um, and a via stack joins
each rail to every TopMetal1 stripe of its net that crosses it.

Metal5 runs east to west, as the rails do, so each Metal5 stripe lies on a
rail of its own net, 1.0 um wide and centred on it. Every fifth rail carries
one. Since the rails alternate VDD and VSS, so do the stripes, one every
18.9 um, and each net has a stripe every 37.8 um. Under every TopMetal1 stripe
that crosses a Metal5 stripe a stack joins the rail below to the stripe, so
each stripe meets its rail every 37.8 um and TopMetal1 of its net every
75.6 um. The grid builder cannot draw this pattern, because a Metal5 stripe
blocks its stacks from the rail to TopMetal1.
``flow/kpt_part/metal5_stripes.tcl`` therefore adds the stripes after the grid
and copies the builder's own stack under the other net's TopMetal1 stripes
(run record of the partition grid).

.. list-table:: Partition grid sizing
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Drop budget of a level, 1.5% of 1.2 V
     - 18 mV
   * - Partition current in the workload run (43.3 mW, flow run R43)
     - 36 mA
   * - Rail current, over 378 rows of 857 um
     - 0.11 uA per um of rail
   * - Rail resistance, Metal1 0.44 um wide at 0.135 ohm a square
     - 0.31 ohm per um
   * - Drop along a rail fed every 75.6 um (current times length squared
       times resistance, over 8)
     - 0.02 mV
   * - Metal5 used by the lane logic, global route of flow run R43
     - 63,341 of 368,845 track edges (17%)
   * - Metal5 tracks taken by one stripe in 18.9 um
     - 3 of 45 (6.7%)

.. figure:: img/kpt_part_grid.png
   :width: 80%

   Supply wires of the routed partition, 120 x 80 um at the centre of the
   core: Metal1 rails, Metal5 stripes on every fifth rail and TopMetal1
   stripes, with the cells below.

The drop budget does not set the stripes. Flow run R43, whose partition had
no Metal5 over the logic, dropped 0.094% on VDD and 0.065% on VSS, and a rail
fed every 75.6 um loses 0.02 mV. The stripes are therefore sized by the
Metal5 tracks they take. In R43 the lane logic used 17% of Metal5, the least
of the signal layers (the global router filled 49% of Metal2, 38% of Metal3
and 42% of Metal4). A rail lies on a Metal5 track, and a stripe 1.0 um wide
centred on it takes that track and one on each side, since the wire on the
second track lies 0.24 um from the stripe's edge, the spacing that a stripe
wider than 0.39 um needs. That is 3 of the 45 tracks in 18.9 um, 6.7% of
Metal5 over the logic. The global router's Metal5 capacity fell by 5.5%
(368,845 to 348,420 track edges), since the stripes cover the rows alone. A
stripe 1.6 um wide took 5 tracks and 9.8% (trial in the run record).

Over each memory the memories' Metal4 supply pins run east to west in the
upright orientation and cover part of the width only: ``VDD!`` within 38.8 um
of the pin edge and ``VDDARRAY!`` beyond 45.5 um (18.9 um wide on the 64x64).
Over each memory VDD and VSS TopMetal1 stripes therefore alternate every
18.9 um from 11.4 um inside its west edge, so that a VDD stripe crosses each
part and a VSS stripe each memory. Metal5 straps 2 um wide lie on the pins,
join them over their whole length and meet the TopMetal1 stripes above.

Top
---

.. list-table:: Top floorplan
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Partitions
     - ``u_part0`` to ``u_part3`` from the west, at x = 20.16, 912.96, 1805.76
       and 2698.56 um and y = 20.00 um, unrotated
   * - Channels
     - 29.76 um (62 sites), hard placement blockages over the partitions'
       height, as are the edge strips beside them
   * - South strip
     - 16.22 um of rows below the partitions, blocked but for 60 um windows
       below each partition's sample pins and a 200 um window below the
       channel between ``u_part1`` and ``u_part2``
   * - Band
     - 331.54 um over the full width
   * - Event buffer pair
     - At x = 98.34 and 886.50 um, west of the centre line at 1790.88 um
   * - Summed spectrum
     - At x = 2792.40 um, flush with the east end of the core (2 um halo)
   * - 512x64 rows
     - At y = 1594.60 um, 2 um below the core's north edge, unmirrored, pins
       facing south, 10 um halo on the pin edge and 2 um elsewhere, with their
       capture flops in four rows below the pin halo
   * - Raw bus, first stage
     - 66 flops in an exclusive region 90 x 95 um at the band's south side,
       centred over the channel between ``u_part1`` and ``u_part2``
   * - Raw bus, second stage
     - 66 flops in an exclusive region 90 x 95 um at the north edge, over the
       same channel

The windows in the south strip exist because the first top placement put
flops and gates of the BIST controller there, at the bottom of the die, and
the wires back to the band missed setup by 1.8 ns. The run record of
22 December 2026 on the top's south strip has the paths.

The summed spectrum stood east of the centre line in the first floorplans.
Its logic was then placed east of it, in the only part of the band with rows
over the full height, and some 300 wires between that logic and the memory's
pins ran along the rows below the memory, the most crowded part of the band
(run record of the upright memories). At the east end the memory stands over
its own logic. The raw window holds the 68 port buffers of ``raw_in``,
``clk`` and ``rst_n``, which drive the climb up the channel and so take
``sg13g2_buf_8``. An 80 um window could not hold them, and the legalizer then
moved some into the band, 1,500 um and more from their pins.

The global router keeps a Metal2 reserve of 35% over the channels, which hold
no cells, and 65% over the band, as in the partition
(``flow/kpt_top/band_reserve.tcl``). With 65% everywhere the channel that
``raw_in`` climbs was about 10 tracks short over the whole height of the
partitions. Its Metal3 reserve is 30% at the top and 50% in the partition:
the reserve halves the partition's detailed routing time, and the top's takes
about 20 s either way, while at 50% the band's rows under the event buffer
pair entered detailed routing about 1,800 tracks over the router's capacity.
The ``raw_in`` pins spread over the raw window, so that each port buffer
stands above its pin and each wire crosses the south strip once on its way
to the channel.

``raw_stages.tcl`` finds the raw bus flops from the ports: the first stage is
every flop whose data comes from ``raw_in`` through buffers, the second every
flop that drives ``raw_out``.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge and span
   * - ``sampleN_*``
     - South, in the window below partition N's sample pins
   * - ``raw_in``
     - South, within 190 um of the centre of the channel between ``u_part1``
       and ``u_part2``, over the raw window
   * - ``clk``, ``rst_n``
     - South, within 35 um of the same centre
   * - ``raw_out``, ``event_*``
     - North, within 110 um of the centre line
   * - ``time_sync``
     - West, beside the band
   * - ``reg_*``, ``ctrl_clk``, ``ctrl_rst_n``, ``scan_*``
     - East, beside the band below the summed spectrum's pin halo

Signals route on Metal2 to TopMetal1, with pins on Metal2 to Metal5. The grid
has Metal1 rails, TopMetal1 stripes (2.2 um at 75.6 um) and TopMetal2 stripes
(5 um at 75.6 um), which are the block's supply pins and carry power alone. The
partitions join the TopMetal2 stripes at their own TopMetal1 pins. Over each
512x64, whose Metal4 supply pins run upright, Metal5 straps 2 um wide at a
30 um pitch cross them and join TopMetal1. At that pitch a VDD strap crosses
both the ``VDD!`` part (38.8 um by the pins) and the ``VDDARRAY!`` part (beyond
45.5 um), and the straps take 13% of Metal5 over the memories, where the
band's east-west wires run.

Scan
----

Flops are swapped for their scan twins after the floorplan and before the
grid (``flow/common/scan_swap.tcl``), with ``SCE`` on ``scan_en``. After a first
global placement, ``flow/common/scan_stitch.tcl`` divides the scan flops into
equal columns, one for each chain, west to east. Each chain runs down the west
half of its column and back up the east half in 20 um bands, alternating
direction, so both of its ends lie to the north. A chain never ends on a flop
named ``*meta*``, the first stage of every synchronizer. The last flop's ``Q``
drives ``scan_out`` in place of the tie that the netlist holds, and placement
repair buffers ``scan_en`` as a tree. The chain list is
``build/LEVEL/scan_chains.tsv`` (chain, ``scan_in``, ``scan_out``, position,
instance).

.. list-table:: Chains as placed
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Chains
     - Lengths
   * - ``kpt_part``
     - ``scan_in[2:0]``
     - 1,865, 1,865, 1,866
   * - ``kpt_top``
     - ``scan_in[15:12]``
     - 1,131, 1,132, 1,132, 1,132

What was not done
-----------------

The global router's overflow entering detailed routing is 1 track on 1
gcell edge in the partition and 139 tracks on 137 edges at the top (flow run
R57), where the band's rows under the 512x64 row and beside the event buffer
pair stay crowded (run record of the
top's global route overflow). Detailed routing ends with no
violation at both levels. A second lane does not fit the outline,
and ``macros.tcl`` stops on a netlist with more than one.
