======================================================
Release 2.1: the compute reset's assertion on the tree
======================================================

Release 2.1 is release 2.0 with a routed repair that times the compute reset's assertion into
the clock-gate enables and SRAM pins, and a reset-path check that times the layout with its
clock tree and extraction. RTL, floorplan, placement, tree and routing stages are release
2.0's; only the routed repair (``flow/eco.tcl`` with ``flow/reset_arcs.tcl``) differs. Release
2.1 is commit dd9e915. Its build, run 21, was made in a clean clone of that commit in the
project's workspace, beside the locked limits, with an empty build folder, on 8 threads:
``make signoff RECORD=1`` (synthesis to GDS, sign-off and the project's checks), with the
project's checks, ``make views`` and ``signoff run --release`` beside its sign-off. The figures
below are run 21's unless the text names another run.

What changed against release 2.0
================================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - ``make reset-paths`` times a database with its clock tree on propagated clocks and the
       extraction of each corner, one corner in a session, setup and hold at both corners
       (``scripts/reset_paths.tcl``, ``RESET_SPEF`` from ``make signoff``)
     - It read the SDC with ideal clocks and estimated placement parasitics on every database,
       so on the routed layout each clock pin switched at time zero. It fails where the
       database has its tree and no extraction is given, or the other way round.
       ``make reset-paths-bad-input`` (in CI) runs it on the placed database with a 3 ns
       ``clk`` and fails unless it fails with a setup miss.
   * - the routed repair times the reset's assertion (``flow/reset_arcs.tcl``)
     - OpenSTA leaves the flops' clear arcs out, so no repair saw these paths. With the arcs
       on, the paths through a clear pin into register data pins and outputs are cut, since
       those registers and outputs take their reset value during the reset. Design review
       C4.

The miss and its cause
======================

Release 2.0's layout, built again as run 22 (section Reset paths on the final layout of
`release-2.0.rst <release-2.0.rst>`_), misses the reset's assertion at three enables at the
slow corner, by up to 0.322 ns. On the tree stage of these inputs, with placement parasitics,
eleven enables missed by up to 0.591 ns; the worst path there:

::

    4.080   clock network delay (propagated) at reset_sync.second_stage
    4.489 v reset_sync.second_stage$_DFF_P_/Q
    4.814 v _32093_/Y (sg13g2_nor2_1, the test-mode bypass)
    5.241 ... 8.314   seven buffers place9388 to place9374 (sg13g2_buf_2 and buf_1, fanout 6 to 8, slews to 0.673 ns)
    8.687 v load_pipe[10]$_DFF_PN0_/Q (clear to output)
    9.853 v lanes[1].out_gate.gate_cell/GATE
    9.262   required: the gate's clock at 1.447 ns, a period, less uncertainty and setup
   -0.591   slack

The reset's source is clocked at the mean insertion delay, its net was a chain of buffers that
placement's fanout repair built and no timing repair sized, and the first-level gates are
clocked about 2.6 ns before it. One ``repair_timing`` on that tree stage with the reset's
assertion timed (``flow/reset_arcs.tcl``) took the worst of these paths to +0.27 ns by
resizing eight cells.

The routed repair
=================

The eco stage's first round now sees the reset's paths on the routed extraction (worst
-0.283 ns, total -0.705 ns, against -0.280 and -0.302 in run 22, where they were not timed):

::

    run 21, round 1: 19 endpoints with setup violations; Resized 16 instances; 30 hold buffers; 365 nets to route again; 3 antenna repairs, 0 nets break an antenna rule
    run 22, round 1:  6 endpoints with setup violations; Resized  7 instances; 30 hold buffers; 333 nets to route again; 2 antenna repairs, 0 nets break an antenna rule
    run 21, round 2: worst slack max 0.281, min 0.024; 1 driver sized for its limit; 3 hold buffers; 18 nets to route again
    run 22, round 2: worst slack max 0.258, min 0.024; 2 hold buffers; 12 nets to route again

The flow's timing report after the routed repair (functional mode, no clear arcs): setup
+0.284 ns at slow, hold +0.030 ns at fast (run 22: +0.260 and +0.031).

Reset paths
===========

``make reset-paths`` on run 21's final layout with its extraction:

::

    setup at slow: reset reaches 105 of 1171 enable and SRAM pins, 0 missed
    setup at slow: worst +0.594 ns at the SRAM clock gates (6 of 6), +0.336 ns at clock-gate enables (105), none reached at SRAM pins
    hold at slow: worst +4.379 ns at the SRAM clock gates (6 of 6), +3.038 ns at clock-gate enables (105), none reached at SRAM pins
    setup at fast: worst +5.192 ns at the SRAM clock gates (6 of 6), +4.993 ns at clock-gate enables (105), none reached at SRAM pins
    hold at fast: worst +1.736 ns at the SRAM clock gates (6 of 6), +1.190 ns at clock-gate enables (105), none reached at SRAM pins
    reset paths: PASS

On the placed database, in CI, the check times ideal clocks (worst setup +1.747 ns at slow,
SRAM clock gates +2.362 ns, hold +0.868 ns at fast), and ``make reset-paths-bad-input``
reads:

::

    PASS the reset-path check fails a 3 ns clk (setup at slow: reset reaches 105 of 1171 enable and SRAM pins, 105 missed)

Handshake crossings
===================

The interface's bound on wait states rests on the delay of the handshake's two crossings. On
run 21's final layout, from the launching flop's clock pin to the capturing flop's D pin, with
that flop's setup time and the clock skew of the round trip:

.. list-table::
   :header-rows: 1

   * - Corner
     - request into ``request_sync``
     - acknowledge into ``acknowledge_sync``
     - skew, fabric and compute
     - total
   * - slow
     - 0.600 + 0.369 ns
     - 0.546 + 0.365 ns
     - -0.017 and -0.027 ns
     - 1.836 ns
   * - typical
     - 0.364 + 0.225 ns
     - 0.335 + 0.211 ns
     - -0.010 and -0.020 ns
     - 1.105 ns

At the rated clocks a table access keeps its RTL count while the total stays below
60 - 7 x 8.3166 = 1.784 ns, and a register access below 40 - 4 x 8.3166 = 6.734 ns.

Sign-off
========

The release run (``signoff run signoff/ppr.toml --release`` in the same clone, with an output
folder of its own, started beside the build's own sign-off once the project's checks had
passed):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  crossings    9 of 9 items passed, 109 s
    PASS  antenna      1 of 1 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  electrical   19 of 19 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  corners      12 of 12 items passed, 172 s
    PASS  macros       7 of 7 items passed, 173 s
    PASS  constrained  19 of 19 items passed, 385 s
    PASS  clocks       16 of 16 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 386 s
    PASS  sdc          21 of 21 items passed, 388 s
    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  power        4 of 4 items passed, 504 s
    PASS  routing      6 of 6 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 585 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  rtl          6 of 6 items passed, 658 s
    PASS  lvs          10 of 10 items passed, 921 s
    PASS  drc          3 of 3 items passed, 974 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 50 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppr: 31 passed; not applicable: frozen, rebuilt, levels

Figures of the release run: setup +0.2836 ns at slow, hold +0.0302 ns at fast (functional
mode; +0.1391 at slow, +0.0716 at typical), clock-pin slew 128.74 ps at typical, port registers
within 0.124 ns of the mean at slow, IR drop 0.0805% (0.966 mV), clock network 10.03 mW. Its record check compared run 21 with the ``signoff.csv`` of run 20, the file
committed when it ran, and every figure lay within 2% (20 of 20).

The build's own sign-off (``make signoff RECORD=1``) reached the layout at 00:43 and had passed
every group up to LVS when it was stopped at 02:37, with its DRC in the kit's extra rules. It
was run again to its end in the same clone on the same final layout (02:53 to 05:33, alone on
the machine), and gave SIGNOFF PASS with the extra rules:

::

    PASS  lvs          10 of 10 items passed, 863 s
    PASS  drc          3 of 3 items passed, 8898 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 38 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every group before LVS passed as in the release run (mutants: two survivors, the MAC slot
code of lane 3 and a filter history register of lane 2 without their resets, both kinds that
``make formal`` proves harmless; two mutants set aside by the check's rule). Of the DRC's six
parts of extra rules, the one holding the latch-up rules (LU) took about 140 minutes on one
thread.
``runs/signoff.csv`` is this run's: against run 20, setup 0.283579 ns for 0.260235, hold
0.030212 ns for 0.030586, cell area 718,332 um2 for 718,296, power 36.3399 mW for 36.3401.

The project's checks, run by ``make signoff`` after sign-off and once before beside it, all
passed with the same figures both times:

::

    PASS 8 chains shift at 40 ns
    PASS 97.93% of flip-flops are gated, at least 90% required
    reset-x: PASS (fault none, 704 clk and 293 hclk cycles checked)
    reset paths: PASS
    full     workload     98.67%    29.277    35.025
    partial  partial      98.67%    12.113    14.491    41.4%    45%  PASS
    idle     idle         98.67%     2.897     3.484     9.9%    15%  PASS
    PASS release goals: full load below 38.09 mW, partial at most 44.0% and idle at most 14.0% of it
    PASS no TopMetal2 line within 5 um of a line over 5 um wide for more than 50 um
    PASS utilization 56.27% is within 56% +- 2 points
    spares: PASS, 45 of 45 clusters full, 855 spare cells, worst distance 196.7 um, 374 shared tie cells
    PASS every layer within its DC limit, worst 0.3569

``make views`` passed (handed-off SDCs 0.0 ps from the flow's at every corner and mode), and
``make antenna-strict`` found nothing over 200. ``make config-paths``: configuration gates
worst +1.694 ns, worst setup +0.284 ns (lane 2's table request gate). ``make clock-report``:
``clk`` port registers within 0.123 ns of the mean at slow (mean 3.713 ns), ``ahb_hclk`` within
0.041 ns. ``make integration-figures`` on the full sign-off's output gave the same figures as on
the release run's, and the integration notes' tables are renewed from it.
