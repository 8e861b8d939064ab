Cell growth, overflow and the outline of release 2.0 (R65 to R72)
==================================================================

Flow run R64 signed off the rebuilt lane with utilization after routing of
63.49% in the partition and 67.05% in the band, above the accepted ranges of
59% to 63% and 61% to 65%, while placement met them. The cells grew by 2.8%
and 6.2% after placement, and the top entered detailed routing over the global
router's capacity. These runs find what the growth is, remove what had a cause
in the flow's settings, route the top's hot spots away at their causes, and
solve the outlines again for both stages within the die area goals of the
specification's limits (800,000 um2 for the partition, 4,560,000 um2 for the
die). Every run is ``make flow route`` at 8 threads.

Growth by class
---------------

``make cell-growth`` (``scripts/cell_growth.py``) writes each level's DEF after
the clock tree, global routing and detailed routing and sorts the cells added
and removed at each stage by their name class, with the area that resizing
changed and the pins that each stage's hold cells serve. On R64's layouts
(rebuilt at the same commit, same figures):

.. list-table:: Growth after placement by class (um2)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Class
     - Partition R64
     - Partition R71
     - Top R64
     - Top R71
   * - Placed cell area
     - 383,495
     - 383,885
     - 417,359
     - 418,107
   * - Clock tree buffers and inverters
     - +9,814
     - +9,760
     - +11,149
     - +13,065
   * - Hold cells
     - +742
     - +1,678
     - +13,012
     - +1,484
   * - Slew, load and fanout repair
     - +412
     - +608
     - +1,568
     - +3,657
   * - Setup repair (added less removed)
     - -274
     - +488
     - -517
     - -706
   * - Resizing
     - +181
     - -1,411
     - +781
     - +484
   * - Antenna diodes
     - 0
     - 0
     - +136
     - +38
   * - Others removed by repair
     - -288
     - -241
     - -71
     - -65
   * - Routed cell area
     - 394,082 (+2.76%)
     - 394,768 (+2.83%)
     - 443,419 (+6.24%)
     - 436,064 (+4.29%)

