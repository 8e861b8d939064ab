Partition grid on Metal5 and TopMetal1 (R44 to R57)
===================================================

The requirements put the partition's grid on Metal5 and TopMetal1. Up to flow
run R43 the grid over the lane logic was Metal1 rails joined to TopMetal1
stripes by via stacks through Metal2 to Metal5, and Metal5 carried supply only
as the straps on the memories' Metal4 pins. Metal5 stripes over the logic had
been tried and had stopped the grid builder. These runs found why, built the
grid with Metal5 stripes on the rails, and mended what the new layouts
brought out at sign-off: a slew limit on ``scan_mode`` at the top, an antenna
ratio at a memory pin of the partition, the slew of hold cells that the
ECO round in shift added at the top, and hold cells on the top's sample nets
that broke the partition's sample budget in flat timing.

Why the grid builder stopped
----------------------------

The builder was run alone on the floorplan of R43, with Metal5 stripes 2.0 um
wide at a pitch of 37.8 um (VDD and VSS alternating) added to the core grid,
and a connection from Metal5 to TopMetal1 beside the one from Metal1 to
TopMetal1. It stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.8800, 14.9000) - (860.1600, 30.4600) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (2.8800, 33.8000) - (860.1600, 49.3600) on Metal1 for nets: VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Each remaining channel is centred on one rail (y = 22.68 um for the first)
and spans the whole core width. The first VDD stripe lay from y = 22.78 to
24.78 um, over the top 0.12 um of the VDD rail at 22.46 to 22.90 um. The
builder's list of failed vias names the stack from that rail to TopMetal1
under every TopMetal1 stripe of its net:

.. code-block:: text

   violation type: Obstructed - core - Metal1 -> TopMetal1
       srcs: net:VDD
       bbox = (14.2800, 22.4600) - (16.4800, 22.9000) on Layer -

Metal5 runs east to west, as the rails do, so a stripe placed by pitch lies
along a rail. The builder routes its stack from a rail to TopMetal1 through
Metal5 and counts any Metal5 shape in the way as an obstruction, even one of
the rail's own net. Every rail under a stripe was therefore cut off over the
whole width, and the channel repair, which adds straps in a gap of the grid,
had no room in a channel that a stripe already covers. With the stripes
centred on rails of their own net the list named the same stacks.

Two ways to join the stripe to its rail inside the builder were tried and
dropped:

* A connection from Metal1 to Metal5 makes one via where the two shapes
  overlap. A stripe lying on a rail overlaps it along the whole row, so the
  builder drew a single stack 857 um long with 2,091 cuts
  (``via1_2_857280_440_1_2091_410_410`` and its like up to Metal5), a wall
  across every Metal2 and Metal4 track. Where a stripe covered only an edge
  of a rail, the overlap was too narrow for a cut, the builder removed the
  vias (PDN-0195) and the rails were again cut off.
* Splitting the cuts of that connection (7.68 um apart) gave single-cut
  stacks whose Metal2 to Metal4 pads are 0.20 x 0.29 um, 0.058 um2, under the
  kit's minimum area of 0.144 um2 on those layers.

Fix
---

``flow/kpt_part/metal5_stripes.tcl`` runs after the builder. The builder draws
the rails, the TopMetal1 stripes and the stacks from every rail to each
TopMetal1 stripe of its net, as before. The script then lays a Metal5 stripe
on every fifth rail, centred on it and of its net, and copies the builder's
own stack under every TopMetal1 stripe of the other net that crosses the
stripe. Under a TopMetal1 stripe of the same net the builder's stack already
joins rail, Metal5 and TopMetal1. Each stripe then meets its rail every
37.8 um and TopMetal1 of its net every 75.6 um. The floorplan chapter derives
the width and the pitch: the drop budget does not need the stripes, so they
are as narrow as the stacks allow and take 3 of the 45 Metal5 tracks in each
18.9 um. A first form with stripes 1.6 um wide (R44) took 5 tracks.

