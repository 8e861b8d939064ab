Top placement: logic in the south strip
=======================================

The first placement of the top (R2) missed setup by 1.82 ns, while the
partition met it with 0.58 ns to spare. Every failing path started or ended in
the BIST controller:

.. code-block:: text

   u_bist_ctrl.state[1]$_DFFE_PN0P_/D     7.39    9.22   -1.82 (VIOLATED)
   u_bist_ctrl.state[2]$_DFFE_PN0P_/D     7.40    9.20   -1.80 (VIOLATED)
   u_bist_ctrl.wait_count[1]$_DFFE_PN0P_/D 7.41   9.01   -1.60 (VIOLATED)
   scan_out[0] (output)                   5.76    6.89   -1.13 (VIOLATED)

     0.310    5.501    4.162    6.828 v _24020_/Y (sg13g2_nand4_1)

The flops that take the partitions' ``bist_done`` (``u_bist_ctrl.part_done_in``)
and the NAND of them stood at y = 11 um, in the 16 um strip below the
partitions, while the controller stood in the band at y = 1500 um. The strip
was left open for the port buffers of the samples and of ``raw_in``, and the
placer used it for logic that is pulled between the south pins (``clk``,
``rst_n``) and the band. A 4-input NAND then drove 0.31 pF up the channel with
a slew of 5.5 ns, which the repair after placement did not mend. The run had
666 cells in that strip.

Fix
---

The south strip is now blocked except for a 60 um window below each
partition's sample pins and an 80 um window below the channel between
``u_part1`` and ``u_part2``, and the top's sample ports are held to those
windows. The partition's sample pins were moved to a 40 um span below its
corridor, so that each window is short. Setup repair now runs after the
repair of slews and loads at placement, in both levels, since the long wires
of the band are known only then.

The channels were first 30.24 um, as the macro placer snaps the partitions to
the site grid; they are now set to 29.76 um (62 sites), within the limit of
30 um. The top band was two rows short of 64% in R3 (65.9%). It gained two
rows and gave one back, and ends at 320.20 um.

.. list-table:: Top level at placement
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Utilization
     - Target check
   * - R2, strip open
     - -1.824
     - -11.129
     - 63.2%
     - not run
   * - R3, windows and setup repair
     - 0.475
     - 0.000
     - 65.9%
     - utilization, two channels
   * - R4, band and channels set
     - 0.388
     - 0.000
     - 63.7%
     - passes

The worst paths of R4 are the summed spectrum's and the event buffer's read
paths from ``A_DOUT`` to the capture flop at the 512x64 pins (slack 0.39 ns)
and the event output flops (0.47 ns). The read path has no logic, so its slack
depends on the memories' clock advance after the clock tree.

Unchecked
---------

Setup was read with ideal clocks and estimated wires, and hold was not
repaired. The windows hold the port buffers, but whether their wires to the
partitions' pins route through the channel was not checked, since no routing
was run.
