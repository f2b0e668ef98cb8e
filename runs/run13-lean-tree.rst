==============================
Run 13: the lean clock tree
==============================

Run 13 rebuilds release 1.0's layout (run 12) from its placement with the lean clock tree of the
specification's section Clock tree (``CLOCK_TREE = lean``, now the default). The tree
builder's delay buffers and dummy loads are removed, every clock buffer is sized to the smallest
that keeps 0.15 ns of slew at the slow corner, each gate's balancing delay goes below the gate,
and delay moves back ahead of a gate whose enable keeps less than 0.4 ns of setup. The routed
repair now runs in two rounds. The flow is that of this record's commit, built from run 12's
placement (same synthesis, floorplan and placement inputs) on 8 threads, and judged with
``make signoff RECORD=1``.

Ideas were judged at the tree stage with ``make power-estimate`` (placement parasitics,
activity simulated on that netlist) and ``make clock-report``, before any was routed:

.. list-table:: Tree stage, workload at the typical corner unless noted
   :header-rows: 1

   * - Tree
     - Clock network
     - Full load, slow
     - Partial, slow
     - Idle, slow
     - Mean arrival, slow
     - Delay cells
   * - release 1.0 (run 12's tree stage)
     - 21.5 mW
     - 37.81 mW
     - 43.8%
     - 14.0%
     - 3.08 ns (routed)
     - 605
   * - buffers sized, delay below the gates
     - 9.4 mW
     - 28.03 mW
     - 39.7%
     - 7.4%
     - 3.83 ns
     - 933
   * - the same, trunk held to 0.08 ns of slew
     - not estimated
     - 
     - 
     - 
     - 3.72 ns
     - 902
   * - tree builder's cells removed before sizing, repeaters on long nets
     - not estimated
     - 
     - 
     - 
     - 4.21 ns
     - 1,160
   * - tree builder's cells removed before sizing, enables 0.4 ns (run 13)
     - 9.7 mW
     - 28.30 mW
     - 40.3%
     - 8.2%
     - 3.85 ns
     - 852, and 59 moved ahead of 39 gates

Holding the trunk to 0.08 ns took only 0.13 ns off the insertion delay, so the trunk keeps the
common limit. Repeaters halfway along the few nets that even ``sg13g2_buf_16`` cannot drive
within the limit (lane subtrees about 700 um across) added 0.35 ns to the latest lane, and
every other branch was then delayed to it, so those nets keep their slew (eleven warnings,
worst 0.28 ns at the slow corner by the placement estimate). The first lean build with a 0.25 ns
enable margin (12 gates) was routed and judged for timing only: its enables lost up to 0.9 ns
between the tree stage and routing and needed the routed repair to close (setup +0.047 ns),
so run 13 keeps 0.4 ns.

The flow's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - 274 delay buffers and 242 dummy loads of the tree builder removed; 1,671 of 1,679
       buffers resized, 11 gates given a buffer, 35 buffers enlarged; ``clk`` balanced to
       3.851 ns (155 branches, worst 0.093 ns off), ``ahb_hclk`` to 0.924 ns; 852 delay cells;
       SRAM clocks 0.645 to 0.761 ns ahead of their capture registers; 59 delay cells moved
       ahead of 39 gates for their enables; 1,072 hold buffers
   * - Global route
     - no overflow; Metal2 45.5%, Metal3 40.3%, Metal4 14.4%, Metal5 11.0%; 390 hold buffers
   * - Detailed route
     - 0 violations
   * - ``make eco``, first round
     - routed: setup +0.051 ns, hold -0.008 ns; two nets driven by a new buffer, 23 hold
       buffers, 143 nets routed again
   * - ``make eco``, second round
     - on the first round's extraction: setup -0.085 ns at a configuration gate's enable; two
       cells resized, 4 hold buffers, 25 nets routed again; after: setup +0.130 ns, hold
       +0.031 ns (the flow's view)

The second round exists because of that enable. Its path starts at the reset synchronizer and
runs down the reset tree into the enable of lane 1's slot 2 word 3 gate, whose clock runs 2.3 ns
ahead of its registers. Routed, it had +0.60 ns. The first round's fanout repair then put an
``sg13g2_buf_1`` on eleven loads of the reset tree (1.3 ns of slew), timed without the new
net's wire, and the extraction of its result read -0.085 ns. Two earlier tries inside one round
failed: timing that round on placement parasitics for its new nets still missed the path, and
a second setup repair at a 0.5 ns margin strung nine ``sg13g2_buf_1`` cells on another
enable's path (-0.244 ns). Resizing on the new extraction mends the buffer in place.

Clock tree on the routed design (``make clock-report``, no derates):

::

    corner slow
    IN 0                 36    3.613    3.621    3.632    0.018  13-13
    OUT 3                42    3.797    3.803    3.811    0.014  14-14
    lane 2              650    3.627    3.793    4.126    0.500  12-19
    SRAM 5                1    2.870    2.870    2.870    0.000  11-11
    clock clk: 5786 registers, mean 3.799, least 2.870, greatest 4.126
    clock clk: port register farthest from the mean 0.186 ns (lanes[0].in_word[11]$_DFF_PN0_/CLK, 3.613)
    hold buffers 1489
    corner fast
    clock clk: 5786 registers, mean 1.504, least 1.147, greatest 1.636

The late registers of lane 2 are again its SRAM request registers, as in run 12. Their gate is
placed 235 um south of them, and the wire from the buffer beside it detours round the SRAM
after routing, which the placement estimate that balanced the branch does not see:

::

    trace lanes[2].lane.lane_table.request_address[0]$_DFF_P_/CLK 4.126
      clkbuf_1_0__f_lanes\[2\].lane.lane_table.request_clk sg13g2_buf_8  788.6  869.4  4.088
      clkbuf_0_lanes\[2\].lane.lane_table.request_clk    sg13g2_buf_4      869.3  873.2  3.890
      clock_gate_driver_311551                           sg13g2_buf_4      868.8  635.0  3.654

``make power`` on the final database (standard cells, slow corner unless noted):

::

    case     run       annotated   slow mW    typ mW  of full  limit  result
    full     workload     99.11%    28.585    34.205
    partial  partial      99.11%    11.492    13.751    40.2%    45%  PASS
    idle     idle         99.11%     2.409     2.904     8.4%    15%  PASS
    clock network, full: 7.765 mW slow, 9.503 mW typ
    clock network, partial: 3.924 mW slow, 4.790 mW typ
    clock network, idle: 1.715 mW slow, 2.103 mW typ

.. list-table:: Run 12 (release 1.0) against run 13
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - clock network, workload at typical (sign-off, ``clock_power_mw``)
     - 21.5 mW
     - 9.50 mW
   * - block, workload at typical (sign-off, SRAMs included)
     - 47.6 mW
     - 35.5 mW
   * - full load, slow (``make power``)
     - 38.09 mW
     - 28.59 mW
   * - partial load, slow, and its share
     - 16.68 mW, 43.8%
     - 11.49 mW, 40.2%
   * - idle, slow, and its share
     - 5.42 mW, 14.2%
     - 2.41 mW, 8.4%
   * - mean clock arrival at the ``clk`` registers, slow and fast
     - 3.08 ns, 1.29 ns
     - 3.80 ns, 1.50 ns
   * - spread over the ``clk`` registers (sign-off's skew)
     - 0.61 ns
     - 0.51 ns
   * - port registers from the mean (sign-off, ``func``)
     - 0.165 ns
     - 0.187 ns
   * - clock-pin slew at typical
     - 98 ps
     - 119 ps
   * - hold buffers
     - 1,193
     - 1,489
   * - setup and hold slack, worst over modes and corners (sign-off)
     - +0.312 ns, +0.029 ns
     - +0.057 ns, +0.031 ns

Sign-off (``make signoff RECORD=1``, 1.6d):

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 4684 s
    PASS  goals        4 of 4 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks all pass but one: scan shift through the 8 chains, gate coverage 98.67%,
the four-state reset simulation, the reset-assertion timing (0 misses), ``make power`` with the
release goals, current density (worst 0.446 of the limit) and TopMetal2 spacing (31.8 um).
``make utilization`` fails: 53.72% against 56% +- 2 points, because the lean tree took 42,707
um\ :sup:`2` of cells out of an outline fixed at RTL freeze. ``make antenna-strict`` on the new
GDS finds nothing over 200, and ``make views`` passes (models within 0.6 ps of the layout, the
handed-off SDCs within 0.0 ps of the flow's).

The clock network's power at typical fell by 56%, and standard-cell power at full load by
a quarter. The balancing cells under the gates stop with them, so idle and partial load fall
further than full load. The tree holds 304 more hold buffers than release 1.0's, because the
delay chains below the gates are not shared between branches. The insertion delay is 0.7 ns
longer, as the plan expected of the smaller buffers, and the port registers stay well inside
the 0.5 ns window.
