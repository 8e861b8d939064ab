Floorplan as built
==================

The partition holds one rebuilt lane (``LANES = 1``) and measures 724.32 x
1103.76 um. The die measures 3017.28 x 1508.22 um (4.55 mm2, a ratio of
2.0006). Both outlines are solved from the placed cell areas and the growth
after placement of flow run R71, so that the specification's utilization of
62% in the partition and 64% in the top band holds within its accepted range
both after placement and after routing. The scripts live
in ``flow/kpt_part``, ``flow/kpt_top`` and ``flow/common`` and find every
macro, partition, flop and port by query.

The outline was solved for the lane of release 2.0. The RTL as built, the
two-lane structure at one lane (:doc:`two_lanes`), was placed and routed in
the same outline by flow run R74, where the partition holds 51.01% after
placement, below its accepted range, and the top band 61.48% (run record
Two-lane trial syntheses). The outline has not been solved again for it, and
the figures below are those of release 2.0.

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
pictures are those of flow run R71.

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
     - 152 nets on 342 pins
     - The memory's pin edge, 784 um long
   * - 256x64, the same
     - 158 nets on 346 pins
     - The memory's pin edge, 784 um long

The memories' pins are counted from their LEF and the nets from the
synthesized partition, where the mask pins of each mask group share one net.