The port buffers are inserted before placement ends and do not grow. The
top's hold cells were the cause of its growth. Of R64's 1,373 hold cells, 546
came from the repair at global routing, whose margin of 0.1 ns
(``HOLD_SLACK_MARGIN``) put about six cells on each of 96 endpoints that
already had 0.065 ns or more, the registers that take the partitions' record
and configuration read data into the band:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.1 -repair_tns 100 -skip_placing_again -verbose
   [INFO RSZ-0046] Found 96 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.065 |   0.000 | g_record_port\[1\].u_record_port.out_data\[8\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 546 hold buffers.

Another 764 came from the ECO round in shift, whose margin of 0.13 ns
(``ECO_HOLD_MARGIN``) was set for the register port's inputs, which flat
timing sees up to 0.1 ns earlier than the top's own timing, and acted on the
whole top. 475 of them served the 512x64's ``A_BM`` and ``A_DIN`` pins, which
had met hold in the functional repair on extracted wires. Before any repair,
after the clock tree, no hold path was closer than 0.02 ns in the partition
and 0.08 ns at the top.

Both levels' hold repair now keeps 0.05 ns, the margin of the repair on
extracted wires, and the ECO round times the register port's inputs 0.1 ns
earlier (``EARLY_INPUTS``, ``EARLY_INPUT_NS``) with the stock margin for the
rest. R71's top has 156 hold cells, and the pins they serve are mostly the
bridge's register port half (66) and the registers that take the partitions'
record and read data (56). The partition's 232 lie mostly on paths to the
memories' ``A_DIN`` pins and to the configuration bus's input registers. The
0.9 ns
memory clock advance stays. At the fast corner it comes to about 0.35 ns (a
512x64's clock pin at 0.713 ns against 1.064 ns at the flop that drives its
``A_DIN``), against an input hold of 0.35 to 0.39 ns in the macro's view, so
the inputs keep only 0.03 to 0.16 ns after it and would need delay cells on
every data and mask pin without it. The read data paths that the advance
makes shorter keep 1.4 ns of hold or more (flat SRAM path check on R71: 1.776
to 1.818 ns at the 512x64, 1.409 to 1.417 ns in the partition), so it costs
no hold cell there.

The clock tree is most of the rest at both levels (2.5% in the partition
and 3.1% at the top in R71) and varied between 9,760 and 13,065 um2 from run
to run. At the top the wider die of R71 also took 454 buffers on long band
nets at global routing (3,522 um2), against 121 to 152 in the earlier runs. In R66, with the partition placed at a density of 0.65, the
partition's views doubled the top's leaf buffers (1,085 against 578) and its
tree grew to 15,656 um2.

Global route overflow
---------------------

R64's top entered detailed routing with 27 tracks over the adjusted capacity
on 24 gcell edges, after 41 on 34 at the end of its first global route. The
congestion report put them in three places, each read with the nets through
it:

- The south strip west of the channel between ``u_part1`` and ``u_part2``,
  horizontal, on the ``raw_in`` nets. The pin placer had packed all 66
  ``raw_in`` pins within 77 um of the channel (x = 1457.76 to 1534.56 um),
  while their port buffers stood from x = 1398.72 to 1610.88 um, so each wire
  ran out to its buffer and back. The pins are now placed one by one in bit
  order, 5.76 um apart over the raw window, with each buffer above its pin.
- The channel's last row of gcells below the band (y = 1116.0 to 1123.2 um),
  vertical, 15 tracks over five edges, on the raw bus, its port buffers'
  nets and the clock's root. The band's Metal2 reserve started at the band's
  edge (y = 1122.66 um), inside that row, so the router took 65% of the
  channel's Metal2 there, where the wires turn into the band. The reserve now
  starts at the first row wholly in the band.
- The last column of gcells at the east edge, vertical, one track over on 11
  edges, on the register port and scan nets. The 119 pins stood at 0.84 um,
  packed at both ends of their stretch. They are now spread over it
  (1.47 um), and the reserve leaves out that column, which holds their port
  buffers and little else.

.. list-table:: Overflow over the global router's adjusted capacity (tracks on gcell edges)
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Partition, first route and entering detailed routing
     - Top, first route and entering detailed routing
   * - R64
     - 5 on 5, 5 on 5
     - 31 on 25, 27 on 24
   * - R65 (hold margins, pins, reserve from the band's first row)
     - 4 on 4, 2 on 2
     - 5 on 5, 2 on 2
   * - R69 (reserve without the east column, partition inset 2.40 um)
     - 12 on 10, 4 on 4
     - 1 on 1, 3 on 3
   * - R71 (outline as built, scan inputs timed earlier in shift)
     - 11 on 11, 6 on 6
     - 6 on 6, 6 on 6

What remains is one track an edge: in the partition in the lane core's
datapath, where the busiest gcells hold 103% to 105% of what detailed routing
fills, and at the top in the band's lowest rows, where the configuration
and record buses meet the partitions' north pins, and below the event
buffer pair. Every such edge has free tracks, and
detailed routing ends with no violation at both levels. The partition at a
placement density of 0.65 (R66) kept its busiest gcells at 105% and routed
0.8% more cell area than at 0.70 in the same outline (R67), so 0.70 stays.
R68's outline moved the top's hot spots into the band (29 tracks on 25 edges
at the first route), which shows how far these one-track figures follow the
placement.

Outline
-------

The outline must leave both the placed and the routed utilization in range,
so its free area lies between the routed cell area over the upper bound and
the placed area over the lower bound (floorplan chapter, section Sizing).

.. list-table:: Outlines tried, utilization after placement and after routing
   :header-rows: 1
   :widths: 14 30 14 30 12

   * - Run
     - Partition
     - Placed, routed
     - Die
     - Placed, routed
   * - R65
     - 718.08 x 1103.76 um, inset 2.88 um
     - 61.8%, 63.3%
     - 3001.92 x 1504.44 um
     - 63.1%, 65.7%
   * - R67
     - 718.08 x 1111.32 um, inset 2.88 um
     - 61.3%, 63.0% (63.04)
     - 3001.92 x 1515.78 um
     - 62.2%, 64.6%
   * - R68
     - 717.12 x 1115.10 um, inset 2.88 um
     - 61.2%, 63.3%
     - 2998.08 x 1519.56 um
     - 62.2%, 65.1%
   * - R69
     - 718.08 x 1111.32 um, inset 2.40 um
     - 61.2%, 62.8%
     - 3001.92 x 1515.78 um (1.980)
     - 62.1%, 64.5%
   * - R71
     - 724.32 x 1103.76 um, inset 2.40 um
     - 61.1%, 62.8%
     - 3017.28 x 1508.22 um (2.0006)
     - 61.6%, 64.3%

R69 met both stages at a ratio of 1.980, with the partition the tallest
outline that the die area goal allowed at 718.08 um. A review of the floorplan
chapter, given only the requirements and the chapter, showed that the goal
allows a wider partition, and that at 290 rows a partition of 724.32 um
(799,475 um2) makes a die of exactly 2:1 with edge strips of 12.48 um and
1,447 um2 more free area in the partition (design review, section Review of
the outline of release 2.0). R71 is that outline, and it is the outline as
built. The partition's routed figure holds while its growth stays below
3.16%, and the band's while the top's stays below 5.5%.

R71 at sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) and the project's flat timing and SRAM path checks on
those outputs:

.. code-block:: text

   kpt_part: PASS electrical 28 of 28, PASS slack 63 of 63, setup_slack_ns=0.64552 hold_slack_ns=0.083342
   kpt_top:  PASS electrical 28 of 28, PASS slack 69 of 69, setup_slack_ns=1.4536 hold_slack_ns=0.068289
   flat_timing: setup +0.645 ns, hold +0.068 ns, latest sample input 3.425 ns against 3.5, 0 misses
   sram_paths: read setup +1.488 ns, input hold +0.068 ns, 0 misses

In R69 flat timing's worst hold was +0.031 ns in shift at the fast corner,
from ``scan_in[15]`` into the ``ctrl_clk`` reset synchronizer's first stage.
Flat timing counts that input from the mean clock arrival of the whole die,
which the partitions bring earlier, as for the register port's inputs, so
the ECO round in shift now times the scan inputs 0.1 ns earlier as well. In
R71 the worst flat hold is +0.068 ns.

A record run of R69's commit (R70) was stopped in the partition's sign-off
when the review's outline was taken up.

Whole sign-off of the outline as built
--------------------------------------

Flow run R72 is ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 make signoff`` from a clean
checkout of commit 18137e1 with an empty home folder. It rebuilt R71's
layouts bit for bit (the final DEF files are equal), took 55 minutes, and
renewed ``runs/signoff.csv`` and the scan chain list:

.. code-block:: text

   SIGNOFF PASS kpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   15 passed, 0 pending, 0 failed

.. list-table:: Sign-off figures, R72 against R64
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R72
     - R64
   * - Partition setup, hold (ns)
     - +0.646, +0.083
     - +0.584, +0.083
   * - Top setup, hold (ns)
     - +1.454, +0.068
     - +1.037, +0.112
   * - Partition, die (um2)
     - 799,475, 4,550,722
     - 792,588, 4,516,209
   * - Cell area, partition and top (um2)
     - 394,768, 436,064
     - 394,082, 443,419
   * - Utilization after routing, partition and band
     - 62.80%, 64.27%
     - 63.49%, 67.05%
   * - Power, partition and top (mW)
     - 14.7, 92.5
     - 14.7, 91.9
   * - IR drop, partition and top (worst rail)
     - 0.119%, 0.497%
     - 0.093%, 0.515%
   * - Mutants caught, partition and top
     - 28 of 30, 28 of 30
     - 28 of 30, 28 of 30

The project's checks all passed: flat timing (setup +0.645 ns, hold
+0.068 ns, latest sample input 3.425 ns against 3.5), the SRAM paths (read
setup +1.488 ns, input hold +0.068 ns), the scan shift of all 16 chains, the
four-state and count wrap runs, the targets on the routed layouts, the BIST
map (5,653 cycles), the views and the scan list. The sign-off command's DRC
ran the kit's extra rules at both levels (a record run is not a release)
and notes that metal density was not checked.

What was not done: no run compared the tree with a smaller memory clock
advance, since the inputs' hold after it is already small at the fast corner.
The remaining overflow was not driven to zero.
