=========================
Piapiac-PPR design review
=========================

The plan was reviewed against the requirements before design work began, by reviewers who had
no part in it. Each finding below has a concrete failing case, and the plan was fixed where a
fix was needed. The specification is written with these fixes in.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A table write to a disabled lane never clocks the SRAM, because its clock gate sat below
       the lane gate, which is off. Configuration writes to that lane were lost the same way.
     - high
     - Configuration words, SRAM ports and clock, and CAP hang beside the lane gate. Table
       reads return through CAP.
     - bench run ``lanes``
   * - R2
     - Disabling a lane froze up to three crossings in its pipeline. Their results never left,
       the old OUT words repeated, and the frozen crossings came out as new ones after the
       next enable.
     - high
     - Disabling stops only IN, and the lane drains for 12 cycles before it reads disabled.
       Enabling clears every valid bit and history, and a disabled lane's words are zero.
     - bench run ``lanes``
   * - R3
     - A release synchronizer on ``ahb_hresetn`` kept the slave in reset for two more cycles,
       so a transfer in the first cycle after the reset was lost.
     - high
     - ``ahb_hresetn`` is used as it comes, and its input delay times recovery and removal.
     - bench run ``resets``
   * - R4
     - A reset of one side cleared the bridge's held address, data or read data while the
       other side was sampling them, writing a wrong word or returning cleared data with
       OKAY.
     - medium
     - The held words carry no reset and load only on the handshake. The outcome of a cut
       transfer is specified.
     - bench runs ``resets`` and ``reset_length``
   * - R5
     - Right after enable the peak finder compared filter outputs built on cleared history and
       marked a peak on a flat input. A 4095 sample in the first crossing was taken as a new
       saturation.
     - medium
     - Peak flags wait for TAPS+2 samples, and saturation flags for two real preceding samples.
     - bench runs ``vectors`` and ``saturation``
   * - R6
     - The sample history shifted one edge early, so the oldest tap was lost and a long strobe
       gap could shift a neighbour's value in.
     - high
     - Histories are written at MAC and PEAK from the stage that holds their own channel,
       picked by the slot tag. The saturation compares are made in SEL.
     - bench runs ``vectors`` and ``strobes``
   * - R7
     - With one ET register a lane, the slot 0 word was overwritten by slot 1 before OUT
       loaded, so adjacent-channel peaks reported the wrong energy.
     - high
     - Slots 0 and 1 move to their own HOLD registers, and OUT loads from them and ET.
     - bench run ``vectors``
   * - R8
     - A two-bit ``ahb_htrans`` left HTRANS[0] unread, which fails the structure check.
     - medium
     - ``ahb_htrans`` carries HTRANS[1] only, and the integration notes say so.
     - bench run ``registers``, sign-off check structure
   * - R9
     - With IN and OUT clocked every crossing in idle lanes, idle and partial power had no
       margin against 15% and 45% of full load.
     - medium
     - IN and OUT are gated per lane, a disabled lane's OUT is loaded with zeros once, and the
       slot code sits below the lane gate.
     - ``make power`` (``scripts/power.py``) on the routed design, from bench runs ``idle``,
       ``partial`` and ``workload``. In run 9 idle takes 4.33 mW (11.7%) and partial load
       15.48 mW (41.9%) of the full 36.91 mW at the slow corner.
   * - R10
     - The cell ceiling in the limits is twice the requirement's 32,000 cells.
     - none
     - No change. The 32,000 is an estimate of placed cells, and the ceiling only stops a
       runaway netlist. TAPS steers the placed count towards 32,000.
     - placed cells reported against 32,000

