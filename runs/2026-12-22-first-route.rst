First route: the partition's corridor and the memory clock advance
==================================================================

Both levels were taken from their placed databases through the clock tree,
global and detailed routing, fill cells and the GDS with ``make route-LEVEL``
(R8 to R10), at 8 ns at the slow corner with 5% derates. The partition came
first, and the top then read views written from the routed partition. Each run
used 6 threads, or 3 where two ran side by side. The runs were made on a
branch whose settings commit d2a9f6c holds, with the corridor at 60 um (R8),
204 um (R9) and 150.24 um (R10).

The tree is built with clusters of 8 sinks, the fanout limit of the cell
library. The clock pins of the memories (``A_CLK`` and ``A_BIST_CLK``) are
given a latency of -0.9 ns before the tree is built, and the tree builder
builds it as skew. After the tree the constraints are read again with the tree
marked as built, so that the port budgets follow its latency, and only then is
timing repaired, with a hold margin of 0.1 ns. Detailed routing is followed by
a repair on extracted wires. Fill cells are the plain ones, without decap.

Partition corridor
------------------

The partition as placed (60 um corridor, die 852.48 um wide) failed global
routing. About 650 nets must leave the lane band between the two memories,
where the router counted about 330 tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           93564         42934           45.89%             0 / 12 / 3413
   Metal3          164856         76317           46.29%             9 /  0 / 1245
   Metal4          271873        106466           39.16%             0 /  4 / 1846
   Metal5          298938         95058           31.80%             3 /  0 / 388
   [ERROR GRT-0116] Global routing finished with congestion.

The memories span 784 um of the core and obstruct Metal1 to Metal3 entirely
and most of Metal4, so every wire between the lane band and the north and
south strips climbs through the corridor or the narrow Metal4 gaps over the
memories. Forced on with congestion allowed, detailed routing swung between
2,638 and 5,406 violations for 11 passes (7 minutes) and was stopped.

The corridor was widened to 204 um (die 996.48 um) and then to 150.24 um (die
942.72 um). Both routed without a violation, in six and seven passes. The 204
um corridor makes the top 4115.52 x 1772.82 um (7.30 mm2), over the 7 mm2
limit. The 150.24 um corridor makes it 3900.48 x 1772.82 um (6.91 mm2), and
is the one now set.

Memory clock advance
--------------------

In R9 the registers' clock arrived at 0.66 to 1.58 ns and the state memory's
at 0.53 ns, so the memories lead the registers that feed them by about 0.9 to
1.1 ns. The clock skew report of the routed partition shows it:

.. code-block:: text

   Clock clk
      1.63 source latency g_lane[0].u_lane.u_state.din_q[27]$_SDFF_PP0_/CLK ^
     -0.53 target latency g_lane[0].u_lane.u_state.g_64.u_macro/A_CLK ^
      0.24 clock uncertainty
     -0.04 CRPR
   --------------
      1.30 setup skew

Hold at the memory inputs was then repaired with 83 buffers in the partition
and 146 at the top. Sign-off timing reads hold slack of 0.036 to 0.075 ns on
the routed partitions in every mode and corner, and the pending row for the
partition's hold now matches nothing.

Slew limit
----------

Sign-off extraction reads long nets' slews about 10% over the flow's own
figures. The first routed partition broke the 1 ns limit at 34 pins (output
buffers of ``record_data`` on the north edge, up to 1.28 ns) while the flow
reported 10 small misses. A repair on extracted wires after detailed routing
took the flow's count to 0 and sign-off's to 8 or 9 pins, up to 1.10 ns. The
limit is still broken.

Top
---

Views of the placed partition are written without a tree. The top's tree
built on them had a latency of 4.7 to 5.6 ns with a slew of 5.8 ns at a
register, and setup missed by 3.43 ns after the tree. The cause was not
traced further. Views of the routed partition gave a tree of 0.93 to 2.53 ns, which
includes the partition's own insertion delay. The top routed without a
violation in eleven passes, and the repair's changes were routed clean again.
Setup missed by 0.65 ns after detailed routing, and the repair on extracted
wires brought it to +0.07 ns.

