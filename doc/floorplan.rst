Floorplan as built
==================

The partition holds one lane (``LANES = 1``) and measures 892.80 x 1500.66 um.
The die measures 3700.80 x 1848.42 um (6.84 mm2, a ratio of 2.00). Both
outlines were first solved from the first synthesis of the RTL, which is
recorded in the run record of 22 December 2026 on the first synthesis, and
then widened for routing (run records of the first route and of the routed
levels). The floorplan
follows the plan of the specification's Floorplan section. This section gives
the sizes as built, how they were derived, and the scripts that make them. The
scripts live in ``flow/kpt_part``, ``flow/kpt_top`` and ``flow/common`` and find
every macro, partition, flop and port by query.

.. figure:: img/kpt_part_placed.png
   :width: 30%

   The placed partition. The 64x64 is at the bottom, the 256x64 at the top and
   the corridor on the east side.

.. figure:: img/kpt_top_placed.png
   :width: 90%

   The placed top. Four partitions stand along the south and the band with the
   three 512x64 runs along the north.

Both pictures are drawn by ``make pictures`` from ``build/LEVEL/placed.def``
with ``flow/common/picture.tcl``.

Sizing
------

Utilization is the standard-cell area (buffers, scan and repair included, fill
excluded) over the core area outside macros and their halos. At the top only
the band above the partitions counts as free area. Synthesis gives the cells
without scan. Scan swaps every flop for one of 14.5 um2 more, and placement
repair adds buffers, so the placed area was taken as a factor of the
synthesized one. The factor was measured on the placements of commit a07298a:
1.21 in the partition and 1.30 at the top, where scan is a larger share.

.. list-table:: Synthesis and placed area
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Flops
     - Synthesized area (um2)
     - Placed area (um2)
   * - ``kpt_part``, one lane
     - 33,282
     - 5,596
     - 529,905
     - 641,508
   * - ``kpt_top``
     - 16,343
     - 4,527
     - 324,562
     - 423,202

