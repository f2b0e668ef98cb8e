=======================================
Run 3: four taps through routing to GDS
=======================================

Run 3 took the run 2 netlist and floorplan on through the clock tree, routing, fill and GDS
with the flow as committed in 1a30807, to see what the routed design would have to overcome.
No sign-off run was made on it, and its figures are the flow's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Other figures
   * - clock tree and repair
     - (the stage report shows slack before the repair hook)
     - 1,318 hold buffers
   * - global route
     - 0 / 0, worst +0.18
     - no overflow
   * - detailed route
     -
     - 0 violations after 19 minutes, 2.11 m of wire, no antenna violations
   * - final, extracted
     - -0.35 / -0.52
     - hold worst -0.04 ns; clk minimum period 8.67 ns; 60% utilization with repair cells

From the final report::

    finish report_tns
    tns max -0.52
    finish report_wns
    wns max -0.35
    clk period_min = 8.67 fmax = 115.34

Two things stand out, and later runs took both up. The tree builder put 360
``sg13g2_buf_16`` delay buffers (``delaybuf_*_clk``) on the clk tree, which add about 2 ns of
insertion ahead of the registers and show at the head of the worst paths. The worst setup
path runs from the reset synchronizer to a recovery check, which ties in with the open reset
item of run 2. The reset-path check, the scan shift and the gate count were not run on this
database.
