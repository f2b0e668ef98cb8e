=============================================
Run 8: a sg13g2_buf_4 trunk and delay buffers
=============================================

Run 8 is run 6 with the tree's root buffer set to ``sg13g2_buf_4`` (``-root_buf``), which the
tree builder also uses for its trunk, its branch buffers and the delay buffers that balance
the gated branches. Leaf clusters keep ``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
   * - power at slow: full, partial, idle
     - 32.73, 14.43 (44.1%), 4.07 mW (12.4%): both ratios met
   * - clock arrival at the registers, slow, 10th to 90th percentile
     - 3.34 to 3.96 ns (sg13g2_buf_16 tree: 3.24 to 3.49 ns)
   * - hold buffers after the tree
     - 1,386
   * - setup, slow, after ``make eco``
     - -0.688 ns, one endpoint (the lane 5 SRAM address gate)
   * - hold, after ``make eco``
     - +0.036 ns
   * - sign-off ``clocks``
     - port skew met; clock-pin slew 171 ps at typical on 14 pins, against 150 ps
   * - sign-off ``electrical``
     - 5 data pins over the slow slew limit (2.756 against 2.507 ns)

The slew misses are at registers behind a gate whose branch buffer is now a sg13g2_buf_4
driving the leaf's wire. Buffers that drive register clock pins are therefore set back to
sg13g2_buf_16 after the tree (``flow/clock_leaves.tcl``). Run 8's ECO stopped on a line of its
script that was edited while it ran; its database had been written, and the remaining steps
were run by hand.
