====
Runs
====

Every flow run that decided something, newest last. Slack is at the slow corner for setup and
at the fast corner for hold. Up to run 4 it comes from the flow's own reports at the stage
reached (placement parasitics before routing, global-route parasitics at global route). From
run 5 on it is sign-off's, or the extraction that ``make eco`` scales to the corners as
sign-off does, after that repair. Area is utilization counted as standard-cell plus SRAM area
over the core. Power is the slow-corner share of full load for partial load and idle.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cells, area
   * - `1 <run1-taps5-first-pass.rst>`_
     - TAPS 5, commit 206288a
     - detailed route
     - -0.05 / -0.12 at global route; 0 / 0 at placement
     - +0.03 after the tree
     - 0
     - 0 (router)
     - 39,848 placed, 53.5% at placement
   * - `2 <run2-taps4-placement.rst>`_
     - TAPS 4, commit 1a30807
     - detailed placement
     - 0 / 0 (worst +1.00)
     - -0.55 before the tree
     - not run
     - not run
     - 36,249 placed, 53.6%
   * - `3 <run3-taps4-first-route.rst>`_
     - TAPS 4, commit 1a30807
     - GDS
     - -0.35 / -0.52 extracted; 0 / 0 at global route
     - -0.04
     - 0
     - 0 (router)
     - 60% with repair cells
   * - `4 <run4-taps4-reset-fix.rst>`_
     - TAPS 4 and the reset fix, the commit that adds its record
     - detailed placement
     - 0 / 0 (worst +0.99)
     - -0.55 before the tree
     - not run
     - not run
     - 37,088 placed, 54.1%

   * - `5 <run5-taps4-first-signoff.rst>`_
     - frozen RTL, old outline, commit c01355c records it
     - GDS and full sign-off
     - -0.836 / -12.39 (sign-off)
     - -0.036 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 41,807 cells, 59.9%; power 46.3% and 17.7%
   * - `6 <run6-frozen-outline.rst>`_
     - frozen outline, sg13g2_buf_16 tree
     - GDS
     - -0.213 / -0.213 after ECO (-0.747 / -1.156 routed)
     - +0.031 after ECO
     - 0
     - 0 (router)
     - 50.5% at placement
   * - `7 <run7-no-balancing.rst>`_
     - run 6 without latency balancing
     - GDS
     - -0.665 / -0.665 (sign-off)
     - -0.003 (sign-off)
     - 0
     - 0 (router)
     - power 39.8% and 9.0%; port skew 1.16 ns
   * - `8 <run8-small-trunk.rst>`_
     - run 6 with a sg13g2_buf_4 trunk
     - GDS
     - -0.688 / -0.688 (sign-off)
     - +0.036 (sign-off)
     - 0
     - 0 (router)
     - power 44.1% and 12.4%; clock-pin slew 171 ps
   * - `9 <run9-signoff-of-record.rst>`_
     - frozen RTL and outline, every fix of runs 5 to 8
     - GDS, full sign-off and own checks
     - +0.072 / 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 42,290 cells, 55.5%; power 41.9% and 11.7%; port skew 0.577 ns
   * - `10 <run10-output-clocks.rst>`_
     - run 9 with OUT gates moved up the tree
     - GDS
     - +0.042 / 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 0 (router)
     - port skew 0.525 ns; 3 electrical misses; not adopted
   * - `11 <run11-balanced-tree.rst>`_
     - tree balanced against the timer, 4.4 um TopMetal1 straps, commit 489b031
     - GDS and a sign-off run, not recorded
     - +0.139 / 0 after ECO (flow's view)
     - +0.029 after ECO
     - 0
     - 0 (router)
     - 42,076 cells; power 43.8% and 14.2%; port skew 0.096 ns; 4 slew misses
   * - `12 <run12-signoff-pass.rst>`_
     - run 11 with the routed repair of commit fe4168c
     - GDS, full sign-off and own checks
     - +0.312 / 0 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 42,079 cells, 55.65%; power 43.8% and 14.2%; port skew 0.165 ns; SIGNOFF PASS
   * - `1.0 <release-1.0.rst>`_
     - clean clone of ba4e78c, judged at 78c221a
     - GDS, full sign-off, own checks, views, ``--release``
     - +0.312 / 0 (sign-off)
     - +0.029 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - the same layout as run 12; SIGNOFF PASS with the release bars
   * - `13 <run13-lean-tree.rst>`_
     - the lean clock tree from run 12's placement, commit 226cbb8
     - GDS, full sign-off, own checks, views
     - +0.057 / 0 (sign-off)
     - +0.031 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 42,417 cells, 53.72%; power 40.2% and 8.4%; clock network 9.50 mW; port skew 0.187 ns; SIGNOFF PASS; utilization check fails
   * - `14, first build <release-1.1.rst>`_
     - the outline sized again, a clean clone of commit 71654ad
     - GDS, full sign-off, own checks
     - +0.074 / 0 (sign-off)
     - +0.038 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 42,443 cells, 56.13%; SIGNOFF FAIL on one net's capacitance (321 fF of 300); every own check passes
   * - `14, release 1.1 <release-1.1.rst>`_
     - the second ECO round sizes up drivers over their limits, a clean clone of commit 88569c3
     - GDS, full sign-off, own checks, views, ``--release``
     - +0.074 / 0 (sign-off)
     - +0.038 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 42,443 cells, 56.13%; power 39.7% and 8.1%; clock network 9.56 mW; port skew 0.193 ns; SIGNOFF PASS with the release bars
   * - `15, first ECO layout <release-1.2.rst>`_
     - the ECO of the inclusive threshold on run 14's database, plain incremental routing
     - ECO stage, GDS, full sign-off of ``ppr_eco``
     - +0.075 / 0 (sign-off)
     - +0.038 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 18 gates removed; SIGNOFF FAIL on the goals alone: 358 nets rerouted, 273 of them clock nets
   * - `15, release 1.2 <release-1.2.rst>`_
     - the ECO stage routing at the kit's spacing under the clock rules, a clean clone of commit c101b73
     - release 1.1 rebuilt, ECO stage, GDS, full sign-off of both levels, own checks, views, ``--release``
     - +0.074 / 0 (sign-off)
     - +0.038 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 42,425 cells, 56.12%; power 39.7% and 8.1%; clock network 9.56 mW; 63 nets rerouted; SIGNOFF PASS on ``ppr`` and ``ppr_eco``
   * - `16, release 2.0 development build <release-2.0.rst>`_
     - release 2.0's sources, shared ties and spare clusters, commit 2a198ca, in the workspace
     - synthesis to GDS, sign-off of ``ppr``, own checks, views
     - +0.212 / 0 (sign-off)
     - +0.032 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 41,068 cells and 855 spare cells, 56.25%; power 41.3% and 9.8%; SIGNOFF FAIL on clock-pin slew alone (186.6 ps at 5 pins, typical)
   * - `17, clock-buffer sizing on run 16 <release-2.0.rst>`_
     - run 16's routed database through the eco and final stages with commit 2e6327f, 7 threads
     - eco stage, GDS, sign-off groups clocks, slack, electrical, placement, routing, antenna, power, IR drop, LVS
     - +0.260 / 0 (sign-off)
     - +0.031 (sign-off)
     - 0
     - not run
     - ten clock buffers sized; clock-pin slew 128.75 ps; antenna check failed on one net (ratio 201 of 200)
   * - `18, first release 2.0 build <release-2.0.rst>`_
     - a clean clone of commit 37563c4
     - synthesis to the routed repair, stopped
     - +0.256 after the first eco round (flow's extraction)
     - +0.024 there
     - 0
     - not run
     - routed database equal to run 16's; ``check_antennas`` found one net over the rule after each eco round
   * - `20, release 2.0 <release-2.0.rst>`_
     - antenna repair repeated in the routed repair, a clean clone of commit da08324
     - GDS, full sign-off, own checks, views, ``--release``
     - +0.260 / 0 (sign-off)
     - +0.031 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 41,079 cells and 855 spare cells, 56.27%; power 41.4% and 9.9%; clock network 10.03 mW; clock-pin slew 128.8 ps; SIGNOFF PASS with the release bars
   * - `21, release 2.1 <release-2.1.rst>`_
     - routed repair timing the reset's assertion, a clean clone of commit dd9e915
     - GDS, full sign-off (SIGNOFF PASS, the kit's extra DRC rules included), own checks, views, ``--release`` (SIGNOFF PASS)
     - +0.284 / 0 (sign-off); reset paths +0.336 at slow
     - +0.030 (sign-off); reset paths +1.190 at fast
     - 0
     - 0 (sign-off's DRC with the kit's extra rules)
     - 16 cells resized in the first eco round against 7 in run 22
   * - `22 <release-2.0.rst>`_
     - release 2.0's layout built again: run 21's routed stage, commit e88fead's routed repair
     - GDS, ``make reset-paths`` with the extraction
     - +0.260 (flow's extraction); reset paths -0.322 at slow, three enables
     - +0.031; reset paths +1.193 at fast
     - 0
     - not run
     - equal to run 20 by ``make spares``, ``make utilization`` and ``make config-paths``

Pictures are in img/, drawn with ``make picture``.

Run 4 supersedes run 2 as the placement of record. Runs 7, 8 and 10 were trial builds in
folders of their own, judged with ``signoff run signoff/ppr.toml -D flow=FOLDER --only
clocks,slack,electrical``, and run 11 with a full sign-off run in such a folder. Run 12 is
release 1.0's run, which the release run repeats from a clean clone. Run 13 is the lean clock
tree on release 1.0's outline. Run 14 is release 1.1's build, made twice from clean clones.
Run 15 is release 1.2's: the ECO on run 14's layout, first as a development run and then in a
clean clone that rebuilt release 1.1 as well. Run 16 is release 2.0's development build. Runs 17 to 20
follow its clock-pin slew failure: run 17 tried the fix on run 16's routed database, run 18 was
the first release build, stopped for an antenna violation, and run 19, the antenna fix tried on
run 16's routed database at 7 threads, was stopped after its first eco round (no net over the
rule) to free the machine. Run 20 is release 2.0's build. Run 21 is release 2.1's build, the
run of record for level ``ppr``: its figures are in ``signoff.csv``. Run 22 is release 2.0's
layout built again from run 21's routed stage, on which the reset-path check was first run
with the clock tree and the extraction.
