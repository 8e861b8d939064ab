Outline after the RTL took one lane
===================================

After the first synthesis the flow set ``LANES = 1`` for synthesis, and the RTL
then made one lane its default and left out the merge of a one-lane partition
(commits c7fd907 and 2b1d260). The flow now takes the lane count from the RTL.
The partition shrank from 34,296 to 33,282 cells (5,828 to 5,596 flops), and
its placement at commit 29b3f32 stood at 60.1% of its free area, inside the
accepted range but below the target of 62%.

The outline was solved again (R6). The partition is now as narrow as the plan
allows (the macro, its 2 um halo and the 60 um corridor) and ten rows shorter,
which also brings the die to 2:1. The top band keeps its area and grows by
3.8 um as the die narrows.

.. list-table:: Outline before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 29b3f32
     - a07298a (R6)
   * - Partition (um)
     - 862.56 x 1447.74
     - 852.48 x 1425.06
   * - Die (um)
     - 3580.32 x 1791.72
     - 3539.52 x 1772.82
   * - Die area, ratio
     - 6.41 mm2, 2.00
     - 6.28 mm2, 2.00
   * - Partition utilization
     - 60.1%
     - 61.9%
   * - Top utilization
     - 63.3%
     - 63.3%
   * - Partition WNS (ns)
     - 0.958
     - 0.524
   * - Top WNS (ns)
     - 0.610
     - 0.670

The partition's WNS fell with the narrower core. Its worst path is still the
first stage of the covariance multiplier (``u_mul_cov``, ``b_q`` to
``high_q``), now at 0.52 ns, so the lane's multipliers are the first place to
look if the clock tree or routing take more than that.

Both placed netlists were proved equal to the RTL with the scan enable held low
(``make equivalence``), and the target check passes on both levels.

Unchecked
---------

Timing is at placement with ideal clocks. The run at commit 29b3f32 had the RTL
of one lane and the outline of R5; it is not a row of the run table.