Further cases were found by reading the plan and the requirements after the review.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_n`` asserted asynchronously can change an SRAM input inside the macro's 0.85 ns
       address hold window, or cut the SRAM clock pulse short through the clock gate's
       enable, and so corrupt a table word.
     - high
     - The assertion of ``rst_n`` is synchronized as well as its release. The SRAM address,
       data and write-enable registers carry no reset, and the registers that feed clock-gate
       enables are reset through their D inputs or carry no reset, so that every change the
       reset makes near the SRAM is timed.
     - bench runs ``resets`` and ``reset_length``, and the reset-path timing check (no miss
       on the placed design)
   * - S2
     - The plan did not define how the saturation unit assigns a crossing, so the model and
       the RTL could disagree.
     - medium
     - Crossing s is assigned to s when x[s-1] > SAT_T1 and x[s-2] > SAT_T2, otherwise to
       s+1.
     - bench run ``saturation``, the model's tests
   * - S3
     - The requirement sets the power targets at the slow corner, but the plan read them at
       the typical corner.
     - medium
     - The specification computes the three figures and both ratios at the slow corner over
       standard cells only. ``make power`` (``scripts/power.py``) simulates the three bench runs
       on the netlist of the routed database and reads their activity into OpenROAD with the
       routed extraction at the slow and typical corners. It fails when a ratio misses its
       limit at the slow corner or when the dumps annotate less than 95% of the pins, and
       ``make signoff`` runs it too.
     - ``make power`` on run 9: full load 36.91 mW, partial 15.48 mW (41.9%) and idle
       4.33 mW (11.7%) at the slow corner, and 44.78, 18.81 and 5.33 mW at the typical
       corner

The lean clock tree of release 1.1 was reviewed before it was routed, by a reviewer who had no
part in its plan. The reviewer worked each case below through the tree stage of the first lean
build (placement parasitics) and the Liberty tables.

.. list-table:: Lean clock tree review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the balancing delay below the gates, a gate's clock pin runs up to 2 ns ahead of
       its registers. Before repair 37 enables missed setup, worst -1.96 ns at lane 2's IN
       gate, whose enable comes from ``adc_strobe`` (3.3 ns input delay from the mean
       arrival). After repair 38 of 235 enables kept less than 0.4 ns, against 3 in release
       1.0's tree. The plan said the enables had several ns to spare.
     - high
     - After setup repair, the delay cells next to a gate move ahead of it until its enable
       keeps 0.4 ns of setup at the slow corner (``flow/clock_enables.tcl``). The cells moved
       run in every cycle and are counted in the power figures.
     - run 13: 59 delay cells moved ahead of 39 gates at the tree stage, and a second round
       of the routed repair (``make eco``) for an enable that its first round broke; sign-off's
       setup, +0.057 ns at worst
   * - T2
     - The buffers were sized before the tree builder's delay buffers came out. A trunk
       buffer sized ``sg13g2_buf_4`` for a delay buffer 33 um away then drove five loads up to
       721 um away, 0.35 ns of slew at the slow corner at lane 3's SRAM gate. 21 clock nets
       were over the 0.15 ns limit.
     - high
     - The tree builder's delay buffers and dummy loads come out before sizing, and sizing
       repeats until no buffer changes. Nets over the limit are named by a warning.
     - run 13: 274 delay buffers and 242 dummy loads out before sizing; eleven nets warned
       over 0.15 ns (worst 0.28 ns, lane subtrees about 700 um across), kept after repeaters on
       them cost 0.35 ns of insertion delay
   * - T3
     - 17 registers in lanes 0 and 1 read 0.19 to 0.20 ns of clock-pin slew at the typical
       corner at the tree stage, on leaves whose registers lie 711 to 777 um apart, against
       the plan's clusters within 50 um and the 150 ps limit.
     - medium
     - The plan gives the leaves as the tree builder's clusters, most within 50 um. Routed,
       the same leaves read 0.098 ns in release 1.0, and sign-off measures the routed pins.
     - run 13: sign-off's clock-pin slew at the typical corner, 119 ps
   * - T4
     - The specification called the lean tree the default while the flow's default was
       still release 1.0's tree.
     - low
     - The default follows the signed-off tree.
     - run 13, built with the lean tree as the default
   * - T5
     - The release's power goals were checked by ``make power`` but not given in the
       specification, and the plan's claim that the balancing change removes almost all of the
       always-running tree overstated it: the trunk and ungated leaves are still 54% of the
       clock network's idle power.
     - medium
     - The Power section gives the goals, sign-off holds the 15 mW clock-network goal, and the
       Clock tree section gives the idle breakdown.
     - run 13: ``make power`` (full 28.59 mW, partial 40.2%, idle 8.4% at slow) and
       sign-off's goal (9.50 mW)
   * - T6
     - The plan gave no hold cost. The tree stage took 1,069 hold buffers against 872 with
       release 1.0's tree, mostly on scan paths between branches with their own delay chains.
     - low
     - The plan states the cost.
     - run 13: 1,489 hold buffers against 1,193 in run 12
   * - T7
     - The tree builder's 231 dummy loads stayed, 22 of them on the trunk, which runs in
       every cycle, among them ``sg13g2_inv_8`` cells of 22.5 fF.
     - medium
     - They come out with the delay buffers (T2).
     - run 13: 242 dummy loads removed at the tree stage
   * - T8
     - The plan said that the SRAM's early clock shrinks its address and data hold windows.
       It adds hold margin and costs setup (``A_DIN`` hold +0.22 ns at slow, address setup
       +6.2 ns).
     - low
     - Reworded.
     - run 13: sign-off's hold, +0.031 ns at worst

