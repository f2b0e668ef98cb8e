========================================================
Run 10: output gates moved toward the mean clock arrival
========================================================

Run 9 missed one sign-off item: the OUT registers of lane 4 reached their clock 0.577 ns after
the mean arrival of all registers at the slow corner, against 0.5 ns allowed. Run 10 added a
step after the tree that moved each OUT gate whose registers arrived more than 0.3 ns after
that mean up the tree by the excess. It moved the OUT gates of lanes 0, 1, 2, 4 and 5 (0.30 to
0.57 ns late). Everything else was as in run 9.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner)
     - Run 9
     - Run 10
   * - setup, routed and after ``make eco``
     - +0.008, then +0.072 ns
     - -0.312, then +0.042 ns
   * - port skew
     - 0.577 ns, 42 OUT registers of lane 4
     - 0.525 ns, 72 IN registers of lanes 3 and 4
   * - electrical
     - met
     - 2 pins over the slew limit (2.567 against 2.507 ns), one over the capacitance limit
       (305 against 300 fF)

The OUT registers came within the window, but the mean moved, and the IN registers of lanes 3
and 4 became the outliers. Moving the IN gates too would tighten the enables that
``adc_strobe`` drives, which are the block's tightest input paths, and the electrical checks
got worse. The step was not adopted, and run 9 stays the run of record.
