Upright memories and the outline for 62%
========================================

Flow runs R18 to R28 rebuilt both levels from the RTL frozen at 8aee16c at
the outline that 62% and 64% give, 863.04 x 1436.40 um for the partition and
3581.76 x 1791.72 um for the die. Each run was judged at global routing and on
the flow's routed report (``build/LEVEL/routed_timing.rpt``), and the last one
also by the sign-off command's slack, electrical, clock and crossing checks
and by flat timing.

Partition floorplan (R18 to R22)
--------------------------------

In R17 about 650 nets between the lane logic and the north strip passed the
full-width 256x64 through a corridor of 100.32 um, and the first global route
ended with 1,542 tracks of overflow. Both memories now stand upright along
the west and east edges (``R90`` and ``R270``), centred in height, with their
pins facing the lane logic, so no net passes a memory (floorplan chapter).

R18 failed in detailed placement, because the capture region beside an
upright memory was four rows deep, narrower than a scan flop (16.8 um):

.. code-block:: text

   [INFO DPL-9533] By their widths alone, 8132 um^2 of cells find no place in the free pieces of rows.
   [ERROR DPL-0036] Detailed placement failed.

The region along an upright edge is now 24.96 um wide. R19 placed and routed
but failed the flow's power check: a macro grid with TopMetal1 straps of its
own had removed the core stripes over the memories and stood apart from them.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 4 block pins.

The core stripes now pass over the memories, placed by query from each
memory's outline so that a VDD stripe crosses the ``VDD!`` and the
``VDDARRAY!`` part of each memory (R20 used a 37.8 um pitch everywhere, R21
and later keep 75.6 um over the logic). R22 lowered the placement density from
0.70 to 0.66 and ended the global route with more overflow (10 tracks against
2), so it was taken back. R25 added Metal5 straps on the memories' Metal4
supply pins, which turned upright run east to west.

Partition views on extracted wires (R25)
----------------------------------------

The views that the top is built against were timed without the partition's
wires, because the extracted parasitics reach the timer only once they are
written and read back. The slow view's clock tree path was about 0.90 ns and
``record_valid``'s clock-to-output 1.45 ns, against about 1.50 and 2.54 ns on
the extracted wires. That was the 0.5 ns that the partition clock advance of
R17 made up for. The views now read the SPEF back, the clock tree path is
1.52 ns, and the advance is gone.

Top (R23 to R28)
----------------

.. code-block:: text

   R23 [INFO GRT-9011] Tightest area (2404.8, 1598.4) (2433.6, 1627.2) um: 128% of what detailed routing can fill

The congestion map of R23 had two parts. Horizontal overflow lay along the
band from x = 1000 to 2750 um between y = 1450 and 1600 um, the rows under
the 512x64s where the record, configuration and BIST buses run east and west.
Vertical overflow of about 10 tracks a gcell edge lay along the whole height
of the channel between ``u_part1`` and ``u_part2``, which ``raw_in`` climbs.
The memory straps at the top went from a 15 to a 30 um pitch, which frees
Metal5 over the memories (R24: 5,426 to 4,687 tracks). A region adjustment
meant to drop the Metal2 reserve in the channels cut the channels' capacity
further in this router (Metal2 derated from 81,167 to 78,108 tracks, R26),
so it was taken back.

R27 held the port buffers beside their pins at the top as in the partition,
and ended every chain on a ``clk`` flop. The sign-off command still found four
``raw_in`` ports without a buffer and 19 pins over 1 ns of slew: repair had
replaced the port buffers of ``raw_in`` by buffers up to 2,770 um from their
pins, in the band, because the 80 um window below the channel could not hold
the upsized buffers. In R28 each port buffer is held with its net, a buffer
that timing-driven placement put in its place counts as the port buffer, one
whose loads lie over 300 um away takes ``sg13g2_buf_8``, and the window is
200 um wide. The repair at global routing then added fewer cells, and the
overflow entering detailed routing fell from 11,193 (R25) to 4,783 tracks.

The band and the port buffers (R29 to R35)
------------------------------------------

