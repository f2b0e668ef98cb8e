=============================================
Run 11: clock tree balanced against the timer
=============================================

Run 9 missed one sign-off item, port skew at the slow corner (0.577 ns against 0.5 ns, the
OUT registers of lane 4). Run 10 moved single gates and only moved the mean. Reading run 9's
tree with ``make clock-report`` showed why. The tree builder balances the gated branches with
its own model, and every branch carried a private chain of 4 to 10 ``sg13g2_buf_4`` delay
buffers, set before our post-tree steps resized 1,099 buffers and moved the SRAM clocks.
Against the timer the branches then came out uneven by up to 0.8 ns:

::

    trace lanes[4].word[3]$_DFF_PN0_/CLK 3.968            (run 9, slow, no derates)
      clkbuf_3_0__f_lanes\[4\].out_gate.gated_clk   sg13g2_buf_16    3.967
      lanes\[4\].out_gate.gate_cell                 sg13g2_slgcp_1   3.462
      delaybuf_57_clk ... delaybuf_74_clk           10 x sg13g2_buf_4 1.304 to 3.314
      clkbuf_3_7_0_clk                              sg13g2_buf_16    1.064
      clkbuf_0_clk                                  sg13g2_buf_4     0.523

Run 11 plans the tree as the specification's section Clock tree gives it: every buffer is
``sg13g2_buf_16``, the tree builder's delay buffers are removed after the tree, and
``flow/clock_balance.tcl`` delays every branch to the latest one beside it, as the timer
measures the tree, from the innermost gates up to the ports, with delay cells for the bulk and
buffer steps. The SRAM clocks are set 0.7 ns ahead of their capture registers in the same
step. A first try built the tree with ``-no_insertion_delay``, which also drops the tree
builder's split of registers from gates on each net. Then 163 lane registers per lane hung
on nets that also fed gates, each needing its own chain, and balancing took 2,547 buffers. With
the split kept and the delay buffers removed afterwards, it took 605 cells.

Run 11 also widens the TopMetal1 straps from 2.2 to 4.4 um. Judged in the LEF's unit (mA per
um\ :sup:`2` of cut), run 9's five-cut via stacks to the followpins carried up to 1.49 times
the limit (0.107 mA through 0.18 um\ :sup:`2`), and each stack now holds eleven cuts. That
changed the floorplan stage, so run 11 was built from synthesis on (run 6's synthesis,
unchanged inputs) with ``make final`` on 8 threads, at commit 489b031 for the flow.

.. list-table:: Clock tree, run 9 against run 11, final database with the routed extraction
   :header-rows: 1

   * - Figure
     - Run 9, slow
     - Run 11, slow
     - Run 9, fast
     - Run 11, fast
   * - mean arrival at the ``clk`` registers (insertion delay)
     - 3.397 ns
     - 3.077 ns
     - 1.388 ns
     - 1.287 ns
   * - IN register groups, mean by lane
     - 3.434 to 3.807
     - 2.984 to 3.095
     - 1.425 to 1.557
     - 1.252 to 1.296
   * - OUT register groups, mean by lane
     - 3.313 to 3.969
     - 3.047 to 3.116
     - 1.367 to 1.593
     - 1.279 to 1.310
   * - lane registers, mean by lane
     - 3.195 to 3.569
     - 2.995 to 3.146
     - 1.306 to 1.424
     - 1.254 to 1.304
   * - configuration registers, mean by lane
     - 3.457 to 3.825
     - 3.084 to 3.144
     - 1.425 to 1.562
     - 1.296 to 1.317
   * - all ``clk`` registers, least to greatest
     - 2.574 to 3.983
     - 2.221 to 3.511
     - 1.052 to 1.624
     - 0.927 to 1.417
   * - SRAM clock pins
     - 2.574 to 3.253
     - 2.221 to 2.484
     - 1.052 to 1.289
     - 0.927 to 1.053
   * - ``ahb_hclk`` registers, mean
     - 0.975
     - 0.859
     - 0.409
     - 0.366
   * - port register farthest from the mean
     - 0.578 ns
     - 0.096 ns
     - not read
     - 0.038 ns
   * - delay cells in the tree
     - 291 buffers
     - 551 ``sg13g2_buf_4`` and 54 ``sg13g2_dlygate4sd3_1``
     -
     -
   * - hold buffers
     - 1,762
     - 1,193
     -
     -
   * - clock network power, workload at typical (sign-off)
     - 19.9 of 46.1 mW
     - 21.5 of 47.6 mW (run 12, the same tree)
     -
     -

The flow's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and balancing
     - 274 tree-builder delay buffers removed; lane branches balanced to 2.74 to 3.26 ns,
       ``clk`` to 3.194 ns (155 branches, worst 0.094 ns off), ``ahb_hclk`` to 0.926 ns;
       605 delay cells; SRAM clocks 0.653 to 0.753 ns ahead of their capture registers;
       872 hold buffers after the tree
   * - Global route
     - no overflow; Metal2 45.4%, Metal3 40.3%, Metal4 14.4%, Metal5 10.8%
   * - Detailed route
     - 0 violations
   * - ``make eco``
     - routed: setup -0.446 ns at two SRAM-address endpoints, hold +0.019 ns; after: setup
       +0.139 ns, hold +0.029 ns (the flow's view)

A sign-off run on run 11's layout (``signoff run ... -D flow=build/flowC``, not recorded)
passed port skew and every timing item, and failed two: ``electrical``, four pins over the slew
limit at the slow corner, and ``clocks``, whose port-skew row in ``signoff/pending`` no longer
had a miss under it. The slew misses sit on nets that detour round an SRAM:

::

    lanes[2].lane.lane_table.request_address[8]$_DFF_P_/D   2.507   2.622   -0.114 (VIOLATED)
    _53975_/Y                                                2.507   2.620   -0.112 (VIOLATED)
    lanes[4].lane.lane_table.sram.memory/A_ADDR[2]           0.595   0.677   -0.081 (VIOLATED)
    lanes[2].lane.lane_table.sram.memory/A_ADDR[3]           0.595   0.668   -0.073 (VIOLATED)

An ``sg13g2_o21ai_1`` below lane 2's SRAM drives a flop above it through 0.175 pF, and two
``sg13g2_buf_2`` drive SRAM address pins the same way. They were over the limit already at
routing, and ``repair_design`` on extracted parasitics cannot rebuffer a net. ``make eco`` now
places an ``sg13g2_buf_8`` beside the driver of every net still over its slew or capacitance
limit after ``repair_design``, which is run 12.

``make power`` on run 11 passed with less room than run 9: full 38.10 mW, partial 16.67 mW
(43.8% against 45%) and idle 5.42 mW (14.2% against 15%) at the slow corner. The 551 buffer
steps ahead of the gates switch in every cycle. Most branches needed less than the 0.6 ns of
one delay cell, so the bulk went to buffers, and a cheaper step is the first thing to try if
the idle share must come down.
