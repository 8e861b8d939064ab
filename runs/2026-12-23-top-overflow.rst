Top global route overflow: Metal3 reserve and the raw window (R37 to R42)
=========================================================================

Flow run R36 entered detailed routing at the top with 1,822 tracks over the
global router's adjusted capacity (1,783 after the first route). Detailed
routing ended with no violation. These runs looked for the cause and took it
from 1,822 to 183 tracks. Each run is ``make route-kpt_top THREADS=4`` on the
partition of R36, at commit 045bc80 with the patch named (in
``runs/patches/``, for ``git apply`` at that commit), except R41, which is
commit adcff35. R37, with no patch, gave R36's figures to the last digit, so
4 and 8 threads route the top alike.

Where the overflow was
----------------------

The congestion report of R36, summed over 200 x 100 um bins, put almost all
of it on horizontal gcell edges in the band's rows under the event buffer
pair (x = 600 to 1,800 um, y = 1,456 to 1,600 um) and about 110 tracks in the
south strip beside the raw window (x = 1,600 to 1,900 um, y = 0 to 15 um).
The final congestion table had 1,137 on Metal3, 384 on Metal5 and 216 on
TopMetal1.

* In the band, the buses between the event buffer's per-bit logic, which
  follows the memories' pins along 1,570 um of edge, and the logic east of
  the pair (merge, record ports, configuration master) cross the rows under
  the memories. About 500 nets cross x = 1,200 um, traced through buffers to
  their logical ends: 126 inside the event buffer, 146 more from it to the
  event port and the top's glue, 54 of record port 0 and 70 of the
  configuration bus of ``u_part0``. The memories block Metal1 to Metal4, so
  above y = 1,594 um only Metal5 runs east and west, and in the rows the
  global router keeps half of Metal3 in reserve.
* In the south strip, the 66 ``raw_in`` pins stood within 35 um of the
  channel, while their port buffers fill the 400 um raw window. Each wire ran
  from its pin out to its buffer and back to the channel, twice through the
  strip's two gcell rows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Change
     - Overflow, first route
     - Routed WNS / hold (ns)
     - Router DRC
   * - R37
     - none (R36 at 4 threads)
     - 1,783
     - +1.440 / +0.131
     - 0
   * - R38
     - event buffer pair about the centre line with a 120 um gap for the
       north pins, summed spectrum at the west end
       (``R38-event-pair-about-centre.patch``)
     - 20,089
     - +1.396 / +0.110
     - 0
   * - R39
     - Metal3 reserve 0.3 at the top (``R39-top-metal3-reserve.patch``)
     - 222
     - +1.416 / +0.128
     - 0
   * - R40
     - ``raw_in`` pins over the 400 um raw window
       (``R40-raw-in-pins-spread.patch``)
     - 1,772
     - +0.742 / +0.106
     - 0
   * - R41
     - R39 and R40 together (commit adcff35)
     - 202
     - +1.469 / +0.101
     - 0
   * - R42
     - R41 with the placer's timing-driven buffers kept virtual
       (``R42-placement-buffers-virtual.patch``)
     - 236
     - +1.237 / +0.130
     - 0

R38 moved the logic that stood east of the pair (merge, configuration,
bridge, registers) into the band's free part at the east end, and every bus
from it to the partitions and to the pair's pins then ran under the east
memory: 15,151 tracks on Metal3 alone. It was dropped.

R39 showed that the band's overflow was the Metal3 reserve's. The reserve of
0.5 halves the partition's detailed routing time, where Metal2 and Metal3
pin access binds; the top's detailed routing takes about 20 s at 0.5 and at
0.3 alike, so the top gains nothing from it. The partition keeps 0.5. R40
alone changed little, because at 0.5 the band's overflow hid the strip's
relief; together with R39 the strip fell from 142 tracks to 7.

R42 tested the 3,700 ``rebuffer`` cells that the timing-driven placer leaves
at the top. Kept virtual, they came back in the repairs after placement
(1,335 ``rebuffer`` and 637 hold cells at global route against 3,931 and
355), and the overflow did not fall. It was dropped.

R41 went on to sign-off. Its global route ends 183 tracks over the adjusted
capacity on 182 gcell edges, all with free tracks. The sign-off command's
slack, electrical, clock and crossing checks at the top passed on it (setup
+1.311 ns, hold +0.087 ns), and flat timing on those parasitics and the
partition's of R36 gave setup +0.527 ns and hold +0.069 ns in every mode and
corner, every partition budget met (latest sample input 3.408 ns against
3.5).

What is open
------------

The 183 tracks stand on horizontal and upright edges of the band's rows
under the event buffer pair and at the memories' pin edges, one or two
tracks an edge. No change that could be
justified from the congestion map was left to try short of moving logic out
of the band's rows under the memories, which the band's height (128 um of
rows under them, set by the outline) does not allow.
