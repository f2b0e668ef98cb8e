==================================================
Release 2.0: a full-mask revision with spare cells
==================================================

Release 2.0 rebuilds level ``ppr`` from synthesis on release 1.1's die and core (1,852.32 x
1,234.88 um and 1,786.08 x 1,190.70 um), pins and pin order, SRAM places and power grid. Chip
integration keeps its floorplan. The figures below come from run 16, a development build of
commit 2a198ca in the project's workspace (flow, sign-off and the project's checks on 8
threads, on a machine shared with a CI clone). Sign-off and the project's checks were started
side by side on the final layout rather than through ``make signoff``. The release build, a
clean clone with an empty build folder started early in a session, has not been made yet.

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
    spare area: 630 kit cells 8,899.6 um2 + 225 tie cells 1,633.0 um2 = 10,532.6 um2, 1.47% of 718,016 um2 of standard cells, spares and their ties included
    shared tie cells: 374 (314 tie-high, 60 tie-low), largest fanout 8 at shared_tiehi_10 (diodes not counted), farthest pin 69.0 um from shared_tiehi_28 to lanes[0].lane.peak.channel[1].preceding[2]$_DFF_P_/RESET_B
    full clusters: 45 of 45
    worst distance (Manhattan): 196.7 um, from fanout11290 to lane5_3; 0 of 39819 logic cells beyond 200 um
    spares: PASS, 45 of 45 clusters full, 855 spare cells, worst distance 196.7 um, 374 shared tie cells

Every cluster holds one ``sg13g2_sdfrbpq_1``, one each of nand2, nor2, and2, or2, a21oi,
o21ai, xor2, xnor2, mux2, two ``sg13g2_inv_1``, one ``sg13g2_buf_2`` and one
``sg13g2_dlygate4sd3_1``, with four tie-low and one tie-high cells. The clusters by region:
lanes 0 to 5 hold 7, 2, 4, 5, 3 and 5, the back-end band 9, the gaps between SRAM columns 4
with ``regs`` and ``bridge``, the east strip 3 and the west strip 1. The picture rings each
cluster's flop in green:

.. image:: img/release-2.0.png
   :width: 600

The spare flops are on the chains (eight chains of 836 x 5, 835 and 100 flops at placement)
and on the tree as ungated sinks. Gate coverage counts them as ungated: 97.93% of flops are
gated (98.67% in release 1.1). Their power, from ``flow/spare_power.tcl`` with
``make power``'s activity at the slow corner, is 0.35 mW at full load (the 45 flops 0.19 mW and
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
     - 1,483
   * - antenna diodes
     - 0
     - 0
     - 1,212
     - 1,249
   * - standard cells, spares left out
     - 37,093
     - 35,688
     - 42,443
     - 41,068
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
    reset into 18 threshold-word gates: worst +1.662
    class 108 gates: worst +1.601, median +2.691, best +3.758
    worst 1 setup +0.212 from lanes[2].lane.fir_history_code[1]$_SDFF_PN0_/Q to lanes[2].lane.lane_table.request_gate.gate_cell/GATE
    worst 2 setup +0.336 from regs.address[6]$_DFF_P_/Q to bridge.fabric_rdata[15]$_DFF_P_/D
    worst 3 setup +0.376 from lanes[4].lane.fir_code[2]$_SDFF_PN0_/Q to lanes[4].lane.lane_table.request_gate.gate_cell/GATE

The class gained 1.5 ns at its worst gate and 1.8 ns at the median, and every gate now starts
its worst path at ``regs.captured`` or the new select registers. The worst paths of the design
are now the peak decision into lane 2's and lane 4's SRAM request gates, and the register
read-back into the bridge's held read data. Before the routed repair, on the routed layout's
own extraction, lane 2's request gate stood at -0.280 ns from ``regs.address[12]`` (the table
request decode) and the read-back at -0.023 ns; the repair's first round, aiming at +0.25 ns,
sized four cells on the first and the second round one more. These are the same kind of path,
a decode in the execute cycle into a gate that the tree clocks early, and the next to fix at
their cause.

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
     - 5,857, 3.737 ns
   * - lane 2 registers, spread
     - 0.485 ns (3.457 to 3.942)
     - 0.286 ns (3.609 to 3.895)
   * - widest lane spread
     - 0.485 ns (lane 2)
     - 0.307 ns (lane 0)
   * - port register farthest from the mean
     - 0.128 ns
     - 0.148 ns
   * - hold buffers (tree, global route, routed repair)
     - 1,469
     - 1,482 (1,084 after the tree, 375 at global route, 23 in the routed repair)

