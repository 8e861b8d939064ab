Memory read data: buffers from a load limit
===========================================

In R4 every memory's ``A_DOUT`` pin drove a buffer, and the buffer drove the
capture flop of the wrapper (128 pins in the partition, 192 at the top). The
specification wants the read data captured at the pins with no logic in
between, and the 512x64's read path, the top's worst, had 0.39 ns of slack.

The cause is the memories' Liberty. ``A_DOUT`` has ``max_capacitance :
"6.4e-14"`` in a library whose capacitance unit is 1 pF, a limit of 64 aF that
no wire meets, so repair buffered every net and still reported it:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 192 driver(s),
     such as u_event_buffer.g_macro\[0\].u_sram.g_512.u_macro/A_DOUT[32].

Without buffers, the capture flops were also free to drift towards their
readers: in the partition, one stood 707 um (Manhattan) from its pin.

Fix
---

After the macros are placed, the ``A_DOUT`` nets are marked do-not-touch, so
no step buffers them, and each memory's capture flops are held in a region four
rows deep beyond the halo of its pin edge. The scan swap keeps the group of a
flop that it replaces. The load limit itself stays in the Liberty, so the
sign-off command's electrical check will see these pins. It needs them listed
as macro pins held to the constraints' limits.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R4 part
     - R5 part
     - R4 top
     - R5 top
   * - Buffers on ``A_DOUT``
     - 128
     - 0
     - 192
     - 0
   * - Farthest capture flop from its pin (um)
     - 707
     - 238
     - 42
     - 39
   * - Worst read path slack (ns)
     - n/r
     - 1.88
     - 0.39
     - 0.67
   * - WNS (ns)
     - 1.017
     - 0.839
     - 0.388
     - 0.670

The partition's WNS fell because its worst path is now the first stage of the
covariance multiplier (``u_mul_cov``, ``b_q`` to ``high_q``, 32 cells in
6.57 ns), which the new placement put under more strain. It is not a read path.

Unchecked
---------

Read path slack is at placement, with ideal clocks. The clock advance of the
memories after the clock tree and the wires of the router are not in it. The
partition's read path slack of R4 was not recorded.