A slew margin of 30% in the repair at global routing, tried on the 4115.52 um
die, added about 1,170 buffers there and failed global routing (GRT-0232, an
overflow of 47,768). The top runs without that margin.

.. list-table:: Routed levels (flow figures, slow corner; sign-off in the last two columns)
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 9 9

   * - Run
     - WNS after tree (ns)
     - Hold after tree (ns)
     - Overflow
     - Router DRC
     - WNS final (ns)
     - Hold final (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - R8 partition, 60 um corridor
     - 0.70
     - 0.10
     - 6,892
     - 3,595 (stopped)
     - n/r
     - n/r
     - not run
     - not run
   * - R9 partition, 204 um corridor
     - 0.52
     - 0.10
     - 2,022
     - 0
     - 0.354
     - 0.071
     - 0.322
     - 0.061
   * - R10 partition, 150.24 um corridor
     - 0.81
     - 0.10
     - 3,857
     - 0
     - 0.144
     - 0.063
     - -0.146
     - 0.036
   * - R10 top, views of R10 partition
     - 0.84
     - 0.10
     - 16,431
     - 0
     - 0.070
     - 0.054
     - -0.529
     - -0.057

Overflow is the global router's total over all layers. Sign-off ran the
placement, grid, macros, routing, electrical and slack checks. R9 passed all
but the slew limit and the stale pending row for hold. R10's partition also
missed recovery and setup by up to 0.146 ns, from ``reset_stage`` into the
multiplier registers and on paths through ``u_mul_cov``, where the flow read
+0.144 ns. The repair at global routing aims at a setup margin of 0, so sign-
off's extraction can take that slack away.

Steps took, in seconds (R10):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Tree
     - Global route
     - Detailed route
     - Fill cells
     - Final report and GDS
   * - ``kpt_part``
     - 14
     - 15
     - 82
     - 1
     - 10
   * - ``kpt_top``
     - 12
     - 32
     - 91
     - 1
     - 14

Top sign-off
------------

Placement, grid, macros and routing passed at the top. Electrical failed on
load at 19 of the summed spectrum memory's ``A_DOUT`` pins (up to 155 fF at
the slow corner, against 64 fF) and on slew at 2 pins (up to 1.18 ns). Slack
failed in three ways:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.52863 ns (at least 0), sample1_data[11] to u_part1/sample_data[11]; 8 of 9806 endpoints miss
   fail min_period/func/slow_1p08V_125C: -0.68427 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.056741 ns (at least 0), scan_in[13] to u_bridge.u_ctrl_half.addr_port[14]$_DFF_PN0_/SCD; 30 of 9794 endpoints miss

The sample inputs are budgeted from the mean clock arrival of the top's
registers, which is 3.1 ns behind a tree of 17 levels that waits for the
partitions' own insertion delay. Their paths then cross most of the die height
to the partitions' pins. The minimum period comes from the partition's
timing views, which were written with estimated wires, not extracted ones. The
``A_DOUT`` loads show that the summed spectrum's capture registers do not sit
at its pins.

Not done
--------

A build of both levels from scratch at the final settings gave the same
figures as R10. ``make check-targets``, ``make check-flow`` and the equivalence
checks were not run on the routed levels.

No antenna diode was placed beside the partitions' inputs at the top, and the
stricter antenna deck was not run. The flow's ``check_antennas`` found no
violation at either level, but it does not see the partition's gates. The
antenna, drc, lvs, power and ir checks of sign-off were not run. At the top
``ctrl_clk`` has a single sink, the clock mux, and its domain's tree was not
examined. The placement targets, the pictures and the documents still describe
the 60 um corridor.