.. figure:: ../doc/img/kpt_part_grid.png
   :width: 80%

   Supply wires of the routed partition of R55, 120 x 80 um at the centre of
   the core: Metal1 rails, Metal5 stripes on every fifth rail and TopMetal1
   stripes, with the cells below. Signal wires and Metal2 to Metal4 are
   hidden.

The target check gained an item for the grid's layers over the logic, away
from the macros and their straps (``grid_layers``). It gives Metal1, Metal5
and TopMetal1 on the placed and routed partition, misses on the placed
partition of R43 ("no supply stripe on Metal5 over the logic"), and misses in
CI on a copy of the placed partition whose stripes are moved down to Metal4.

The scan_mode net at the top
----------------------------

The first whole sign-off with the new grid (R46) passed the partition and
failed the top's electrical check at every corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer2907/A 1.541 ns (at most 1), u_part2/scan_mode 1.533 ns (at most 1)

An ``sg13g2_inv_1`` drove 0.25 pF of ``scan_mode`` wire from x = 2,775 um to
the partition pin of ``u_part2``, two reset bypass multiplexers and two
inverters, one of them 745 um further east. The same inverter had driven that
net in R43 and passed, so the new partition views only moved the band's cells
enough to show it. The constraints hold ``scan_mode`` constant by case
analysis in every mode but shift, and in the flow's functional mode the
placement estimates gave its nets no wire at all (0.00 pF of wire in
``report_net``), so no repair had seen the load.

The placement hook (``flow/common/placement.tcl``) now lifts the constant,
estimates the wires again, runs one electrical repair and sets the constant
back. R47 ran that repair with a slew margin of 30%, which rebuffered nets
across the whole top. The ``scan_mode`` slew was mended, but the new layout
left 8 register port inputs (``reg_wdata`` and ``reg_addr`` into the bridge's
``ctrl`` half) 0.028 ns short of hold in shift at the fast corner. The ECO
round in shift took them only to +0.01 ns in its own timing, against its
target of 0.13 ns, and undid its second round. Two tries at that round were
dropped: a hold target of 0.2 ns (R48, ``patches/R48-eco-hold-margin-0.2.patch``)
met hold but put hold buffers on the ``raw_in`` stage that broke the slew
(2.447 ns) and capacitance (383.6 fF) limits, and releasing the port buffers
for the round (R49, ``patches/R49-port-buffers-free-in-shift-eco.patch``)
left the same 8 endpoints at +0.01 ns. R50 keeps the repair's stock margin,
so that it finds the ``scan_mode`` nets alone, and sign-off's slack and
electrical checks passed at both levels.

Antenna at a memory pin
-----------------------

The whole sign-off of R50's layouts (R51) failed the partition's antenna
check on one net:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net6907 on Metal4 at g_lane[0].u_lane.u_spectrum.g_256.u_macro/A_BIST_ADDR[2] (ratio 227.14, at most 200.00)

The flow's own check had passed it. Read on the same database, the flow's
router counts a cumulative ratio of 175.83 on Metal4 for that pin, OpenROAD's
check 227.14. The difference is the ratio of 59.13 on Metal2 that OpenROAD
adds for the metal of the memory's own pin. The antenna repair of the flow
now keeps a margin below the ratios where a level sets one, and the partition
sets 30%, which covers such a pin. The flow's tool files hold the margin
(``antenna_margin.tcl``), since it answers a difference between the two
checks.

With the margin at both levels (R52, ``patches/R52-antenna-margin-both-levels.patch``)
and at the partition alone (R53, ``patches/R53-eco-round-without-limits.patch``)
the antenna check passed, but the top failed its electrical check again:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_raw_stage.stage_one[43]$_DFF_P_/D 1.98 ns (at most 1), hold9786/X 1.958 ns (at most 1)

``hold9786`` is an ``sg13g2_buf_1`` that the ECO round in shift put beside a
``raw_in`` port buffer in the south strip, from where it drove 1,485 um of
wire up the channel to its flop. The round repaired hold alone
(``-skip_design``), so nothing mended the load of its own cells, and the
partition's changed views had moved the top enough for it to need hold cells
on the raw stage. The round now mends slew and load as the functional repair
does, with the level's ``ROUTED_MAX_SLEW`` and a 30% margin (R54). Sign-off's
antenna, electrical and slack checks then passed at both levels.

