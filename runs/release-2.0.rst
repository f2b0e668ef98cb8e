==================================================
Release 2.0: a full-mask revision with spare cells
==================================================

Release 2.0 rebuilds level ``ppr`` from synthesis on release 1.1's die and core (1,852.32 x
1,234.88 um and 1,786.08 x 1,190.70 um), pins and pin order, SRAM places and power grid. Chip
integration keeps its floorplan. Release 2.0 is commit da08324. Its build, run 20, was made in
a clean clone of that commit in the project's workspace, beside the locked limits, with an
empty build folder, on 8 threads: ``make signoff RECORD=1`` (synthesis to GDS, sign-off and
the project's checks), then ``make views`` and ``signoff run signoff/ppr.toml --release`` in
the same clone. The figures below are run 20's unless the text names another run. Run 16, a
development build of commit 2a198ca, came first and failed sign-off on clock-pin slew alone
(section Clock-pin slew); run 18, the first release build, was stopped after its routed repair
for an antenna violation. Commits after da08324 change documents only.

What changed against release 1.2
================================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - inclusive peak threshold in the RTL, model, bench and cases
     - the specification's section ECO of release 1.2. Release 1.2 carried it as patches on a
       copy, and its ECO changed the base layers, so this revision takes it into the sources.
       The locked bench and cases are release 1.2's, and rolling the four patches in and
       writing the cases gives them byte for byte.
   * - configuration writes decoded at capture (``rtl/ppr_regs.sv``, one-hot select into
       ``ppr_lane_config``)
     - the timing report: the three worst setup paths of releases 1.1 and 1.2 ran from
       ``regs.address[7]`` to configuration word gates (+0.074 ns). Section Configuration gate
       enables.
   * - shared tie cells (``flow/tie_share.tcl``)
     - 1,928 tie cells, one per tied pin, in release 1.1. Section Tie cells.
   * - 45 spare-cell clusters (``flow/spares.tcl``, ``flow/spare_plan.json``)
     - release 1.1 had no spares, so no later fix could be made in metal alone. Section Spare
       cells.
   * - routed repair aims at +0.25 ns of setup (``ECO_SETUP_MARGIN``, was 0.05)
     - the revision's goal of +0.20 ns at sign-off. With the old margin the first round
       stopped at +0.144 ns on the request gate of lane 2.
   * - the routed repair sizes up clock buffers whose clock pins are over 0.18 ns of slew at
       the slow corner on the extraction (``ECO_CLOCK_SLEW_SLOW``)
     - run 16 missed sign-off's clock-pin slew limit at five registers (section Clock-pin
       slew below)
   * - the routed repair repeats antenna repair and routing while a net breaks the rule (up
       to ``ECO_ANTENNA_ROUNDS``, 3)
     - the first release build (run 18) ended both eco rounds with one net at a ratio of 201
       against 200 after a single repair
   * - ``make spares``, ``make config-paths``, ``make bench-cases``; level ``ppr_eco``, its
       configuration, ``eco/`` and the ECO targets gone from main
     - the checks of the new plan; the locked bench reads its cases under
       ``build/eco/src/tests/cases``; the next metal-only ECO starts from this layout, with the
       limits of ``ppr_eco`` kept in ``signoff/``.

Nothing else in the RTL changed, and the constraints are release 1.2's.

Spare cells
===========

``make spares`` on the final layout:

::

    cluster  sdfrbpq_1 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 xor2_1 xnor2_1 mux2_1 inv_1 buf_2 dlygate4sd3_1 ties  clock     region
    regs             1       1      1      1     1       1       1      1       1      1     2     1             1    5  clk       register interface
    bridge           1       1      1      1     1       1       1      1       1      1     2     1             1    5  ahb_hclk  AHB slave and bridge
    ...
    total           45      45     45     45    45      45      45     45      45     45    90    45            45  225
    spare area: 630 kit cells 8,899.6 um2 + 225 tie cells 1,633.0 um2 = 10,532.6 um2, 1.47% of 718,296 um2 of standard cells, spares and their ties included
    shared tie cells: 374 (314 tie-high, 60 tie-low), largest fanout 8 at shared_tiehi_10 (diodes not counted), farthest pin 69.0 um from shared_tiehi_28 to lanes[0].lane.peak.channel[1].preceding[2]$_DFF_P_/RESET_B
    full clusters: 45 of 45
    worst distance (Manhattan): 196.7 um, from fanout11290 to lane5_3; 0 of 39828 logic cells beyond 200 um
    spares: PASS, 45 of 45 clusters full, 855 spare cells, worst distance 196.7 um, 374 shared tie cells

