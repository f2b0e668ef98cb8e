=======================================
Run 12: SIGNOFF PASS, the run of record
=======================================

Run 12 is run 11's build with the routed repair of commit fe4168c. ``make eco`` now puts an
``sg13g2_buf_8`` beside the driver of every net that ``repair_design`` leaves over its slew or
capacitance limit. The port-skew row is gone from ``signoff/pending``. Only the repair stage
and the final stage ran again, from run 11's routed database, and the whole was judged with
``make signoff RECORD=1`` on 8 threads.

The flow's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``make eco``
     - routed: setup -0.446 ns (two SRAM-address endpoints), hold +0.019 ns; repair: 11
       buffers and 4 resized cells from ``repair_design``, then three nets driven by a new
       buffer (``FLW-0734``), one resized cell and a pin swap for setup, 15 hold buffers,
       183 nets routed again with 0 violations; after: setup +0.312 ns, hold +0.029 ns

Sign-off (``signoff run signoff/ppr.toml --record``, 1.6d):

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 4035 s
    SIGNOFF PASS ppr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 9
     - Run 12
   * - setup, worst over modes and corners
     - +0.072 ns
     - +0.312 ns
   * - hold, worst over modes and corners
     - +0.035 ns
     - +0.029 ns (fast corner, shift mode)
   * - port skew
     - 0.577 ns
     - 0.165 ns
   * - clock latency (mean, slow) and skew
     - 3.40 ns
     - 3.08 ns, 0.61 ns over all ``clk`` registers
   * - clock-pin slew at typical
     - 97 ps
     - 98 ps
   * - placed cells, cell area
     - 42,290, 754,734 um\ :sup:`2`
     - 42,079, 757,724 um\ :sup:`2`
   * - static IR drop
     - 0.22%
     - 0.18% (2.1 mV)
   * - power of the workload at typical
     - 46.1 mW, 19.9 mW in the clock network
     - 47.6 mW, 21.5 mW in the clock network
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The project's own checks, run by the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift``)
     - 8 chains (826 x 6, 824, 99) shift in order at 40 ns on the final netlist
   * - clock gates (``make gate-coverage``)
     - 5,801 of 5,879 flip-flops (98.67%)
   * - four-state reset (``make reset-x``)
     - no output unknown after either reset
   * - reset assertion (``make reset-paths``)
     - 105 of 1,171 enable and SRAM pins reached, none late
   * - power (``make power``), slow corner
     - full 38.09 mW, partial 16.68 mW (43.8%), idle 5.42 mW (14.2%); typical 46.28, 20.32
       and 6.71 mW
   * - current density (``make current-density``)
     - failed in this run: 46,800 Metal2 pieces "on no shape" and, once fixed, vias "matched by
       4 pieces"; see below
   * - TopMetal2 spacing (``make tm2-spacing``)
     - closest line beside a wide one at 31.8 um
   * - utilization (``make utilization``)
     - 55.65%

The current-density check failed on the new grid, not on a current. The IR solution models each
eleven-cut via array as up to four parallel via pieces with Metal2 pieces between the cuts, and
the script knew only one piece per via and metal on wires. It now takes a via array's metal as a
shape and judges each via by the sum of its pieces, with tests for both (commit c81675f). Run
again on run 12's sign-off output it passes, worst 0.829 of the limit:

::

    Via1   5885   0.8294   0.1317   0.1588  VSS  (1784.420, 657.720), 11 cuts, 0.3971 um2, 4 pieces
                  0.0299  read as mA per cut, for information
    Metal1 494885 0.2918   0.1284     0.44  VSS  ... 0.440 um wide
    PASS every layer within its DC limit, worst 0.8294

Run 9's stacks, judged the same way, were at 1.49.

After sign-off, ``make antenna-strict`` ran the kit's antenna deck in its stricter form on the
final GDS (494 s on 3 threads). Nothing is over 220. One gate stands at 200.4 against the limit
of 200, which the guide lets stand up to 220: the input of ``fanout11296`` (``sg13g2_buf_1``) on
net ``net11324``, counted through Metal4, reported twice at (1633.57, 448.80) and (1633.57,
447.08). ``make views`` built every hand-off view from run 12 and its check passed (pins agree
across LEF, Liberty, netlist and GDS labels; the models' port arcs agree with timing on the
layout to within 0.5 ps).

Run 12 was built in the working build folder from run 11's placed and routed databases, not
from a clean checkout. The release run repeats it from a clean clone.

.. image:: img/final.png
   :width: 600