Two more faults of release 1.1 came to light after that review, through the project's checks
and sign-off rather than a reviewer. They are listed here with the same columns.

.. list-table:: Release 1.1, found by checks after the review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan kept release 1.0's outline. The lean tree took 42,707 um\ :sup:`2` of cells
       out of the routed design, and run 13's final layout stood at 53.72%, outside the 56%
       +- 2 points that ``make utilization`` holds.
     - high
     - The outline is sized again from run 13's routed area at 56% (the specification's
       sections RTL freeze and Floorplan): core 1,786.08 x 1,190.70 um in a die of
       1,852.32 x 1,234.88 um, pins, SRAM columns and grid placed from the core's corner as
       before.
     - run 14 (release 1.1 build): ``make utilization``
   * - C2
     - The routed repair's second round only resized for setup. A fanout buffer that the first
       round made (``sg13g2_buf_1``, timed without its own wire) drove 321 fF on the
       extraction of the first release 1.1 build, over the 300 fF of its Liberty, and
       sign-off's capacitance check failed in both modes.
     - high
     - The second round sizes a signal driver over its capacitance or slew limit up within its
       family, in place, clock nets left alone (``flow/eco.tcl``).
     - run 14 (release 1.1 build): sign-off's electrical check

Release 1.2's ECO of the inclusive peak threshold was reviewed before its layout was final, by
a reviewer who had no part in its plan. The reviewer worked the cases through the
specification's sections Peak rule, Test plan and ECO of release 1.2, the plan that
``eco/peak_patch.py`` wrote for release 1.1's netlist, the path reports of both layouts
(``make eco-paths``) and the partial output of a development sign-off of ``ppr_eco``. That
sign-off and the ECO's path report were run on the first ECO database, routed before the
stage dealt with the clock tree's non-default rules. None of the fixes below had been made at
the time of the review. The fix columns give what was done afterwards, and the last column
the run that shows it.