Every cluster holds one ``sg13g2_sdfrbpq_1``, one each of nand2, nor2, and2, or2, a21oi,
o21ai, xor2, xnor2, mux2, two ``sg13g2_inv_1``, one ``sg13g2_buf_2`` and one
``sg13g2_dlygate4sd3_1``, with four tie-low and one tie-high cells. The clusters by region:
lanes 0 to 5 hold 7, 2, 4, 5, 3 and 5, the back-end band 9, the gaps between SRAM columns 4
with ``regs`` and ``bridge``, the east strip 3 and the west strip 1. The picture rings each
cluster's flop in green:

.. image:: img/release-2.0.png
   :width: 600

The spare flops are on the chains (eight chains of 836 x 6, 835 and 100 flops at placement)
and on the tree as ungated sinks. Gate coverage counts them as ungated: 97.93% of flops are
gated (98.67% in release 1.1). Their power, from ``flow/spare_power.tcl`` with
``make power``'s activity at the slow corner on run 16's layout, is 0.35 mW at full load (the 45 flops 0.19 mW and
the six clock buffers that serve only them 0.16 mW) and 0.34 mW at idle. Tree buffers that
serve spares beside other registers are not counted in it.

Tie cells and placed cells
==========================

.. list-table::
   :header-rows: 1

   * - Kind (``make cell-kinds``)
     - Release 1.1, placed
     - Release 2.0, placed
     - Release 1.1, routed
     - Release 2.0, routed
   * - flip-flops
     - 5,879
     - 5,906
     - 5,879
     - 5,906
   * - clock gates
     - 235
     - 235
     - 235
     - 235
   * - logic, inverters included
     - 24,890
     - 24,992
     - 24,890
     - 24,992
   * - tie cells
     - 1,928
     - 374
     - 1,928
     - 374
   * - port and repair buffers
     - 4,143
     - 4,163
     - 4,216
     - 4,225
   * - scan and test-control buffers
     - 18
     - 18
     - 18
     - 18
   * - clock-tree buffers and loads
     - 0
     - 0
     - 2,595
     - 2,586
   * - hold buffers, the reset's delay cell included
     - 0
     - 0
     - 1,470
     - 1,492
   * - antenna diodes
     - 0
     - 0
     - 1,212
     - 1,251
   * - standard cells, spares left out
     - 37,093
     - 35,688
     - 42,443
     - 41,079
   * - spare cells and their tie cells, apart
     - 0
     - 630 and 225
     - 0
     - 630 and 225

The shared ties serve 1,487 tie-high and 468 tie-low pins with 314 and 60 cells, eight pins at
most (antenna diodes aside), the farthest pin 69.0 um from its cell. The 27 new flops are the
register interface's captured decode (18 select bits, six lane flags, the slot number), all
without a reset. Placed cells without spares are 1,405 fewer than release 1.1's 37,093, still
11.5% over the 32,000 estimate; with the spares and their ties they are 36,543.

Configuration gate paths
========================

``make config-paths`` on release 1.2's layout (its extraction) and on release 2.0's final
layout (the flow's extraction, which sign-off's follows within a few picoseconds):