The partition's width is the macro (784.48 um, placed 0.42 um inside the core
on the site grid), its east halo (2 um) and the corridor (100.32 um), plus the
core margins of 2.88 um. The corridor of 60 um that the plan asks for failed
global routing (about 650 nets leave the lane's band through it), 80.16 um
failed as well, and 100.32 um routed. The die is held at 2:1, so the
partition's height follows from the die's and no longer from 62%. Utilization
after routing is 56.7% in the partition and 61.6% in the band.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - 64x64 with halos (786.48 x 76.36 um)
     - 60,060 um2
   * - 256x64 with halos (786.48 x 130.78 um)
     - 102,860 um2
   * - Core
     - 887.04 x 1493.10 um (395 rows)
   * - Die
     - 892.80 x 1500.66 um

The top's width is four partitions, three channels of 29.76 um and edge strips
of 17.28 um. The band height follows from 64%, and the die's height is half its
width:

.. list-table:: Top outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Placed standard cells at 64%
     - 661,300 um2
   * - Three 512x64 with halos (788.48 x 203.34 um each)
     - 481,000 um2
   * - Band (3694.92 um wide)
     - 323.98 um
   * - South strip, partitions, band and margins
     - 20.00 + 1500.66 + 323.98 + 3.78 um
   * - Die
     - 3700.80 x 1848.42 um, 6.84 mm2

With three lanes the synthesized partition has 102,501 cells on 1,604,242 um2,
and the same derivation gives about 16 mm2 of die, over the limit of 7 mm2. Two
lanes give about 11 mm2. Three lanes fit only if a lane's logic shrinks to
about 0.14 mm2 (some 9,000 cells), against 0.52 mm2 as synthesized.

Partition
---------

.. list-table:: Partition floorplan
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Core
     - Inset 2.88 um at the sides and one row (3.78 um) at the bottom and top
   * - Sequencer strip
     - 45 um of rows between the core's south edge and the 64x64
   * - 64x64 (state)
     - At x = 3.30 um (flush west, on the site grid), y = 48.78 um, mirrored
       (``MX``), pins up
   * - Lane logic
     - 1164.96 um between the two macros' pin halos
   * - 256x64 (spectrum)
     - At x = 3.30 um, y = 1298.10 um, unmirrored (``R0``), pins down
   * - Merge, configuration and BIST strip
     - 80 um of rows above the 256x64
   * - Corridor
     - 100.32 um at the east edge, beside the macros, kept to 40% cell density
       by a partial placement blockage
   * - Halos
     - Hard placement blockages, 10 um on the pin edge and 2 um elsewhere
   * - Read data capture flops
     - A region of four rows (15.12 um) beyond each memory's pin halo

``macros.tcl`` places the memories by master, lane by lane from the south.
``flow/common/capture_regions.tcl`` then finds the flops that ``A_DOUT`` drives
and holds them in the region beside the pins, and marks the ``A_DOUT`` nets
do-not-touch. The memories' Liberty gives ``A_DOUT`` a load limit (6.4e-14 pF)
that no wire meets, and repair would otherwise put a buffer on every read data
net. With
more lanes the same script stacks the bands, with back-to-back macros 2 um
apart, and divides the rows left between the strips equally among the lanes.

The sample ports (``sample_*``) lie on the south edge between 50 and 10 um from
the east end of the core, below the corridor that takes them up to the lane.
All other signal ports lie on the north edge, placed by the pin placer after
the first global placement. After global placement every port's buffer is
moved beside its pin and the net between them is kept as it is, because repair
had otherwise replaced the sample ports' buffers and left each pin driving a
wire 550 um long into the lane. Signals route on Metal2 to Metal5.

The grid has Metal1 rails joined to TopMetal1 stripes (2.2 um wide at a
75.6 um pitch), which are the block's supply pins. Over each memory, Metal5
straps 2 um wide at a 15 um pitch cross the memory's upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join TopMetal1. The pitch puts a
strap of each net over both the ``VDD!`` part (the 38.8 um next to the pins)
and the ``VDDARRAY!`` part (beyond 45.5 um) in either orientation. Metal5 stays
free for signals over the logic.

Top
---

.. list-table:: Top floorplan
   :header-rows: 1
   :widths: 35 65

   * - Object
     - Placement
   * - Partitions
     - ``u_part0`` to ``u_part3`` from the west, at x = 20.16, 942.72, 1865.28
       and 2787.84 um and y = 20.00 um, unrotated
   * - Channels
     - 29.76 um (62 sites), hard placement blockages over the partitions'
       height, as are the edge strips beside them
   * - South strip
     - 16.22 um of rows below the partitions, blocked but for 60 um windows
       below each partition's sample pins and an 80 um window below the
       channel between ``u_part1`` and ``u_part2``
   * - Band
     - 323.98 um over the full width
   * - Event buffer pair
     - At x = 157.86 and 946.02 um, west of the centre line at 1850.40 um
   * - Summed spectrum
     - At x = 1970.82 um, east of the centre line
   * - 512x64 rows
     - At y = 1651.30 um, 2 um below the core's north edge, unmirrored, pins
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
   * - ``raw_in``, ``clk``, ``rst_n``
     - South, within 35 um of the centre of the channel between ``u_part1``
       and ``u_part2``
   * - ``raw_out``, ``event_*``
     - North, within 110 um of the centre line
   * - ``time_sync``
     - West, beside the band
   * - ``reg_*``, ``ctrl_clk``, ``ctrl_rst_n``, ``scan_*``
     - East, beside the band

Signals route on Metal2 to TopMetal1, with pins on Metal2 to Metal5. The grid
has Metal1 rails, TopMetal1 stripes (2.2 um at 75.6 um) and TopMetal2 stripes
(5 um at 75.6 um), which are the block's supply pins and carry power alone. The
partitions join the TopMetal2 stripes at their own TopMetal1 pins, and the
memories get the same Metal5 straps as in the partition.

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

The floorplan has been placed, not routed. The grid was built and every shape
of ``VDD`` and ``VSS`` is connected at both levels (``check_power_grid``), but no
IR drop was computed, and the corridor's and channels' routing capacity is unchecked.
Timing at placement uses ideal clocks, so the memories' clock advance of the
Memories section is not in it. The partition's views for the top come from the
placed partition, without a clock tree.
