==========================================
Release 1.1: the run (run 14)
==========================================

Release 1.1 is commit 88569c3: the frozen RTL (e3f70ea) with the lean clock tree of the
specification's section Clock tree, on the outline sized again for it. Its build, run 14, was
made in a clean clone of that commit in the project's workspace, where sign-off compares the
locked limits, with an empty build folder, on 8 threads: ``make signoff RECORD=1`` (synthesis,
floorplan, placement, tree, routing, ``make eco``, the final stage, sign-off and the project's
checks), then ``make views`` and ``signoff run signoff/ppr.toml --release`` in the same clone.

Commit 5674058 after it writes the routed repair's search for drivers over their limits once,
for both rounds. The eco and final stages rebuilt with it from run 14's routed database give a
final DEF byte for byte equal to run 14's.

Two changes came ahead of the build, each from a failed check (the design review's table "Release 1.1,
found by checks after the review", C1 and C2).

The outline (C1)
================

Run 13 (the lean tree on release 1.0's outline) stood at 53.72%, outside the 56% +- 2 points
that ``make utilization`` holds, because the lean tree took 42,707 um\ :sup:`2` of cells out.
Commit 71654ad sizes the core again from run 13's routed area at 56%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 and run 13
     - Release 1.1
   * - die
     - 1,891.20 x 1,260.80 um
     - 1,852.32 x 1,234.88 um
   * - core
     - 1,824.96 x 1,217.16 um
     - 1,786.08 x 1,190.70 um
   * - utilization at placement (``make check-floorplan``)
     - 50.5% (run 13 shares run 12's placement)
     - 52.8%
   * - utilization of the final layout (``make utilization``)
     - 55.65% (run 12), 53.72% (run 13)
     - 56.13%

The pins, the SRAM columns and the power grid keep their places from the core's south-west
corner, so the east strip beside the SRAMs narrows from 155 to 116 um and the front-end area
below them from about 630 to 610 um. Placement of the new outline (8 threads, 5 minutes) timed
at +1.00 ns with placement parasitics (run 4's placement of the frozen RTL: +0.99 ns).

The first build, and the second round of the routed repair (C2)
=================================================================

The first release build was a clean clone of 71654ad. Everything up to the routed repair's
second round is the same as in run 14. Its sign-off failed one group, and every other group
and every project check passed (utilization 56.13%, DRC in 3,366 s):

::

    FAIL  electrical   17 of 19 items passed, 75 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout13990/X 321.2 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout13990/X 321.2 fF (at most 300)
            note: antenna diodes count as capacitance, and not as fanout

``fanout13990`` is an ``sg13g2_buf_1`` that the first round's fanout repair put in, timed without
its own wire. It drives four buffers and five antenna diodes. The second round's own report
showed it (``fanout13990/X 0.30 0.32 -0.02 (VIOLATED)``), but that round only resized for setup.
Commit 88569c3 has the second round size a signal driver over its capacitance or slew limit up
within its family, in place, clock nets left alone. On the first build's first-round database
that round then gave:

::

    [INFO FLW-0735] fanout13990 sized from sg13g2_buf_1 to sg13g2_buf_2 for its capacitance or slew limit
    [INFO FLW-0731] 31 nets to route again

and its extraction had no pin over its capacitance or slew limit at the slow corner, with the
same slack as before (setup +0.074 ns, hold +0.038 ns in the flow's view).

Run 14
======

The tree stage of the new outline, judged before routing (``make clock-report`` with placement
parasitics and ``make power-estimate``), was close to run 13's:

.. list-table:: Tree stage
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - clock network, workload at typical (estimate)
     - 9.7 mW
     - 9.7 mW
   * - full load at slow, partial and idle shares (estimate)
     - 28.30 mW, 40.3%, 8.2%
     - 28.39 mW, 39.9%, 7.8%
   * - mean ``clk`` arrival at slow
     - 3.85 ns
     - 3.71 ns
   * - delay cells moved ahead of gates for their enables
     - 59 ahead of 39 gates
     - 29 ahead of 22 gates

The flow's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - 246 delay buffers and 227 dummy loads of the tree builder removed; 1,682 of 1,691
       buffers resized, 10 gates given a buffer, 36 buffers enlarged; ``clk`` balanced to
       3.704 ns (155 branches, worst 0.095 ns off), ``ahb_hclk`` to 0.961 ns; 894 delay cells;
       SRAM clocks 0.643 to 0.753 ns ahead of their capture registers; 981 hold buffers
   * - Global route
     - no overflow; Metal2 47.4%, Metal3 42.2%, Metal4 15.4%, Metal5 11.8%; 464 hold buffers
   * - Detailed route
     - 0 violations
   * - ``make eco``, first round
     - routed: setup -0.021 ns, hold -0.002 ns; two nets driven by a new buffer, 12 buffers
       of fanout repair, 24 hold buffers, 232 nets routed again
   * - ``make eco``, second round
     - on the first round's extraction: setup -0.112 ns; one cell resized for setup,
       ``fanout13990`` sized up for its capacitance, 31 nets routed again; after: setup
       +0.074 ns, hold +0.038 ns (the flow's view)

Clock tree on the routed design (``make clock-report``, no derates):

::

    corner slow
    IN 0                 36    3.619    3.626    3.634    0.015  14-14
    OUT 3                42    3.521    3.525    3.530    0.009  16-16
    lane 2              650    3.457    3.584    3.942    0.485  13-18
    SRAM 1                1    2.844    2.844    2.844    0.000  14-14
    clock clk: 5786 registers, mean 3.649, least 2.844, greatest 3.942
    clock clk: port register farthest from the mean 0.128 ns (lanes[3].word[21]$_DFF_PN0_/CLK, 3.521)
    hold buffers 1469
    corner fast
    clock clk: 5786 registers, mean 1.451, least 1.133, greatest 1.590

``make power`` on the final database (standard cells, slow corner unless noted):

::

    case     run       annotated   slow mW    typ mW  of full  limit  result
    full     workload     99.12%    28.758    34.394
    partial  partial      99.12%    11.426    13.663    39.7%    45%  PASS
    idle     idle         99.12%     2.326     2.793     8.1%    15%  PASS
    clock network, full: 7.825 mW slow, 9.564 mW typ
    clock network, partial: 3.844 mW slow, 4.689 mW typ
    clock network, idle: 1.627 mW slow, 1.986 mW typ

Sign-off of the clean build (``make signoff RECORD=1``, 1.6d):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 73 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 331 s
            note: survivor 5 (all): rtl/ppr_lane.sv:124: lanes[3].lane.mac_code is never reset
    PASS  drc          3 of 3 items passed, 3328 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 0 after 127 minutes, with every project check passing: scan shift
through the 8 chains (826 x 6, 824 and 99 flops) at 40 ns, gate coverage 98.67%, the
four-state reset simulation, the reset-assertion timing (0 misses), ``make power`` with the
release goals (the figures above), current density (worst 0.396 of the limit, at a Via1 array
on VSS), TopMetal2 spacing (31.8 um) and utilization (56.13%). ``make antenna-strict`` ran on a GDS
made in the workspace from the first build's routed database with the second round of
88569c3, whose final DEF is byte for byte run 14's, and finds nothing over 200.

``make views`` in the same clone passed: pins agree across the LEF, the three Liberty models,
the netlist and the GDS labels, the models' port arcs agree with timing on the layout within
0.5 ps, and the handed-off ``func`` and ``shift`` SDCs, written by the timer, give slacks within
0.0 ps of the flow's SDCs at every port and clock.

The release run (``signoff run signoff/ppr.toml --release``, 1.6d):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 72 s
    PASS  slack        42 of 42 items passed, 74 s
    PASS  clocks       16 of 16 items passed, 150 s
    PASS  gatesim      24 of 24 items passed, 349 s
    PASS  lvs          10 of 10 items passed, 399 s
    PASS  drc          3 of 3 items passed, 420 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules that the release run leaves out were run in the build's own sign-off above
(3,328 s) and passed. The record check compared the run with the ``signoff.csv`` that the build
wrote, which is the file committed beside this record.

.. list-table:: Release 1.0 (run 12), run 13 and release 1.1 (run 14)
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
     - Run 14
   * - clock network, workload at typical (sign-off, ``clock_power_mw``)
     - 21.5 mW
     - 9.50 mW
     - 9.56 mW
   * - block, workload at typical (sign-off, SRAMs included)
     - 47.6 mW
     - 35.5 mW
     - 35.7 mW
   * - full load, slow (``make power``)
     - 38.09 mW
     - 28.59 mW
     - 28.76 mW
   * - partial load, slow, and its share
     - 16.68 mW, 43.8%
     - 11.49 mW, 40.2%
     - 11.43 mW, 39.7%
   * - idle, slow, and its share
     - 5.42 mW, 14.2%
     - 2.41 mW, 8.4%
     - 2.33 mW, 8.1%
   * - mean clock arrival at the ``clk`` registers, slow and fast
     - 3.08 ns, 1.29 ns
     - 3.80 ns, 1.50 ns
     - 3.65 ns, 1.45 ns
   * - spread over the ``clk`` registers (sign-off's skew)
     - 0.61 ns
     - 0.51 ns
     - 0.49 ns
   * - port registers from the mean (sign-off, ``func``)
     - 0.165 ns
     - 0.187 ns
     - 0.193 ns
   * - clock-pin slew at typical
     - 98 ps
     - 119 ps
     - 138 ps
   * - hold buffers
     - 1,193
     - 1,489
     - 1,469
   * - setup and hold slack, worst over modes and corners (sign-off)
     - +0.312 ns, +0.029 ns
     - +0.057 ns, +0.031 ns
     - +0.074 ns, +0.038 ns
   * - cells and utilization of the final layout
     - 42,079, 55.65%
     - 42,417, 53.72%
     - 42,443, 56.13%
   * - die
     - 1,891.20 x 1,260.80 um
     - 1,891.20 x 1,260.80 um
     - 1,852.32 x 1,234.88 um

The mean insertion delay at slow is 0.15 ns shorter than run 13's, on a core 2% smaller each
way, and the balancing put 894 delay cells in against run 13's 852. The clock-pin slew at typical rose from 119
to 138 ps, still inside the 150 ps limit. Power moved by under 1% against run 13. Lane 2's
latest registers still arrive about 0.29 ns after the mean.

.. image:: img/final.png
   :width: 600