::

    release 1.2
    reset into 18 threshold-word gates: worst +1.360
    class 108 gates: worst +0.075, median +0.842, best +1.631
    worst 1 setup +0.075 from regs.address[7]$_DFF_P_/Q to lanes[3].lane.lane_config.slot[1].word[5].gate.gate_cell/GATE
    worst 2 setup +0.224 from regs.address[7]$_DFF_P_/Q to lanes[3].lane.lane_config.slot[1].word[4].gate.gate_cell/GATE
    worst 3 setup +0.249 from regs.address[7]$_DFF_P_/Q to lanes[3].lane.lane_config.slot[1].word[1].gate.gate_cell/GATE

    release 2.0
    reset into 18 threshold-word gates: worst +1.684
    class 108 gates: worst +1.684, median +2.818, best +3.885
    worst 1 setup +0.260 from lanes[2].lane.fir_history_code[2]$_SDFF_PN0_/Q to lanes[2].lane.lane_table.request_gate.gate_cell/GATE
    worst 2 setup +0.369 from regs.address[6]$_DFF_P_/Q to bridge.fabric_rdata[15]$_DFF_P_/D
    worst 3 setup +0.431 from lanes[4].lane.fir_code[2]$_SDFF_PN0_/Q to lanes[4].lane.lane_table.request_gate.gate_cell/GATE

The class gained 1.6 ns at its worst gate and 2.0 ns at the median, and every gate now starts
its worst path at ``regs.captured`` or the new select registers. The worst paths of the design
are now the peak decision into lane 2's and lane 4's SRAM request gates, and the register
read-back into the bridge's held read data. Before the routed repair, on the routed layout's
own extraction, lane 2's request gate stood at -0.280 ns from ``regs.address[12]`` (the table
request decode) and the read-back at -0.023 ns (run 16; run 20 started its repair from the same
-0.280 ns); the repair's two rounds, aiming at +0.25 ns, ended at +0.260 ns on its final
extraction. These are the same kind of path, a decode in the execute cycle into a gate that
the tree clocks early, and the next to fix at their cause.

Clock tree and hold
===================

``make clock-report`` at the slow corner, release 1.1 against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - clk registers, mean arrival
     - 5,786, 3.649 ns
     - 5,857, 3.710 ns
   * - lane 2 registers, spread
     - 0.485 ns (3.457 to 3.942)
     - 0.258 ns (3.609 to 3.867)
   * - widest lane spread
     - 0.485 ns (lane 2)
     - 0.274 ns (lane 5)
   * - port register farthest from the mean
     - 0.128 ns
     - 0.121 ns
   * - hold buffers (tree, global route, routed repair)
     - 1,469
     - 1,491 (1,084 after the tree, 375 at global route, 32 in the routed repair)

The lean tree's plan was not changed; the routed repair sized ten of its buffers for slew
(section Clock-pin slew). Lane 2's spread fell with the new placement, and the hold buffers
stayed about the same, so neither is fixed at its cause in this revision.

Power
=====

``make power`` at the slow corner, standard cells only, against release 1.2 (run 15):

::

    case     run       annotated   slow mW    typ mW  of full  limit  result
    full     workload     98.67%    29.278    35.025
    partial  partial      98.67%    12.112    14.489    41.4%    45%  PASS
    idle     idle         98.67%     2.896     3.483     9.9%    15%  PASS
    clock network, full: 8.225 mW slow, 10.035 mW typ
    clock network, idle: 2.008 mW slow, 2.439 mW typ
    PASS release goals: full load below 38.09 mW, partial at most 44.0% and idle at most 14.0% of it

.. list-table::
   :header-rows: 1

   * - Case, slow
     - Release 1.2
     - Release 2.0
   * - full load
     - 28.758 mW
     - 29.278 mW
   * - partial load
     - 11.423 mW, 39.7%
     - 12.112 mW, 41.4%
   * - idle
     - 2.325 mW, 8.1%
     - 2.896 mW, 9.9%

Idle rose by 0.57 mW, of which the spare flops and the buffers that serve only them take
0.34 mW (run 16). The rest follows the new placement and tree. The bench's activity covered
98.67% of the pins, the spares' tied pins among those left out.

Clock-pin slew
==============

