Routed levels and the first whole sign-off
==========================================

The settings of the first route (R8 to R10) were taken into the main flow, and
both levels were built from a clean folder to GDS with ``make route`` at 8
threads for every run from R13 on (R11 and R12 used 6 and 8). A build of both
levels takes about 4 minutes. Each run was judged by the flow's routed report
(``build/LEVEL/routed_timing.rpt``), by sign-off checks run with ``--only`` and,
from R14 on, by flat timing of both levels (``scripts/flat_timing.sh``).

Port buffers moved at global routing (R11)
------------------------------------------

Sign-off of the R10 top missed setup by 0.529 ns from ``sample1_data[11]``
into ``u_part1``. The path ran through 17 buffers, and the port's input buffer
stood at y = 1448 um in the band, though the port and the partition pin are
20 um apart at the south edge. All 76 sample input buffers stood beside their
ports after the clock tree, and 31 stood in the band after global routing:

.. code-block:: text

   [INFO RSZ-0059] Removed 644 buffers.
   [INFO RSZ-9496] Moved 27 cells off the supply rails that sag most.

The repair at global routing places a die that it finds crowded again, and the
top counts its partitions as fixed cells (91.7% of the core). 154 cells moved
by more than 100 um. The repair there now keeps every cell in place, and in
R11 all 76 buffers stayed beside their ports. The partition's views were also
moved onto extracted wires in R11.

Shift mode in the repairs (R12)
-------------------------------

R11's top missed hold in shift by 0.011 ns at the register port's inputs,
which only shift times against ``clk``. Reading the shift mode beside the
functional one in every repair after the tree added 575 hold cells more at the
top (721 in all after the tree), and global routing overflowed (GRT-0232). The
repairs time the functional mode alone again, and an ECO round after detailed
routing (``flow/common/eco_shift.tcl``) times the routed database in shift and
mends its hold in place. After it, shift hold reads +0.04 ns at the top.

Slew limit
----------

Sign-off's extraction reads the slews of long nets about 20% over the flow's,
and more on wires across the memories (1.036 ns at sign-off on a net that the
flow read under 0.8 ns). The repair on extracted wires now holds slews to
0.7 ns in the partition and 0.8 ns at the top, and the partition's
electrical check passes from R14 on (5 pins over 1 ns in R11).

Clock balance between the levels (R13 to R17)
-----------------------------------------------

R11 to R13 advanced each partition clock pin by the mean latency of the
partition's registers (0.897 ns at the slow corner). The partition views
already carry the partition's insertion delay as ``max_clock_tree_path``
(about 1.0 ns), so the advance counted it twice. In R11 the tree clocked the
partition pins 2.45 ns ahead of the band's registers at the slow corner. In
R13, with the partition's slews repaired, the top took 830 hold cells after
the tree and 1,350 more at global routing, on the partitions' outputs:

.. code-block:: text

   Startpoint: u_part2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_record_port[2].u_record_port.out_data[34]$_DFFE_PN0P_
      0.026    0.565 ^ u_part2/clk (kpt_part)
      0.610    1.175 v u_part2/record_data[34] (kpt_part)
      0.001    1.480 ^ g_record_port[2].u_record_port.out_data[34]$_DFFE_PN0P_/CLK

Detailed routing of that top did not finish in 10 minutes. The extra advance
was removed, and the top's tree is built with its skew bounded to 0.3 ns. Flat
timing of R15 then found the partitions' registers 0.5 ns after the band's,
and R17 advances the partition pins by 0.45 ns:

.. list-table:: Mean register clock arrival, flat, slow corner (ns)
   :header-rows: 1

   * - Run
     - Top
     - Partitions
     - Flat setup WNS
     - Flat hold WNS, fast
   * - R14
     - 3.19
     - 2.44 to 2.50
     - -1.046
     - -0.185
   * - R15
     - 2.34
     - 2.81 to 2.86
     - +0.327
     - -0.053
   * - R17
     - 2.43
     - 2.26 to 2.36
     - +0.409
     - +0.044

Outline (R14 to R17)
--------------------

The 150.24 um corridor of R10 made the die 3900.48 x 1772.82 um, 2.2:1 where
the requirements ask for 2:1. With a 100.32 um corridor and taller partitions
the die is 3700.80 x 1848.42 um (6.84 mm2, 2.00:1), and both levels routed
without a violation (global routing overflow 1,542 in the partition before
repair, detailed routing 30 s). An 80.16 um corridor failed global routing in
the partition (R16). The partitions' utilization falls below the plan's 62%,
since their width follows the corridor and their height the 2:1 die.

Partition port buffers (R17)
----------------------------

Flat timing of R14 and R15 measured the sample inputs at up to 5.97 ns from
the partition's mean clock arrival against a budget of 3.5 ns. Repair had
replaced each sample port's buffer in the partition, so the pin drove a wire
550 um up to the lane, which the top saw only as the pin's capacitance. The
partition's port buffers are now placed beside their pins after global
placement and their port nets are kept. The same treatment at the top left
long nets over the slew limit and was not kept there.

Results
-------

.. list-table:: Routed levels (flow figures, slow corner, ns)
   :header-rows: 1

   * - Run
     - Level
     - WNS
     - Hold
     - Router DRC
     - Sign-off or flat finding
   * - R11
     - partition
     - 0.738
     - 0.075
     - 0
     - slew 10 pins up to 1.092 ns; gate-level runs failed from a random start
   * - R11
     - top
     - 0.262
     - 0.051
     - 0
     - setup -0.281 ns (``scan_in[3]`` in func), shift hold -0.011 ns
   * - R12
     - top
     - n/r
     - n/r
     - n/r
     - global routing overflow, stopped
   * - R13
     - top
     - n/r
     - n/r
     - n/r
     - 2,180 hold cells, detailed routing stopped
   * - R14
     - partition
     - 0.730
     - 0.075
     - 0
     - whole sign-off: 28 checks pass, gate-level runs fail (bench)
   * - R14
     - top
     - 0.494
     - 0.067
     - 0
     - slack, electrical, clocks and ir pass; flat setup -1.046 ns
   * - R15
     - top
     - 0.982
     - 0.069
     - 0
     - flat setup +0.327 ns, hold -0.053 ns
   * - R16
     - partition
     - n/r
     - n/r
     - n/r
     - global routing overflow at an 80.16 um corridor
   * - R17
     - partition
     - 0.983
     - 0.082
     - 0
     - see the sign-off record
   * - R17
     - top
     - 0.956
     - 0.054
     - 0
     - flat setup +0.409 ns, hold +0.044 ns

Bench from a random start
-------------------------

The partition's gate-level runs of R11 failed in every test from the random
and all-ones start states. The RTL bench failed the same way in Verilator with
``+verilator+rand+reset+2``. A reset that starts low from a random state gives
its flops no edge, so they clear only at the first clock edge, where the
bench's check that ports close at once, the memory models' access check and
the design's assertions judged that state. These now start after the power-up
reset, and every run passes from seeds 1, 2, 3, 7 and 11 and from all ones.

Not done
--------

Flat timing still finds the sample inputs and the scan inputs over their
partition budgets (see the pending list). A top with its port buffers locked
at the pins was tried once and left 40 pins over the slew limit. A shorter
partition that would meet 62% at 2:1 needs a corridor of about 60 um, which
does not route.