Sample inputs at the top
------------------------

The whole sign-off of R55 passed every check of the sign-off command at both
levels, and flat timing missed one partition port budget in every mode:

.. code-block:: text

   func   sample  input     3.50    76    3.591    3.500    0.126    0.000  u_part1/sample_data[13] slow_1p08V_125C
   MISS budget func sample input: 21 arrivals late, worst 3.591 ns against 3.500 at u_part1/sample_data[13] slow_1p08V_125C

The top's sample ports carry an input delay of 3.2 ns, and the partition's
constraints give its sample pins 3.5 ns, so the wire and port buffer between
them have 0.3 ns. On 21 of the 76 sample nets two ``sg13g2_buf_1`` hold cells
stood between the port buffer and the partition pin (``input2646``,
``hold8967``, ``hold9833`` on ``sample1_data[13]``), one from the hold repair
after the clock tree and one from the ECO round in shift, and took 0.26 ns of
the path at the slow corner. The partition's timing view passes the path with
3.1 ns to spare, so the top's repairs had no reason to leave it alone. Read on
the routed top at the fast corner, the sample pins without hold cells had
0.225 ns of hold slack and those with two had 0.258 ns, so the cells were not
needed for hold at sign-off.

The port buffer hook now keeps, at the top alone, the net from each port
buffer that drives only pins of a partition (``PORT_BLOCK_MASTERS``), as it
already kept the buffer and its net to the port. It kept 79 nets in R56. Flat
timing of R56 then met every budget, with the latest sample input at 3.394 ns
and the earliest at 0.054 ns, and the top's sign-off slack, electrical and
clock checks passed.

Runs
----

R44 is the first form of the stripes, 1.6 um wide, at commit 86b2028 with
``patches/R44-metal5-stripes-1.6um.patch``, the partition alone. R45 is
commit 86b2028 at both levels with the sign-off command's grid, routing,
antenna, power, IR, LVS and DRC checks. R46 is ``SIGNOFF_RECORD=1 make
signoff`` from a clean checkout of commit b50ac54, whose flow is that of
86b2028, so its layouts are R45's. R47 is commit 477d535, R48 and R49 are
R47 with their patches at the top, and R50 is commit a4e7e66, each with
sign-off's slack and electrical checks. R51 is ``SIGNOFF_RECORD=1 make
signoff`` from a clean checkout of a4e7e66, stopped after the partition had
failed. R52 and R53 are commit 2c6d926 with their patches, R54 is 2c6d926,
each with sign-off's antenna, electrical and slack checks. R55 is
``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of 2c6d926, stopped
during its last own checks, and ``make signoff`` on the same
layouts at 2c6d926 (equal database hashes) gave the figures of R55 below. R56
is commit 4945249 with sign-off's slack, electrical and clock checks at the
top and flat timing. R57 is ``SIGNOFF_RECORD=1 make signoff`` from a clean
checkout of 4945249, whose partition is that of R55. All ran the flow at 8
threads.

.. list-table:: Partition, before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R43 (release 1.0)
     - R44 (1.6 um)
     - R55 and R57 (1.0 um)
   * - Metal5 capacity, global router (track edges)
     - 368,845
     - 332,534
     - 348,420
   * - Metal5 and Metal3 used by signals, global route
     - 63,341 and 64,868
     - 57,229 and 71,875
     - 60,129 and 69,257
   * - Global route overflow, first route (tracks)
     - n/r
     - 3
     - 3, and 1 entering detailed routing
   * - Overflow entering detailed routing (tracks)
     - 2
     - n/r
     - 1
   * - Routed setup and hold at the end of the flow (ns)
     - +0.880 / +0.081
     - +0.988 / +0.053
     - +1.080 / +0.093
   * - Sign-off ``grid``, ``antenna``, ``lvs``, ``drc``
     - pass
     - pass
     - pass
   * - Sign-off IR drop, VDD and VSS
     - 0.094% and 0.065%
     - 0.127% and 0.085%
     - 0.101% and 0.070%
   * - Power of the workload run
     - 43.3 mW
     - 45.2 mW
     - 42.8 mW
   * - Sign-off setup and hold, worst of every mode and corner (ns)
     - +0.528 / +0.089
     - not run
     - +1.023 / +0.083