Run 16's sign-off failed one check: slew at the typical corner reached 186.6 ps at five clock
pins of lane 2's table-request address registers, against 150 ps. The net that drives them,
``clknet_1_0__leaf_lanes[2].lane.lane_table.request_clk``, is a leaf of their gate's tree on an
``sg13g2_buf_4`` at (914.9, 839.2) um, above lane 2's SRAM (630.7 to 822.0 um in y), and the
five registers sit below the SRAM, at 604.8 to 612.4 um. The request gate was at (855.8,
604.8) um after placement, beside them. The tree builder moves every clock gate towards the
tree it builds below it (229 of 235 gates on this placement, one by 1,124 um); it put this one
onto the SRAM, and legalization moved it to (850.6, 839.2) um, above the SRAM. The tree stage
sizes clock buffers on the placement estimate, which crosses the SRAM; the router went round
it. On run 16's extraction the five pins had 0.29 ns at the slow corner, 1.55 times their
typical slew.

Two fixes were weighed, both from run 16's databases:

- Gates held in place while the tree is built (a trial of the tree stage on run 16's
  placement): 1,050 balancing delay cells instead of 847, 1,242 hold buffers after the tree
  instead of 1,084, insertion delay 3.91 ns instead of 3.80 ns. Not used.
- Clock buffers sized against the routed wires (used): every eco round sizes up, within
  ``sg13g2_buf``, each clock buffer whose slowest clock pin is over 0.18 ns at the slow corner
  on the extraction. Run 16's register clock pins had 1.27 to 1.70 times their typical slew at
  the slow corner, so 0.18 ns is at most about 142 ps at the typical corner.

Run 17 took run 16's routed database through the eco and final stages with the sizing (commit
2e6327f, 7 threads). The first round sized ten buffers, the lane 2 leaf from ``sg13g2_buf_4``
to ``sg13g2_buf_16`` (0.291 to 0.183 ns at the slow corner), and left two trunk buffers that
are already ``sg13g2_buf_16`` with 0.301 and 0.196 ns at gate clock pins, which sign-off's
limit on the 5,951 register clock pins does not cover. ``signoff run --only
clocks,slack,electrical`` on run 17: clock-pin slew 128.75 ps at worst, none over; setup
+0.2602 ns, hold +0.0306 ns; all three groups pass. A second partial run (placement,
routing, antenna, power, IR drop, LVS) passed all but the antenna check: lane 5's net13947 at
a ratio of 201.00 on Metal3 against 200, left by the eco rounds' single antenna repair. The
first release build (run 18, a clean clone of 37563c4) had one net over the rule by
``check_antennas`` after each eco round as well, and was stopped before its final stage;
commit da08324 repeats the repair.

Sign-off
========

``make signoff RECORD=1`` in the clean clone ran the flow from synthesis (started 08:56, final
layout at 10:46) and then ``signoff run signoff/ppr.toml --record`` (10:47 to 12:30, DRC
6,080 s, the machine shared with other runs), whose last lines read:

::

    PASS  drc          3 of 3 items passed, 6080 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=2.2874e+06 ... power_mw=36.34 period_ns=8.3166 setup_slack_ns=0.26023 hold_slack_ns=0.030586 ...
    SIGNOFF PASS ppr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every group passed, the clocks group among them (clock-pin slew 128.75 ps at worst at the
typical corner, none of the 5,951 pins over; port registers within 0.122 ns of the mean at the
slow corner), and the goals: setup +0.2602 ns against +0.20, die area 2,287,400 um2, clock
network 10.03 mW against 15. ``--record`` wrote the run's figures to ``runs/signoff.csv``.

Timing from sign-off's own reports (worst slack, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.2602
     - +0.1391
     - +0.0715
     - +0.0306
   * - ``shift``
     - +23.192
     - +0.1448
     - +0.0927
     - +0.0306

IR drop 0.081% (0.97 mV) on VDD and 0.077% (0.92 mV) on VSS. The mutants check set aside three
mutants by its rule and kept one survivor, the MAC slot code without its reset, which
``make formal`` proves harmless.

The project's checks on the final layout, run by ``make signoff`` after sign-off:

::

    PASS 8 chains shift at 40 ns
    PASS 97.93% of flip-flops are gated, at least 90% required
    reset-x: PASS (fault none, 704 clk and 293 hclk cycles checked)
    reset paths: 0 failures
    PASS partial and idle power within the specification's shares of full load
    PASS release goals: full load below 38.09 mW, partial at most 44.0% and idle at most 14.0% of it
    PASS no TopMetal2 line within 5 um of a line over 5 um wide for more than 50 um
    PASS utilization 56.27% is within 56% +- 2 points
    spares: PASS, 45 of 45 clusters full, 855 spare cells, worst distance 196.7 um, 374 shared tie cells
    PASS every layer within its DC limit, worst 0.3561