These cases held. A peak exactly at the threshold, thresholds 0 and 16383, and an unarmed
(crossing TAPS-1) and a just armed (crossing TAPS) crossing at equality are played in all 18
channels by the threshold case of bench run ``vectors``, and the saturated peak at 16383 by
the same case. In each lane the edited gate reaches exactly three endpoints in release 1.1's
netlist, the peak flag register and the enables of the fraction and SRAM request clock gates,
so ``lookup`` follows the new rule with the flag. In lanes 1, 3 and 5 the joined pin goes to a
second input of the same gate that already reads the armed flag, so an unarmed crossing is
still never a peak. With release 1.1's RTL planted in the patched copy, run ``vectors`` ends
in BENCH FAIL with 106 errors, both in the older vectors case (channel 5 at its threshold) and
in the threshold case, so the fault ``release_1_1_peak_rule`` catches the old rule. The ports,
pins, pin order, outline, clock-tree cells and placement of the first ECO database pass
sign-off's frozen check, and its equivalence, bench, gate-level and slack checks pass.

.. list-table:: Release 1.2 ECO review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or decision
     - Covered by
   * - E1
     - The first ECO database was routed without holding the other nets. Against release
       1.1's final DEF, 344 of the nets that remain have new wiring, 302 of them with unchanged
       pins, and 273 of those belong to the clock network (``clknet_*``, gated clocks and
       ``clock_delay_*`` nets). Sign-off's frozen check counts 358 nets rerouted. The plan
       says that only the 42 nets whose pins changed are routed again and that the clock tree
       stays, and the path reports and the development sign-off rest on this database.
     - high
     - The router redraws those clock nets because it finds their non-default spacing broken
       747 times in release 1.1's layout, where the kit's rules hold. Holding every other net
       as special wiring left 7 violations that it could not clear and then crashed it
       (signal 11 in its database update), and holding them by removing their guides left 747.
       ``eco/peak_eco.tcl`` now routes with the rules' spacing at the kit's and restores the
       wires under the rules wherever their shapes did not change. The layout, ``make
       eco-paths`` and sign-off of ``ppr_eco`` were run again on the new database.
     - release build of release 1.2: frozen check and ``eco/rerouted.py``
   * - E2
     - Sign-off counts a net whose wiring is gone as rerouted. The 18 nets that the edits
       leave without pins therefore add to the 42 routed again, and the goal of at most 42
       nets rerouted fails unless 18 of the 42, each with a pin added or removed, come back
       with exactly their old wiring.
     - medium
     - The plan states both counts (60 in all), and the goal allows up to 66 for signal wires
       that the router moves beside the new ones.
     - release build of release 1.2: goals
   * - E3
     - The interface document tells software that wants release 1.1's behaviour to write the
       threshold one higher. For a release 1.1 threshold of 16383 that is 16384, which the
       14-bit register masks to 0. The model then reads back 0 and flags a rise from 0 to 1,
       where release 1.1 flagged nothing.
     - medium
     - The interface document gives the rule for release 1.1 thresholds up to 16382 and
       says that 16384 reads back as 0, and that release 1.2 cannot turn peak finding off by
       the threshold.
     - model test ``test_peak_at_threshold_16383`` of the patched copy
   * - E4
     - The section ECO of release 1.2 says that antenna repair may add diodes next to the
       rerouted nets. The script stops with FLW-748 as soon as ``repair_antennas`` inserts a
       diode, so no diode can stay in the layout.
     - low
     - The stage routes again after antenna repair, as the specification says.
     - release build of release 1.2: antenna check
   * - E5
     - The timing budget of the decision says that the edits move the budget by no more than
       a few picoseconds and that the equality branch is not the critical one. From the
       threshold words it was. The worst paths to the request gates moved by +0.372 ns
       (lane 2, +1.812 to +2.184 ns), +0.257 ns (lane 4) and +0.176 ns (lane 3), each from
       another threshold bit, and lane 3's worst decision path moved from +0.252 to
       +0.356 ns. The hold through the decision, given as at least +0.30 ns, is +0.298 ns on
       the ECO layout (lane 4, flag register from the armed flag). These figures also include
       the 302 extra reroutes of E1.
     - low
     - The section no longer predicts picoseconds. It says that the paths from the threshold
       words gain slack, and the release record gives both layouts' figures side by side.
     - ``make eco-paths`` on the release build
   * - E6
     - The test plan lists the threshold case at 16383 as exact, clamped and saturated, armed
       and unarmed. Every event of the 16383 episode falls at crossing TAPS or later, so none
       is unarmed.
     - low
     - The test plan now says which episodes hold unarmed crossings. The arming gate is the
       same at every threshold.
     - bench run ``vectors`` (threshold case)
   * - E7
     - ``eco/peak_patch.py`` checks only the peak flag register's input on fresh patterns,
       while the gate that it edits also drives the enables of the fraction and SRAM request
       clock gates. A plan that differed there would pass the script.
     - low
     - Left as it is. Sign-off's equivalence of the ECO netlist with a synthesis of the
       patched RTL proves every register and gate enable.
     - sign-off's equivalence

