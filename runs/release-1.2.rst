=================================================
Release 1.2: the inclusive peak threshold by ECO
=================================================

Release 1.2 is commit c101b73: release 1.1's layout with the peak rule made inclusive
(y[m] >= PEAK_THRESHOLD) by a functional ECO, as the specification's section ECO of release
1.2 plans it. Its build was made in a clean clone of that commit in the project's workspace,
where sign-off compares the locked limits, with an empty build folder, on 8 threads. The clone
first ran ``make final`` at commit f88a4b7 (release 1.1's flow, whose final DEF and netlist came
out byte for byte equal to run 14's), then took commit c101b73 and ran ``make signoff
RECORD=1``, which built the ECO (synthesis of the patched copy, the ECO stage, the final stage
of flow variant ``eco``) and signed off both levels, ``make views`` and ``signoff run
signoff/ppr_eco.toml --release``. The later commits change the layout picture script,
documents and records only.

The ECO changed the base layers as well as the metal. It removed 18 logic cells and filled their
sites with 50 fill cells, so diffusion, poly and contacts differ from release 1.1 at six sites,
and release 1.2 needs a full mask set. Release 1.1 had no spare cells, so no fix of that kind
could have been made in the metal layers alone. Release 2.0 carries spare cells for that.

Release 1.2 is rebuilt from its own commit. Its ECO scripts, patches, level ``ppr_eco`` and make
targets left the main line with release 2.0, whose sources hold the new rule, and the limits of
level ``ppr_eco`` stay for the next metal-only ECO.

The ECO
=======

``eco/peak_patch.py`` simulated each lane's peak flag cone (323 to 340 gates from 147
registers) on 8,192 patterns, 4,096 of them with the candidate at, one below or one above the
threshold (between 2,678 and 2,749 patterns a lane at exact equality), and found in every lane
the net of the equality term that, held at a constant, gives the new rule:

::

    lane 0: _25136_ held at 0, _53154_ (sg13g2_nor2b_1) bypassed, 1 pin connected again, 4 cells removed
    lane 1: _25470_ held at 1, _53529_/A (sg13g2_nand3_1) joined to its pin B, 1 pin connected again, 3 cells removed
    lane 2: _25792_ held at 0, _53912_/B (sg13g2_nor4_1) joined to its pin A, 1 pin connected again, 3 cells removed
    lane 3: _26215_ held at 1, _54364_/A (sg13g2_nand3_1) joined to its pin B, 1 pin connected again, 2 cells removed
    lane 4: _26549_ held at 0, _54738_/D (sg13g2_nor4_1) joined to its pin A, 1 pin connected again, 3 cells removed
    lane 5: _26889_ held at 1, _55124_/C (sg13g2_and4_1) joined to its pin A, 1 pin connected again, 3 cells removed
    18 cells removed, 6 pins connected again

The removed gates sat at (346, 408), (655, 646), (735, 363), (1116, 605), (1483, 389) and
(1306, 575) um for lanes 0 to 5, in the lane logic below the SRAMs. In the picture their
sites, now fill cells ``ECO_FILL_*``, are ringed in green:

.. image:: img/eco.png
   :width: 600

From ``eco/peak_eco.tcl``'s log:

::

    [INFO FLW-0746] 42 nets to route again
    [INFO DPL-0001] Placed 50 filler instances.
    [INFO FLW-0747] 1673 layer rules routed at the kit's spacing
    [INFO DRT-0199]   Number of violations = 37.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (fourth pass)
    [INFO FLW-0753] 1343 of 1343 wires under non-default rules kept as they were
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: Plan and result
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
     - Result (sign-off's frozen check)
   * - cells added (fill left out)
     - 0
     - at most 0
     - 0
   * - cells removed
     - 18
     - exactly 18
     - 18
   * - cells moved
     - 0
     - at most 0
     - 0
   * - nets routed again, deleted nets counted
     - 60 (42 and 18)
     - at most 66
     - 63
   * - fill cells in the removed gates' sites
     - as many as fit
     -
     - 50

``eco/rerouted.py`` on the two DEFs: 45 nets routed differently (the 42 and three signal wires
that the router moved beside them), 18 deleted, none new; the moved wires lie a median 1.9 um
and at most 28.1 um from a changed cell.

How the stage came to hold the clock tree
=========================================

The first ECO layout (development run, same edits) was routed with a plain incremental
detailed route. Sign-off's frozen check passed on ports, pins, pin order, outline, clock-tree
cells and placement, but counted 358 nets rerouted, and the design review found 273 clock nets
among them (E1). A detailed route of release 1.1's final database alone, with no edit, showed
why: the router found 747 spacing violations (613 on Metal1, 132 on Metal2, 2 on Metal3), all
of the clock tree's non-default rule of twice the kit's spacing, at clock pins next to the rails
and to each other, where the kit's rules and sign-off's DRC hold. It redraws clock nets to mend
them. Three ways to keep it off them were tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - every other routed net held as special wiring, copied from its wire and the frozen
       DEF's patches
     - 7 violations that the router could not clear, then a crash (signal 11 in
       ``drt::io::Writer::updateDbAccessPoints``)
   * - every other routed net held by removing its guides
     - 747 violations left after four passes
   * - the non-default rules taken off the nets while routing
     - 0 violations, but the router wrote all 1,343 nets under the rules back as default
       segments (TAPER), so sign-off counted 1,380 nets rerouted
   * - the rules' spacing set to the kit's while routing, and each wire under the rules
       copied before and put back where its shapes did not change (the stage as released)
     - 0 violations, 63 nets rerouted by sign-off's count

Touched paths before and after
==============================

``make eco-paths`` on release 1.1's and release 1.2's final databases, each with its own
extraction, setup at the slow corner and hold at the fast corner (ns):

.. list-table:: Decision paths to the SRAM request gate (the ``lookup`` enable)
   :header-rows: 1

   * - Lane
     - Worst, release 1.1
     - Worst, release 1.2
     - From the threshold words, 1.1
     - From the threshold words, 1.2
     - Hold, 1.1 / 1.2
   * - 0
     - +1.415 (slot code)
     - +1.421 (slot code)
     - +2.118
     - +2.202
     - +0.821 / +0.823
   * - 1
     - +1.019 (slot code)
     - +1.084 (slot code)
     - +2.013
     - +2.035
     - +0.998 / +0.998
   * - 2
     - +0.783 (slot code)
     - +0.819 (history code)
     - +1.812
     - +2.184
     - +0.835 / +0.835
   * - 3
     - +0.252 (slot code)
     - +0.357 (slot code)
     - +1.077
     - +1.253
     - +1.257 / +1.260
   * - 4
     - +0.552 (register address)
     - +0.554 (register address)
     - +1.259
     - +1.517
     - +1.239 / +1.239
   * - 5
     - +0.507 (slot code)
     - +0.606 (history code)
     - +1.822
     - +2.004
     - +1.248 / +1.248

The worst ``lookup``-to-gate path at the slow corner is lane 3's, +0.252 ns in release 1.1 and
+0.357 ns in release 1.2. Hold into the peak flag registers is at least +0.301 ns in release
1.1 and +0.299 ns in release 1.2 (lane 4, from the armed flag). The fraction gates and flag
registers have more setup slack than the request gates in every lane (``build/eco/paths_*.log``).

The three worst setup paths of the design do not pass through the peak decision, and the ECO
leaves them within 2 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1
     - Release 1.2
   * - ``regs.address[7]`` to ``lanes[3].lane.lane_config.slot[1].word[5].gate`` (GATE)
     - +0.074
     - +0.074
   * - ``regs.address[7]`` to ``lanes[3].lane.lane_config.slot[1].word[4].gate`` (GATE)
     - +0.224
     - +0.224
   * - ``regs.address[7]`` to ``lanes[3].lane.lane_config.slot[1].word[1].gate`` (GATE)
     - +0.251
     - +0.249

Sign-off
========

``make signoff RECORD=1`` took 150 minutes (22:06 to 00:36 on a machine shared with other
work): the ECO stage and final stage of variant ``eco`` about 12 minutes, sign-off of ``ppr``
with DRC in 3,784 s, its own checks, sign-off of ``ppr_eco`` with DRC in 4,092 s, and its own
checks. Its last lines of each level:

::

    SIGNOFF PASS ppr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 188 s
            note: placement: frozen.except allows 18 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 64 s
    SIGNOFF PASS ppr_eco: 31 passed; not applicable: rebuilt, levels, record

with ``cells_added=0 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=63``. Note
the routing check's own line, ``nets with a non-default rule were held to the LEF's spacing,
not to that rule's``: sign-off, like the kit's deck, judges the clock nets by the kit's
spacing, which is what the ECO stage routes to.

.. list-table:: Sign-off figures of both levels in the release 1.2 build
   :header-rows: 1

   * - Figure
     - ``ppr`` (release 1.1)
     - ``ppr_eco`` (release 1.2)
   * - setup slack, slow
     - +0.0744 ns
     - +0.0744 ns
   * - hold slack, fast
     - +0.0376 ns
     - +0.0379 ns
   * - port registers from the mean arrival
     - 0.193 ns
     - 0.193 ns
   * - clock-pin slew, typical
     - 138.1 ps
     - 138.1 ps
   * - power, workload at typical / clock network
     - 35.71 / 9.563 mW
     - 35.71 / 9.564 mW
   * - placed cells / logic cells
     - 42,443 / 31,004
     - 42,425 / 30,963
   * - cell area
     - 715,344 um2
     - 715,175 um2
   * - wire length
     - 2,172,179 um
     - 2,171,681 um
   * - IR drop
     - 0.075% (0.89 mV)
     - 0.075% (0.89 mV)
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - DRC violations
     - 0
     - 0

The project's checks on the ECO's layout (``make signoff``'s second half):

::

    PASS 8 chains shift at 40 ns
    PASS 98.67% of flip-flops are gated, at least 90% required
    reset-x: PASS (fault none, 704 clk and 293 hclk cycles checked)
    reset paths: 0 failures
    full     workload     99.12%    28.758    34.395
    partial  partial      99.12%    11.423    13.660    39.7%    45%  PASS
    idle     idle         99.12%     2.325     2.791     8.1%    15%  PASS
    PASS release goals: full load below 38.09 mW, partial at most 44.0% and idle at most 14.0% of it
    PASS every layer within its DC limit, worst 0.3961
    PASS no TopMetal2 line within 5 um of a line over 5 um wide for more than 50 um
    PASS utilization 56.12% is within 56% +- 2 points

and on release 1.1's layout the same, with full load 28.758 mW, partial 39.7%, idle 8.1%,
current density 0.3960 and utilization 56.13%. ``make antenna-strict`` on release 1.2's GDS (9
minutes on 4 threads): ``PASS no antenna violation over what may stand (0 within 220)``.

``make views`` on the ECO's layout (2 minutes):

::

    func SDC at slow: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    shift SDC at slow: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    func SDC at typ: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    shift SDC at typ: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    func SDC at fast: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    shift SDC at fast: handed-off against the flow's, most apart 0.0 ps, within 1 ps
    PASS views agree on pins, the models on the layout's port timing, and the handed-off SDCs on the flow's slacks at every corner

with the timing models within 0.5 ps of the layout. Before the views wrote an SDC for each
corner, release 1.1's handed-off SDCs, written at the slow corner, stood 3.8 ps (typical) and
19.7 ps (fast) from the flow's when timed at those corners.

``signoff run signoff/ppr_eco.toml --release`` in the same clone, after ``make views``
(about 15 minutes):

::

    PASS  drc          3 of 3 items passed, 544 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 58 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppr_eco: 32 passed; not applicable: rebuilt, levels

The extra rules that the release run leaves out ran in ``make signoff``'s full DRC (4,092 s)
on the same GDS, which passed.

Not checked
===========

The formal proofs of ``make formal`` were not run again: they concern the MAC slot code and a
FIR history register, which the ECO does not touch, and level ``ppr_eco`` has no surviving
mutant. The coupling of a new wire that passes a clock wire at the kit's spacing is in the
extraction that sign-off times, but no separate crosstalk analysis was made.