The congestion map of R28 put the worst horizontal overflow under the summed
spectrum (x = 2200 to 2600 um). Among the nets named there, the memory's own
interface (read data, masks, data) and the configuration buses stood out, and
the summed spectrum's logic had been placed east of its memory, in the only
part of the band with rows over the full height. With the memory at the east
end over that logic, the first global route fell from 4,994 to 3,523 tracks
(R29). The register port and scan pins then moved below the memory's pin
halo (R30).

Flat timing of R28 put the sample inputs at 4.009 ns against 3.5 ns. The
top's buffer of ``sample1_data[7]`` stood 874 um from its pin: the port buffer
script had judged its load far by the partition instance's corner, not by the
partition pin, and upsized every sample buffer until the windows in the south
strip overflowed. Judged by pins (R31), the buffers stay beside their pins.
The raw window still overflowed with the ``raw_in`` buffers and their hold
buffers, and at 400 um it holds them (R33).

The channels and the band now take different Metal2 reserves: 35% for the
channels, which hold no cells, and 65% over the band by a region adjustment at
global routing (R32). The channel between ``u_part1`` and ``u_part2`` then
showed 390 instead of 1,730 overflow in the congestion map.

Flat timing of R33 still put ``u_part2/sample_data[16]`` at 3.863 ns. Its path
ran through a top buffer inserted by repair and an inverter 550 um inside the
partition, because timing-driven placement had replaced the partition's port
buffer by an inverter pair, which the port buffer script did not take for a
port buffer:

.. code-block:: text

   3.200    5.595 ^ input external delay
   0.018    5.613 ^ sample2_data[16] (in)
   0.104    5.717 ^ input2682/X (sg13g2_buf_1)
   0.465    6.182 ^ rebuffer7823/X (sg13g2_buf_1)
   0.582    6.764 v u_part2/rebuffer6863/Y (sg13g2_inv_1)

Such an input now gets a new buffer beside its pin (R34). A new buffer on
every unbuffered input put one on ``scan_mode`` at the east edge of the top,
which then broke the slew limit at the partitions' ``scan_mode`` pins
(1.014 ns), so only inputs with a single load get one (R35).

.. list-table:: Flat timing, func, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R17
     - R28
     - R35
   * - Setup WNS (ns)
     - +0.409
     - +1.103
     - +0.527
   * - Hold WNS, any corner (ns)
     - +0.044
     - +0.013
     - +0.024
   * - Sample inputs, latest (budget 3.5 ns)
     - 5.593
     - 4.009
     - 3.451
   * - Band inputs, latest (budget 4.0 ns)
     - n/r
     - 3.818
     - 2.700

Results
-------

.. list-table:: Before and after (flow figures, slow corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R17 partition
     - R35 partition
     - R17 top
     - R35 top
   * - Outline (um)
     - 892.80 x 1500.66
     - 863.04 x 1436.40
     - 3700.80 x 1848.42
     - 3581.76 x 1791.72
   * - First global route overflow (tracks)
     - 1,542
     - 2
     - 7,082
     - 1,783
   * - Overflow entering detailed routing (tracks)
     - n/r
     - 0
     - n/r
     - 1,822
   * - Routed WNS / hold (ns)
     - +0.983 / +0.082
     - +0.880 / +0.081
     - +0.956 / +0.054
     - +1.440 / +0.077
   * - Router DRC
     - 0
     - 0
     - 0
     - 0
   * - Routed utilization
     - 56.7%
     - 61.5%
     - 61.6%
     - 61.8%

The sign-off command's slack, electrical and clock checks on R28 passed at
both levels, and its crossing check at the top: setup +1.103 ns and hold
+0.076 ns in the partition, +1.115 ns and +0.071 ns at the top, clock pin slew
at most 64 ps in the partition (239 ps in R17).

What is open
------------

The top enters detailed routing with 1,822 tracks over the adjusted
capacity (R35), all on edges with free tracks. The congestion map has them in
the band's rows under the event buffer pair (x = 600 to 1800 um), where the
record buses, the configuration buses to ``u_part0`` and ``u_part1`` and the
event buffer's own data to and from its two memories run east and west, with
pins spread along 1,570 um of memory edge. Detailed routing ends with no
violation at both levels. The R17 clock slew of 239 ps was not traced to its
leaf net before the floorplan changed, and the new floorplans do not show it.