Release 2.0's plan for spare cells, shared tie cells and the configuration gate enables
(specification sections Spare cells, Tie cells and Configuration gate enables) was reviewed
before its layout was built, by a reviewer who had no part in it. The reviewer read the plan,
the flow and RTL changes, and a placed database of the first version of the plan (55 clusters
of 18 cells at 150 um, straight-line distance), ran the spare check on it and queried it in
OpenROAD. No clock tree, routing or power existed with spares at the time. The fix column gives
what was done afterwards.

These cases held. The captured decode equals the old write term for every address (channels 18
to 31, word indices 6 and 7, reads, table and global addresses) and through reset, where the
captured flag is reset through D and the new registers may be unknown. The held transfer is
stable two edges before capture, so the existing bound of one period between the clocks covers
the decode and no other new logic, and the new registers are captured on the gate that the
synchronized request enables. Spare flops with ``scan_en`` held at 0 are not live, so
equivalence does not see them. After detailed placement every cluster held its kit within
8.4 um of its planned place, spare inputs were tied at eight pins at most, ``repair_design``
buffered no spare or tie net, and no chain ended on a spare.

.. list-table:: Release 2.0 plan review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or decision
     - Covered by
   * - S1
     - The distance was measured in a straight line, while the plan's wire-delay argument is
       about routed length. Measured as ``|dx| + |dy|``, 1,793 logic cells of the placed database
       stood beyond 150 um (worst 187 um), in the front ends between four clusters and at the
       CAP registers by the north SRAM pins.
     - medium
     - The distance is now ``|dx| + |dy|``. At 150 um that took 74 clusters and 2.7% of the
       standard-cell area, so the plan is 200 um with the wire argument restated, and the
       places come from a lattice that covers the whole core outside the SRAMs within 190 um.
     - ``make spares`` (CI at placement, sign-off on the final layout)
   * - S2
     - The spare check traced a flop's clock only through buffers, inverters and clock gates.
       The balancing step puts delay cells ahead of root-level registers, so every spare flop
       would have failed on a correct layout, and a spare behind a clock gate would have passed.
     - medium
     - The trace passes delay cells and fails on a clock gate. Both cases are tests.
     - ``scripts/test_spares.py``; ``make spares`` on the final layout
   * - S3
     - The threshold word's gate enable also takes the compute reset through the reset tree,
       which the RTL change does not touch (+1.77 ns against +3.10 ns for the new decode with
       placement parasitics). The word index was still decoded in the execute cycle in every
       lane, so an enable was seven cells deep, not two or three gates.
     - medium
     - The slot and word are now registered one-hot at capture, and an enable is one AND of
       registered bits. The reset term stays, measured at +1.36 ns in release 1.2's layout, and
       ``make config-paths`` reports it for the 18 threshold-word gates.
     - bench; ``make config-paths`` on the final layout
   * - S4
     - Nothing checked the design's shared tie cells, and one pin stood 70.1 um from its cell.
       Groups at SRAM pins had their centre inside the macro and were legalized 31 to 36 um
       away.
     - medium-low
     - ``make spares`` checks every shared tie cell against eight pins (diodes aside) and
       100 um, the limit the section Tie cells now gives for a reach of 80 um before
       legalization, and fails on any tie cell that is neither shared nor spare. A group at an
       SRAM is set in the row beside the macro, outside the halo.
     - ``make spares``; ``scripts/test_spares.py``
   * - S5
     - The stated 2.2% left out the spares' 330 tie cells. With them the spares took 2.83% of the
       placed standard-cell area, above the aim of about 1 to 2%.
     - low-medium
     - The kit is one cell of each kind (14 cells) in 45 clusters at the new distance, and the
       figure counts the tie cells: 10,533 um\ :sup:`2`, about 1.5%.
     - ``make spares`` (area line)
   * - S6
     - The power argument counted only the spare flops' clock pins. They also need an ungated
       tree out to every cluster, with balancing delay.
     - low
     - The specification counts the branches too, and the release record gives the measured
       figure. Gating each spare flop on a spare clock gate was considered and not done (a gate
       in every cluster and a gated branch in the tree).
     - ``make power`` on the final layout
   * - S7
     - The kit had no delay cell for a hold fix, no flop on ``ahb_hclk`` for a fix on the fabric
       side, and no clock gate.
     - low
     - Every cluster holds a ``sg13g2_dlygate4sd3_1``, and the ``bridge`` cluster's flop is on
       ``ahb_hclk``. No spare clock gate (S6).
     - ``make spares``
   * - S8
     - The flow kept spare flops off chain ends because a spare has no reset, but three chains
       already ended on functional flops without a reset.
     - low
     - The rule is gone, and spares stand anywhere in a chain.
     - ``make scan-shift``
   * - S9
     - The captured decode tested the word index against the last configuration word, which
       changes nothing because no lane has words 6 or 7. A mutant removing it would survive.
     - low
     - The term is gone. The one-hot select has no bit for words 6 and 7.
     - sign-off's mutants check
   * - S10
     - ``global_connect`` warned 1,001 times per placement stage that it passes over the
       ``dont_touch`` spares.
     - low
     - Supplies are connected before the spares are made ``dont_touch``.
     - placement logs

