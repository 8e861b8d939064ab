Antenna probe of flow run R36
=============================

The partitions' LEF abstract was once expected to carry no antenna data, so
that a net crossing a partition's edge could break the antenna rule in the
merged GDS while the layout tool's own antenna check passed. The kit's
antenna deck would pass most such nets, since it credits a diode on the net
even when only a higher metal joins it to the gate.

What was run
------------

By hand, outside ``make signoff`` and CI, on the merged GDS of flow run R36
(``make signoff`` from a clean checkout of commit 8d21edd):

* a copy of the kit's antenna deck, changed so that a diode counts for a
  layer only when the layers up to that one join it to the gate, and a net
  is never taken as protected as a whole;
* klayout in batch mode, 4 threads, once on ``kpt_part`` (6 minutes) and once
  on ``kpt_top`` with the four partitions and the memories merged
  (13 minutes).

The changed deck is not committed, since it is a copy of the kit's file.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Level
     - Violations
   * - ``kpt_part``
     - 0
   * - ``kpt_top`` (merged)
     - 0

The top of flow run R43 (commit adcff35, whose partition is that of R36) was
probed the same way after its sign-off run: 0 violations in 16 minutes.

The abstract does carry antenna data: ``build/kpt_part/kpt_part.lef`` of R36
gives a gate area on each of its 77 input pins and a diffusion area on each
of its 105 output pins, and the top's flow repairs antennas against them.

What this does not show
-----------------------

The probe was not run on a layout with a known violation, so it has not been
seen to fail. It is not a check of the project and is not repeated by
``make signoff``.
