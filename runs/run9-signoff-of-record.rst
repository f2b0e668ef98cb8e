=====================================================
Run 9: the frozen design through sign-off, of record
=====================================================

Run 9 is the frozen RTL on the frozen outline with every change that runs 5 to 8 called for:
the sg13g2_buf_4 trunk with sg13g2_buf_16 leaves, the split of clock nets over eight loads,
the early SRAM clocks, the rst_n delay cell, the SRAM antenna diodes, the calibrated Metal5
estimate at global route, and ``make eco``. It reuses run 6's synthesis and placement, whose
inputs are unchanged, and was built with ``make final`` on 8 threads and judged with
``make signoff RECORD=1``.

The flow's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and repair
     - 308 delay buffers (sg13g2_buf_4); SRAM clocks 0.67 to 1.14 ns earlier, 0.62 to 0.81 ns
       ahead of their capture registers; three clock nets split; 1,099 leaf buffers set to
       sg13g2_buf_16; 1,460 hold buffers; 1,122 SRAM antenna diodes
   * - Global route
     - no overflow; Metal2 44.9%, Metal3 40.4%, Metal4 12.6%, Metal5 10.6% used; repair left the
       lane 5 SRAM address-gate enable at +0.057 ns with the calibrated Metal5
   * - Detailed route
     - 0 violations
   * - ``make eco``
     - routed: setup +0.008 ns, hold -0.014 ns; repair: 11 buffers and 4 resized cells
       for slew, fanout, capacitance and setup, 29 hold buffers, 232 nets routed again; after: setup +0.072 ns, hold
       +0.035 ns

Sign-off (``signoff run signoff/ppr.toml --record``, 1.6d) ended SIGNOFF FAIL with 28 checks
passed and one item failed, which now stands in ``signoff/pending``:

* clocks, port skew in the functional mode at the slow corner: 0.577 ns against 0.5 ns. The
  42 OUT registers of lane 4 reach their clock at 3.975 ns, against a mean of 3.397 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
   * - setup, worst over modes and corners
     - +0.072 ns
   * - hold, worst over modes and corners
     - +0.035 ns
   * - clock-pin slew at typical
     - 97 ps
   * - clock latency (mean, slow)
     - 3.40 ns
   * - placed cells, cell area
     - 42,290, 754,734 um\ :sup:`2`
   * - static IR drop
     - 0.22% (2.7 mV)
   * - DRC, LVS, antennas, routing
     - clean (DRC took 60 minutes)
   * - power of the workload at typical (sign-off)
     - 46.1 mW, of which 19.9 mW in the clock network

The project's own checks, run by the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift``)
     - 8 chains (826 x 6, 824, 99) shift in order at 40 ns on the final netlist
   * - clock gates (``make gate-coverage``)
     - 5,801 of 5,879 flip-flops (98.67%)
   * - four-state reset (``make reset-x``)
     - no output unknown after either reset
   * - reset assertion (``make reset-paths``)
     - 105 of 1,171 enable and SRAM pins reached, none late
   * - power (``make power``), slow corner
     - full 36.91 mW, partial 15.48 mW (41.9%), idle 4.33 mW (11.7%); typical 44.78, 18.81
       and 5.33 mW
   * - current density (``make current-density``)
     - worst 0.223 of the DC limit
   * - TopMetal2 spacing (``make tm2-spacing``)
     - closest line beside a wide one at 31.8 um
   * - utilization (``make utilization``)
     - 55.51%

.. image:: img/final.png
   :width: 600