.. list-table:: Release 2.0, found by checks after the review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C3
     - Sign-off of run 16 (development build) measured 186.6 ps of slew at the typical corner
       on five clock pins of lane 2's table-request registers, over the 150 ps limit. The tree
       builder had moved their clock gate onto lane 2's SRAM, legalization put it above the
       SRAM, and five of the registers below were on a leaf sized on a placement estimate that
       crosses the SRAM, while the routed wire goes round it (0.293 ns at the slow corner).
     - high
     - Each round of the routed repair sizes up every clock buffer whose clock pins are over
       0.18 ns at the slow corner on the extraction (``ECO_CLOCK_SLEW_SLOW``, the
       specification's section Clock tree). Holding the gates in place during the tree was
       tried at the tree stage and not used.
     - release 2.0 build: sign-off's clocks check

.. list-table:: Release 2.1, found by checks after release 2.0
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C4
     - ``make reset-paths`` timed every database with ideal clocks and placement parasitics, so
       on the routed layout each clock pin switched at time zero. Timed with the tree and the
       extraction, release 2.0's layout misses three enables at the slow corner, by up to
       0.322 ns. The reset net was a chain of ``sg13g2_buf_1`` and ``buf_2`` that no repair
       timed, since OpenSTA leaves the clear arcs out, while the first-level gates are clocked
       about 2 ns before the reset's source.
     - high
     - The check times a database with its tree on propagated clocks and its extraction, one
       corner in a session, setup and hold at both corners, and fails on a 3 ns clk in CI. The
       routed repair times the reset's assertion into enables and SRAM pins
       (``flow/reset_arcs.tcl``).
     - release 2.1 build: ``make reset-paths`` in ``make signoff``
