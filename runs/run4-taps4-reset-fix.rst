==============================================
Run 4: registers feeding gate enables, placed
==============================================

Run 2's check of the reset's timed assertion (``make reset-paths``) found 125 clock-gate
enables that the reset moved up to 3.05 ns after the next edge. The reset net is buffered for
slew only and reaches its far flops over 4 ns after the edge; the reset-to-Q arc and the
decode logic then carry the change past the following edge. A late enable change can cut a
gated clock pulse short, and some of these gates clock registers that drive the SRAM.

The fix is in the RTL: every register in the fan-in of those enables is now reset through its
D input from the synchronized reset, or carries no reset where another register qualifies it
(the specification's Compute reset section lists them). The lane clock gate stays open while
the compute domain is in reset. Run 4 is the same flow as run 2 on that RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - Reset-path setup misses (slow corner)
     - 125, worst -3.05 ns
     - 0, worst +1.53 ns
   * - SRAM clock-gate enables
     - +2.56 ns
     - +2.30 ns
   * - Enable and SRAM pins the reset reaches
     - 232 of 1,171
     - 105 of 1,171
   * - Cells at synthesis
     - 38,523
     - 38,672
   * - Placed cells
     - 36,249
     - 37,088
   * - Utilization
     - 53.6%
     - 54.1%
   * - Setup worst slack, slow corner
     - +1.00 ns
     - +0.99 ns
   * - Flip-flops behind a clock gate
     - 5,729 of 5,807 (98.66%)
     - 5,801 of 5,879 (98.67%)

From ``make reset-paths``::

    max at slow: reset reaches 105 of 1171 enable and SRAM pins, 0 missed
    min at fast: reset reaches 105 of 1171 enable and SRAM pins, 0 missed
    reset paths: 0 failures

The placed cells grew by 839, all tie cells: the kit's only scan flop has a reset pin, and
every flop without a reset gets a tie cell of its own. The scan chains (826 flops on six clk
chains, 824 on the seventh, 99 on ahb_hclk) shift in order, and the four-state reset
simulation passes. The testbench, coverage and mutants pass on this RTL; one mutant, the
removed reset of the MAC stage's slot code, survives, because that register is cleared by its
own clock within one cycle of a reset that lasts at least twelve. ``make formal`` later proved
that no legal reset shows it at the lane's outputs.

The early sign-off groups and the floorplan check pass as in run 2.

.. image:: img/placed.png
   :width: 600
