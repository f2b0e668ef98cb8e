==========================================
Run 2: four taps, outline sized again
==========================================

Run 2 is the trial netlist of record: TAPS 4, the outline sized from its synthesis, and the
flow through detailed placement with the placement checks in both modes (inputs as in commit
1a30807, 8 threads, seed 1207).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (TAPS 5)
     - Run 2 (TAPS 4)
   * - Cells at synthesis
     - 42,507
     - 38,523
   * - Cells at TAPS 6, synthesis only
     - 46,261
     -
   * - Placed cells (no fill or taps)
     - 39,848
     - 36,249
   * - Die (um)
     - 1,871.04 x 1,247.36
     - 1,831.20 x 1,220.80
   * - Utilization at placement
     - 53.5%
     - 53.6%
   * - Setup WNS, slow corner
     - 0 (worst +0.28)
     - 0 (worst +1.00)

No filter length brings placed cells within 10% of 32,000: TAPS 4 is 13% over. We keep TAPS
at 4 and report against 32,000.

Timing at the slow corner, from ``make timing-report`` on the placed database (placement
parasitics, ideal clocks, scan flops, 5% derates, 0.25 ns uncertainty)::

    worst slack max 1.000
    tns max 0.000
    worst slack min -0.546

The SRAM read into CAP, the lane-run state and several others sit at exactly +1.00 ns.
Fast-corner hold (-0.55 ns) is left to the repair after the clock tree, as in run 1. The
minimum clk period is 7.32 ns. ``make early`` (signoff's early groups) passed lock, sdc,
constrained and exceptions, and ``make check-floorplan`` found no fault (53.6%, 36,249 cells).

.. image:: img/placed.png
   :width: 600

The picture shows the lane logic packed into the region south of the SRAMs and the back-end
band, the input registers in a thin row along the south pins and the output registers in a
column along the east pins. The south-west and south-east corners stay nearly empty at a
placement density of 0.62. Input paths still meet (worst ADC input slack +1.56 ns in run 1).

The check of the reset's timed assertion (``make reset-paths``) was run on this database::

    max at slow: reset reaches 232 of 1171 enable and SRAM pins, 125 missed
    min at fast: reset reaches 232 of 1171 enable and SRAM pins, 0 missed

The six SRAM clock-gate enables meet (worst +2.56 ns) and no SRAM pin is reached, because
the SRAM address, data and write registers carry no reset. The 125 misses are the
configuration-word gates, the SRAM request and write-data gates, four fraction gates and the
bridge's response gate, up to 3.05 ns late. The reset net is buffered for slew only, as a
chain of small buffers, and reaches its far flops 4.7 ns after the edge. This stays open.