``make antenna-strict`` in the same clone, beside sign-off:

::

    PASS no antenna violation over what may stand (0 within 220)

``make views`` in the same clone, after ``make signoff``:

::

    pins: 580 signal and 2 supply pins in the LEF, 580 netlist port bits, 582 GDS labels
    func SDC at slow: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    (the same 0.0 ps for both modes at every corner)
    PASS views agree on pins, the models on the layout's port timing, and the handed-off SDCs on the flow's slacks at every corner

The models' port arcs agree with timing on the layout within 0.7 ps (5 ps allowed).

The release run (``signoff run signoff/ppr.toml --release`` in the same clone, with an output
folder of its own, after ``make signoff RECORD=1`` had written ``runs/signoff.csv``):

::

    PASS  drc          3 of 3 items passed, 707 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 713 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 40 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppr: 31 passed; not applicable: frozen, rebuilt, levels

Every other group passed as well. The build's own sign-off above ran the kit's deck with its
extra rules (862 rules, 6,080 s) and passed; its output has no note that density went
unchecked. The record check compared
the run with the ``signoff.csv`` that the build wrote, which is the file committed beside this
record.

``make formal`` ran on the revision's RTL with run 16 (the RTL has not changed since): both
proofs pass and the controls fail as they must.

Reset paths on the final layout
===============================

The reset-path check in run 20's ``make signoff`` timed the routed layout with ideal clocks
and placement parasitics, and its ``reset paths: 0 failures`` above says nothing of the
layout. Release 2.0's final layout was therefore built again (run 22: run 21's routed stage,
whose inputs are release 2.0's, with commit e88fead's routed repair, on 8 threads) and equals
run 20's by ``make spares`` (718,296 um2 of standard cells, worst distance 196.7 um), ``make
utilization`` (56.27%) and ``make config-paths`` (worst setup +0.260 ns, configuration gates
+1.684 ns). ``make reset-paths`` of commit dd9e915 on it, with propagated clocks and the
extraction of each corner, one corner a session:

::

    setup at slow: reset reaches 105 of 1171 enable and SRAM pins, 3 missed
    setup at slow: worst +0.373 ns at the SRAM clock gates (6 of 6), -0.322 ns at clock-gate enables (105), none reached at SRAM pins
    FAIL setup at slow: lanes[0].lane.interp.data_gate.gate_cell/GATE slack -0.322 ns
    FAIL setup at slow: lanes[0].out_gate.gate_cell/GATE slack -0.197 ns
    FAIL setup at slow: lanes[3].lane.interp.data_gate.gate_cell/GATE slack -0.176 ns
    hold at slow: worst +4.407 ns at the SRAM clock gates (6 of 6), +3.047 ns at clock-gate enables (105), none reached at SRAM pins
    setup at fast: worst +5.127 ns at the SRAM clock gates (6 of 6), +4.822 ns at clock-gate enables (105), none reached at SRAM pins
    hold at fast: worst +1.745 ns at the SRAM clock gates (6 of 6), +1.193 ns at clock-gate enables (105), none reached at SRAM pins
    reset paths: FAIL

Release 2.0's layout thus misses the reset's assertion at three clock-gate enables at the
slow corner, by up to 0.322 ns: lane 0's and lane 3's interpolation data gates and lane 0's
output-word gate. The SRAM clock gates meet it (+0.373 ns). Release 2.1 mends it
(`release-2.1.rst <release-2.1.rst>`_).

Not checked
===========

- The spare flops' power counts only the buffers that serve nothing else, and was measured on
  run 16's layout. No crosstalk analysis beyond sign-off's extraction was made.
- The clock pins of the 235 clock gates are not held to the 150 ps limit by sign-off or by a
  check of ours (two trunk nets keep 0.30 and 0.20 ns at the slow corner at gate clock pins).