The lean tree was not changed. Lane 2's spread fell with the new placement, and the hold
buffers stayed about the same, so neither is fixed at its cause in this revision.

Power
=====

``make power`` at the slow corner, standard cells only, against release 1.2 (run 15):

::

    case     run       annotated   slow mW    typ mW  of full  limit  result
    full     workload     98.68%    29.248    34.988
    partial  partial      98.68%    12.090    14.461    41.3%    45%  PASS
    idle     idle         98.68%     2.875     3.457     9.8%    15%  PASS
    clock network, full: 8.196 mW slow, 9.998 mW typ
    clock network, idle: 1.987 mW slow, 2.413 mW typ
    PASS release goals: full load below 38.09 mW, partial at most 44.0% and idle at most 14.0% of it

.. list-table::
   :header-rows: 1

   * - Case, slow
     - Release 1.2
     - Release 2.0
   * - full load
     - 28.758 mW
     - 29.248 mW
   * - partial load
     - 11.423 mW, 39.7%
     - 12.090 mW, 41.3%
   * - idle
     - 2.325 mW, 8.1%
     - 2.875 mW, 9.8%

Idle rose by 0.55 mW, of which the spare flops and the buffers that serve only them take
0.34 mW. The rest follows the new placement and tree. The bench's activity covered 98.68% of
the pins, the spares' tied pins among those left out.

Sign-off
========

``signoff run signoff/ppr.toml --record`` on the final layout, started at 05:53 and ended at
07:15 (DRC 4,866 s):

::

    PASS  drc          3 of 3 items passed, 4866 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 63 s
    FAIL  clocks       14 of 16 items passed, 242 s
            fail slew/func/typ_1p20V_25C: 186.59 ps (at most 150), lanes[2].lane.lane_table.request_address[4]$_DFF_P_/CLK; 5 of 5951 pins over
            fail slew/shift/typ_1p20V_25C: 186.59 ps (at most 150), lanes[2].lane.lane_table.request_address[4]$_DFF_P_/CLK; 5 of 5951 pins over
    SIGNOFF FAIL ppr (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record

Run 16 is therefore not signed off. Five clock pins of lane 2's SRAM request address registers
see 186.6 ps of slew at the typical corner, against 150 ps. The item stands in
``signoff/pending``, and its cause (the leaf that drives them) was not diagnosed in this
session. Every other check passed, the goals (setup +0.2117 ns against +0.20, die area, clock
power) and the fault that plants release 1.1's peak rule among them. ``--record`` wrote the
run's figures to ``runs/signoff.csv``.

Timing from sign-off's own reports (worst slack, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.2117
     - +0.1391
     - +0.0716
     - +0.0319
   * - ``shift``
     - +23.165
     - +0.1481
     - +0.0905
     - +0.0318

IR drop 0.08% (0.97 mV) on each rail. The mutants check set aside three mutants by its rule and
kept one survivor, the MAC slot code without its reset, which ``make formal`` proves harmless.

The project's checks on the final layout, run beside sign-off:

::

    PASS 8 chains shift at 40 ns
    PASS 97.93% of flip-flops are gated, at least 90% required
    reset-x: PASS (fault none, 704 clk and 293 hclk cycles checked)
    reset paths: 0 failures
    PASS partial and idle power within the specification's shares of full load
    PASS release goals: full load below 38.09 mW, partial at most 44.0% and idle at most 14.0% of it
    PASS no TopMetal2 line within 5 um of a line over 5 um wide for more than 50 um
    PASS utilization 56.25% is within 56% +- 2 points
    spares: PASS, 45 of 45 clusters full, 855 spare cells, worst distance 196.7 um, 374 shared tie cells
    PASS every layer within its DC limit, worst 0.3561
    PASS no antenna violation over what may stand (0 within 220)        (make antenna-strict)
    PASS views agree on pins, the models on the layout's port timing, and the handed-off SDCs on
         the flow's slacks at every corner                              (make views, 0.0 ps, 0.6 ps)

``make formal`` ran again on the revision's RTL: both proofs pass and the controls fail as
they must.

Not checked
===========

- Run 16 is SIGNOFF FAIL on clock-pin slew (above); the release build must fix it first.
- ``make signoff`` as one target, ``signoff run --release`` and the integration figures were not
  run on this layout.
- The spare flops' power counts only the buffers that serve nothing else. No crosstalk
  analysis beyond sign-off's extraction was made.
