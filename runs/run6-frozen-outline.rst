===========================================
Run 6: the frozen outline, routed and ECO'd
===========================================

Run 6 is the frozen RTL on the frozen outline (core 1,824.96 x 1,217.16 um), with the clock
tree of run 5 (sg13g2_buf_16 throughout) and repair after global routing at a 0.5 ns setup
margin.

Its first placement stopped at the placement check::

    Warning: There are 2 unconstrained endpoints.
      regs.config_wdata[11]$_DFF_PN0_/SCD
    FAIL check_setup: There are 2 unconstrained endpoints. regs.config_wdata[11]$_DFF_PN0_/SCD

Timing-driven global placement had upsized that flop to ``sg13g2_sdfrbpq_2`` before the chains
were stitched, and the stitch took only ``sg13g2_sdfrbpq_1``, so chain 6 had 823 flops and one
scan input floated. The stitch now takes every cell with a scan input, and the floorplan
check counts every drive of the scan flop. Placement then reached 50.5% utilization.

After routing, against the extraction scaled to the corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After ``make eco``
   * - setup, slow
     - -0.747 ns, TNS -1.156 ns, 5 endpoints
     - -0.213 ns, 1 endpoint
   * - hold, fast
     - -0.056 ns
     - +0.031 ns

The worst path runs from ``lanes[5].lane.fir_code`` to the enable of that lane's SRAM address
gate, from the lane's slice in the south to the SRAM band. Global-route parasitics had timed it
at +0.40 ns. Stage by stage, its long nets read about half the capacitance at global route that
extraction gives them (0.079 against 0.154 pF on one), and they run on Metal5 across the south
row of SRAMs, where the platform's estimate of 0.086 fF/um is low. A sample of 946 nets showed
no such gap on the other layers (extracted over estimated wire capacitance 0.98 for nets of
0.02 to 0.05 pF). Repair after global routing now estimates Metal5 at 0.171 fF/um.
