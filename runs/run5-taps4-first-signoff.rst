=========================================================
Run 5: first full sign-off run on a routed, scanned GDS
=========================================================

Run 5 takes the placement of run 4 (TAPS 4, with the reset fix) through the clock tree,
routing and GDS, and then through every check of ``signoff run signoff/ppr.toml`` in both
modes at the slow, typical and fast corners. It also fixed the outline at RTL freeze.

Changes against run 3's flow, each from a finding of that run:

* The trunk of the clk tree has buffers every 200 um instead of 100 um. Trial trees on the
  placement of run 4 gave 3.0 to 3.5 ns of insertion delay at the slow corner instead of 3.5 to
  4.0 ns, and 948 hold buffers after the tree instead of 1,499.
* The SRAM clocks are taken early from the tree (``flow/sram_clock.tcl``). The tree builder had
  balanced each SRAM clock gate against the deepest registers with a private chain of delay
  buffers. The gate's clock input now moves up that chain, and the SRAMs are clocked 0.73 to
  0.80 ns ahead of their balanced arrival. On the trial tree the read into CAP went from +0.46
  to +1.23 ns of slack.
* An antenna diode stands beside every connected SRAM input and every gate that an SRAM output
  drives (1,122 diodes), since the SRAM's LEF has no antenna areas.

The flow's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and repair
     - 346 delay buffers (sg13g2_buf_16), 948 hold buffers, setup +0.125 ns after repair
   * - Global route
     - no overflow; Metal2 48.6%, Metal3 43.7%, Metal4 14.1%, Metal5 11.8% used; setup +0.10 ns,
       one hold endpoint left at -0.159 ns
   * - Detailed route
     - 0 violations after 5 iterations, 2.17 m of wire, 25 minutes from the tree to the GDS on
       8 threads
   * - Final report (nominal extraction)
     - setup -0.21 ns, TNS -1.22 ns; clk period_min 8.53 ns

Sign-off (``signoff run signoff/ppr.toml``, 1.6d) ended SIGNOFF FAIL with 27 checks passed.
DRC (46 minutes), LVS, antennas, routing, grid, IR drop (0.20%, 2.4 mV), equivalence, the RTL
match, crossings, structure, gatesim (24 runs on the synthesized and final netlists), bench,
coverage (100% of lines, 99.4% of branches), mutants, clocks (clock-pin slew 115 ps at
typical, port skew 0.48 ns), constraints and exceptions passed. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, func, slow
     - -0.836 ns, 22 endpoints, TNS -12.39 ns
     - ``regs.address`` decode into the configuration clock-gate enables of lane 0: a
       sg13g2_nand3_1 drives 0.14 pF with a 1.92 ns slew. Global-route parasitics showed this
       path at +0.10 ns.
   * - hold, func, all corners
     - -0.036 ns at fast, 15 endpoints
     - a scan path (``SCD``) between lanes 2 and 5, left by hold repair at global route
   * - hold, shift, all corners
     - -0.140 ns at slow
     - ``rst_n`` into the synchronizer's first flop, untimed for hold in the functional mode
       that the flow repairs
   * - electrical, slew at slow
     - 19 pins over, worst 3.33 ns against 2.507
     - the same decode nets
   * - electrical, fanout
     - 5 clock buffers at 16
     - the tree builder hangs sixteen leaf buffers on the root buffer of a compact gated net
       (``interp.data_clk`` of lanes 1 to 5)
   * - electrical, slew at typical
     - 0.499 ns against 0.476 on an SRAM address pin
     - the SRAM's typical view limits slew more tightly than the slow view that the flow
       repairs against
   * - record
     - no ``runs/signoff.csv`` yet
     -

The project's own checks on run 5:

* utilization (``scripts/utilization.py``): 59.91%, (764,748 + 478,319) um\ :sup:`2` over
  2,074,852 um\ :sup:`2`, against 56 +- 2, a miss;
* power (``scripts/power.py``, the flow's nominal SPEF at both corners): full load 41.07 mW,
  partial 19.02 mW (46.3%) and idle 7.27 mW (17.7%) at the slow corner, both ratios missed.
  Of the 7.27 mW idle, 6.58 mW is clock power, and the 330 delay buffers alone take 4.19 mW:
  they sit ahead of the clock gates and switch in every cycle.

What followed:

* The outline was fixed at RTL freeze from this run's routed area: a core of
  1,824.96 x 1,217.16 um (55.96%) in a die of 1,891.20 x 1,260.80 um.
* Repair after global routing works to a setup margin of 0.5 ns.
* A delay cell holds ``rst_n`` into the synchronizer for the shift mode.
* A scripted repair of the routed design (``make eco``) works on the routed database against
  its extraction, scaled to the slow and fast corners as sign-off scales it, and routes only
  the nets it touched. On this run's routed database it read the same slack as sign-off
  (-0.836 ns setup, -0.036 ns hold), cleared hold (+0.034 ns), and brought setup to -0.58 ns;
  it cannot re-buffer the long decode nets, which must therefore close before routing.
* Clock nets over the fanout limit are split after the tree (``flow/clock_fanout.tcl``).
* The tree's trunk and delay buffers became sg13g2_buf_4, to cut the power of the branches
  that switch in every cycle.
* The scan stitching now takes every cell with a scan input. On the frozen outline, timing-
  driven placement had already upsized one flop to another scan cell, which the stitch then
  left out of its chain; the placement check caught the unconstrained scan input.