A memory obstructs Metal1 to Metal4 over its whole outline. In the first
floorplan both memories lay across the partition, 784 um wide in an 887 um
core, and about 650 nets between the lane logic and the north strip had to
pass the 256x64 through a corridor of 100 um beside it (about 330 tracks on
Metal2 and Metal4 after the router's reserve). That corridor overflowed at
60 and 80 um, cost 0.08 mm2 and held utilization at 56.7%.

The floorplan as built turns both memories upright (``R90`` and ``R270``,
which their LEF's ``SYMMETRY`` allows) and stands them along the west and east
edges of the core, centred in height, with their pin edges facing each other
across the lane logic. No net then has to pass a memory. The 162 north nets
leave the logic column straight up. The column is 516.38 um wide between the
pin halos, which gives 1,075 tracks on each of Metal2 and Metal4 before the
router's reserve, so the north nets take 15% of one layer's tracks across it.
The full width of the partition is free above and below the memories (about
154 um each way), where the sequencer stands at the south edge and the record
port, configuration and BIST interface at the north edge. Each memory's data
pins are spread over its 784 um edge, so the lane logic meets them along the
whole height of the column.

Sizing
------

Utilization is the standard-cell area (scan flops, port buffers and repair
included, fill and taps excluded) over the core area outside macros and their
halos, as the target check measures it. At the top only the band above the
partitions and the windows of the south strip count as free area. The target
check holds it to the specification's target less 3 points and plus 1 point
(59% to 63% in the partition and 61% to 65% in the band) both after placement
and on the routed layout.

Cell area grows between placement and routing. The clock tree, the hold cells
and the repairs of slew, load and setup are the growth, and ``make
cell-growth`` gives it by class at each stage (run record Cell growth, overflow
and the outline of release 2.0). In the outline as built the partition grows
by 2.8% (9,760 um2 of clock tree, 1,678 um2 of hold cells, 608 um2 of slew and
fanout repair and 488 um2 of setup repair, less 1,411 um2 of resizing and
241 um2 of cells that repair took out), and the top by 4.3% (13,065 um2 of
clock tree, 3,657 um2 of slew and fanout repair and 1,484 um2 of hold cells,
less 706 um2 of setup repair). Runs of the same settings in nearby outlines
gave 2.4% to 3.4% in the partition and 3.8% to 4.3% at the top. An outline
meets both stages when its free area lies between the routed cell area
(placed area times 1 + growth) over the upper bound and the placed area over
the lower bound.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Placed cell area, flow run R71
     - 383,885 um2
   * - Free core area for 63% after routing at 3.0% growth, and for 59% after
       placement
     - 627,600 to 650,700 um2
   * - 64x64 upright with its halos inside the core (74.36 x 788.48 um)
     - 58,631 um2
   * - 256x64 upright with its halos inside the core (128.78 x 788.48 um)
     - 101,540 um2
   * - Core as built (1,499 sites by 290 rows)
     - 719.52 x 1096.20 um, 788,737 um2
   * - Free core area as built
     - 628,566 um2
   * - Partition (core inset 2.40 um at the sides and one row at the bottom
       and top)
     - 724.32 x 1103.76 um, 799,475 um2

The die area goal of the specification's limits, 800,000 um2, bounds the
partition, and the die's 2:1 ratio then sets its shape: with 290 rows the
partition takes the widest core of whole sites within the goal, and the die
that four of them make with the band comes out at 2:1. The memories stand
flush with the core's west and east edges, so their outer halos lie outside
the core and only 10 um on the pin edge and 2 um above and below count. The
core's inset at the sides is 2.40 um (five sites), the least that holds a
memory's 2 um halo inside the die. In R71 placement fills 61.07% and the
routed cells 62.80%, and the routed figure holds while the growth stays
below 3.16%. No outline within the goal holds the 3.4% of the worst run.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Four partitions, three channels, two edge strips, core margins
     - 2897.28 + 89.28 + 24.96 + 5.76 = 3017.28 um
   * - Band's free area for 65% after routing at 4.3% growth, and for 61%
       after placement, from R71's placed top cells (418,107 um2)
     - 670,900 to 685,400 um2
   * - One band row over the core width of 3011.52 um
     - 11,384 um2
   * - Band as built, 101 rows below the three 512x64 and their halos
     - 381.78 um, free area 678,525 um2
   * - South margin and strip, partition, band, top margin
     - 3.78 + 15.12 + 1103.76 + 381.78 + 3.78 = 1508.22 um
   * - Die
     - 3017.28 x 1508.22 um, 4,550,722 um2, ratio 2.0006

With 100 rows the band's free area would be about 667,100 um2, which R71's
routed top cells would fill to 65.4%. With 101 rows R71 places 61.62% and
routes 64.27%. The edge strips beside the partitions take what is left of the
width, 12.48 um each. The partitions stand on four rows of south strip, so
the band is a whole number of rows.

A second lane of release 2.0 does not fit 7 mm2 (specification, section Lane
count, and the run record Lane synthesis by sub-block). The two-lane
structure is predicted to fit, but its outline is not yet derived, so the
partition holds one lane and ``macros.tcl`` stops on a netlist with more than
one.

Band
~~~~

The band holds the three 512x64 along the north edge, their logic below them,
and the raw bus's stages. The event buffer pair with its halos is 1576.96 um
wide (two memories of 784.48 um, 4 um apart, with 2 um halos at both ends),
more than half the core's width of 3011.52 um. The pair therefore cannot
stand west of the centre line, as it did in release 1.1, and stands at the
core's west end. The summed spectrum stands at the east end, over its own
logic, as before. The gap between their halos is 646.24 um, and it holds the
raw bus's second stage and the north ports (``raw_out`` and ``event_*``), just
east of the pair, whose logic drives ``event_*``. The second stage lies
between 71 and 161 um east of the centre line, and the first stage stays over
the channel between ``u_part1`` and ``u_part2``, so the bus climbs that
channel as before and crosses about 300 um of the band to the second stage.
Below the memories and their pin halos (203.34 um) the band has 178.44 um of
rows over the full width, against 128.20 um in release 1.1.

Partition
---------

.. list-table:: Partition floorplan
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Core
     - Inset 2.40 um at the sides and one row (3.78 um) at the bottom and top
   * - 64x64 (state)
     - Flush with the core's west edge, ``R90`` (pins east), centred in height
       (x = 2.40 um, y = 159.64 um)
   * - 256x64 (spectrum)
     - Flush with the core's east edge, ``R270`` (pins west), at the same height
       (x = 603.14 um)
   * - Lane logic
     - The column of 516.38 um between the two pin halos, and the full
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
   * - Partition current in the workload run (16.0 mW, flow run R59)
     - 13.3 mA
   * - Rail length, 80 rows of 719.52 um above and below the memories and
       210 rows of 516.38 um beside them
     - 166,000 um
   * - Rail current
     - 0.08 uA per um of rail
   * - Rail resistance, Metal1 0.44 um wide at 0.135 ohm a square
     - 0.31 ohm per um
   * - Drop along a rail fed every 75.6 um (current times length squared
       times resistance, over 8)
     - 0.02 mV
   * - Metal5 used by the lane logic, global route of flow run R63
     - 36,884 of 175,526 track edges (21%)
   * - Metal5 tracks taken by one stripe in 18.9 um
     - 3 of 45 (6.7%)

.. figure:: img/kpt_part_grid.png
   :width: 80%

   Supply wires of the routed partition, 120 x 80 um at the centre of the
   core: Metal1 rails, Metal5 stripes on every fifth rail and TopMetal1
   stripes, with the cells below.

The drop budget does not set the stripes. Flow run R43, whose partition had
no Metal5 over the logic, dropped 0.094% on VDD and 0.065% on VSS, and a rail
fed every 75.6 um loses 0.02 mV in the outline as built. The stripes are
therefore sized by the Metal5 tracks they take. In R63 the lane logic used
21% of the Metal5 left beside the stripes (53% of Metal2, 42% of Metal3 and
46% of Metal4). In R43, the run that set the stripes, it used 17%, the least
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
     - ``u_part0`` to ``u_part3`` from the west, at x = 15.36, 769.44, 1523.52
       and 2277.60 um and y = 18.90 um, unrotated
   * - Channels
     - 29.76 um (62 sites), hard placement blockages over the partitions'
       height, as are the edge strips beside them
   * - South strip
     - 15.12 um (four rows) below the partitions, blocked but for 60 um windows
       below each partition's sample pins and a 400 um window below the
       channel between ``u_part1`` and ``u_part2``
   * - Band
     - 381.78 um (101 rows) over the full width
   * - Event buffer pair
     - At x = 5.22 and 793.38 um, from the core's west end (2 um halo)
   * - Summed spectrum
     - At x = 2228.10 um, flush with the east end of the core (2 um halo)
   * - 512x64 rows
     - At y = 1311.10 um, 2 um below the core's north edge, unmirrored, pins
       facing south, 10 um halo on the pin edge and 2 um elsewhere, with their
       capture flops in four rows below the pin halo
   * - Raw bus, first stage
     - 66 flops in an exclusive region 90 x 95 um at the band's south side,
       centred over the channel between ``u_part1`` and ``u_part2``
   * - Raw bus, second stage
     - 66 flops in an exclusive region 90 x 95 um at the north edge, from the
       event buffer pair's east halo (x = 1579.86 um)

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
partitions. The band's reserve starts at the first row of gcells (7.2 um)
wholly in the band and ends before the last column at the east edge. Cut at
the band's edge, it took the channel's last row of gcells as well, where the
raw bus and the clock turn into the band, and that row was 15 tracks over.
The last column holds the port buffers of the register port and scan and
little else, and inside the reserve its Metal2 was one track over on several
edges. Its Metal3 reserve is 30% at the top and 50% in the partition:
the reserve halves the partition's detailed routing time, and the top's takes
about 20 s either way, while at 50% the band's rows under the event buffer
pair entered detailed routing about 1,800 tracks over the router's capacity.
The ``raw_in`` pins are placed one by one in bit order at an even pitch
(5.76 um) over the raw window, so that each port buffer stands above its pin
and each wire crosses the south strip once on its way to the channel. The pin
placer, given the window, had packed all 66 pins within 77 um of the channel,
towards the first stage, and each wire then ran out to its port buffer in the
strip and back. The east edge's 119 ports are spread the same way over their
stretch (1.50 um apart, alternating Metal3 and Metal5), scan first from the
south, since the pin placer had packed them at 0.84 um.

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
(5 um at 75.6 um), which are the block's supply pins and carry power alone. The
partitions join the TopMetal2 stripes at their own TopMetal1 pins. Over each
512x64, whose Metal4 supply pins run upright, Metal5 straps 2 um wide cross
them and join TopMetal1, a VDD and a VSS strap in every 30 um. At that pitch a
VDD strap crosses both the ``VDD!`` part (38.8 um by the pins) and the
``VDDARRAY!`` part (beyond 45.5 um). A strap 2 um wide with its spacing takes
6 or 7 Metal5 tracks of 0.42 um, so the straps take about 13 of the 71 tracks
in 30 um (18%) over the memories, where the band's east-west wires run.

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
     - 1,032, 1,032, 1,033
   * - ``kpt_top``
     - ``scan_in[15:12]``
     - 1,131, 1,132, 1,132, 1,132

What was not done
-----------------

In flow run R71, the run of the outline as built, the global router's
overflow entering detailed routing is 6 tracks on 6 gcell edges in the
partition, one track an edge in the lane core's datapath, where the busiest
gcells hold 103% to 105% of what detailed routing fills, and 6 tracks on 6
edges at the top, one an edge in the band's lowest rows, where the
configuration and record buses meet the partitions' north pins, and below the
event buffer pair (27 tracks on 24 edges in R64). Every such edge has free
tracks, and detailed routing ends with no violation at both levels. A lower
placement density in the partition (0.65 in place of 0.70) left the
datapath's busiest gcells at 105% and grew the partition's routed cell area
by 0.8% against the same outline at 0.70 (R66 and R67), so it was not kept.
