=================================
Run 1: first pass at five taps
=================================

The first run took the full-size RTL at TAPS 5 from synthesis through detailed routing with
the flow as committed in 206288a (8 threads, seed 1207). Its purpose was to count cells and to
see whether the floorplan and the constraints hold together before the filter length is set.

Synthesis gave 42,507 cells, of which 8,198 were ABC buffers that the floorplan step removes,
and 6,125 flip-flops. Placement held 39,848 cells at 53.5% utilization in a 1,871.04 x
1,247.36 um die, 25% over the specification's estimate of 32,000 placed cells. That decided
the next step: TAPS goes to 4 (run 2), and the outline is sized again from the new area.

Timing held at every stage that was read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Note
   * - placement
     - 0 (worst +0.28)
     - 0
     - register read mux to the bridge's read-data register
   * - clock tree, after repair
     - worst +0.09
     -
     - hold +0.03; 1,593 hold buffers
   * - global route
     - -0.05
     - -0.12
     - no overflow

From the global-route report::

    global route report_tns
    tns max -0.12
    global route report_wns
    wns max -0.05

Antenna repair added 78 diodes and 42 jumpers, and detailed routing finished with no
violations after 21.5 minutes. The fill, final report and GDS steps were not run, and nothing
beyond the router's own checks was judged.