.. list-table:: Top, before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R43 (release 1.0)
     - R46
     - R55
     - R57
   * - Overflow at first route and entering detailed routing (tracks)
     - 202 and 183
     - 191 at first route
     - 157 at first route
     - 157 and 139
   * - Routed setup and hold at the end of the flow (ns)
     - +1.469 / +0.101
     - +0.823 / +0.151
     - +0.998 / +0.151
     - +0.998 / +0.150
   * - Sign-off ``grid``, ``antenna``, ``lvs``, ``drc``
     - pass
     - pass
     - pass
     - pass
   * - Sign-off electrical
     - pass
     - fail (``scan_mode``, 1.541 ns)
     - pass
     - pass
   * - Sign-off IR drop, VDD and VSS
     - 0.399% and 0.443%
     - 0.294% and 0.451%
     - 0.581% and 0.408%
     - 0.581% and 0.407%
   * - Sign-off setup and hold, worst of every mode and corner (ns)
     - +1.311 / +0.087
     - +0.670 / +0.133
     - +1.070 / +0.137
     - +1.070 / +0.138
   * - Flat timing, latest sample input against 3.5 ns
     - 3.408
     - n/r
     - 3.591 (miss)
     - 3.394

The top's drop grew from 0.399% to 0.581% on VDD with the new partition
views and placement, and stays under 40% of the 1.5% allowed. Its worst point
is a clock leaf buffer in the band (``clkbuf_leaf_2_clk``); the cause of the
rise was not traced.

The worst drop of the partition stays at the read data capture flops beside
the 256x64's pin halo, in R43 and after, and moves with the placement and the
power more than with the stripes.

Whole sign-off of R57
---------------------

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 make signoff`` from a clean checkout of
4945249, with an empty home folder, built both levels at 8 threads and took
62 minutes. Its figures are those of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS kpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   15 passed, 0 pending, 0 failed

Flat timing on the extracted parasitics of both levels, and the functional
SRAM paths:

.. code-block:: text

   mode   corner            setup WNS  setup TNS   ends   hold WNS   hold TNS   ends
   func   slow_1p08V_125C       1.022      0.000      0      0.272      0.000      0
   func   fast_1p32V_m40C       2.721      0.000      0      0.083      0.000      0
   shift  fast_1p32V_m40C      16.303      0.000      0      0.083      0.000      0
   func   band    input     4.00   624    2.848    4.000    0.163    0.000  u_part0/cfg_addr[10] slow_1p08V_125C
   func   sample  input     3.50   228    3.394    3.500    0.054    0.000  u_part2/sample_data[13] slow_1p08V_125C
   shift  scan    input    20.00    36   18.687   20.000    0.075    0.000  u_part0/scan_in[1] slow_1p08V_125C
   flat_timing: 0 misses

   corner           in setup  in hold out setup out hold
   slow_1p08V_125C     5.154    0.272    1.495    3.947
   fast_1p32V_m40C     6.683    0.083    5.504    1.391
   sram_paths: 0 misses

The target check gave 61.64% in the partition and 62.87% in the top band on
the routed layouts, with the grid on Metal1, Metal5 and TopMetal1 in the
partition and on Metal1, TopMetal1 and TopMetal2 at the top. The scan shift
simulation passed every chain (3 of 1,865 to 1,866 flops in the partition, 4
of 1,131 to 1,132 at the top), and the BIST map took 5,653 cycles with all 11
macros passing.

What was not checked: the stripes carry almost no current in the workload
run, so the drop does not show what they add, and no run compared the grid
with and without them on one placement. Current density was not judged. The
cause of the ECO round's stall on the register port inputs in R47 was not
found. The flow's antenna margin rests on one net, and other macro pins may
bring more of their own metal.
