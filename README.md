# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/placed.png" width="480" alt="Placed layout, run 4">

*Placed layout of run 4 (TAPS 4): six SRAMs in three columns facing the back-end band, lane
logic to the south, input registers along the south pins, output registers along the east.*

## Targets and results

Figures come from the commit named in each row's run; runs are recorded in [runs/](runs/README.rst).
The design is not signed off: it has been taken through placement at its chosen filter length.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, slow corner setup | 8.3166 ns | WNS 0, worst slack +0.99 ns at placement, ideal clocks (run 3 routed: -0.35 ns extracted, before any closure work) | run 4 |
| Fabric clock, slow corner setup | 20 ns | worst slack +9.00 ns at placement | run 4 |
| Hold, fast corner | met | -0.04 ns on the first routed pass (run 3), not yet closed | run 3 |
| Throughput | 3 channels per lane per crossing | 3.000 | bench run workload, on the RTL of run 4 |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | bench run workload |
| Placed cells | about 32,000 (estimate) | 37,088 at TAPS 4, 16% over (922 of them tie cells) | run 4 |
| Outline and utilization | 3:2, 56% | 1,831.20 x 1,220.80 um die, 54.1% at placement | run 4 |
| Flip-flops behind clock gates | at least 90% | 98.67% (5,801 of 5,879), `make gate-coverage` on the placed database | run 4 |
| Scan | full scan, eight chains | 826 x 6, 824 and 99 flops, all shift in order at 40 ns (`make scan-shift`, placed database, no delays) | run 4 |
| Idle and partial power | at most 15% and 45% of full load | not yet measured | |
| Static IR drop | at most 2% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet run by sign-off (run 3 routed with no router or antenna violations) | run 3 |

## What is closed and what is open

Closed (CI runs the first three items and the placement on every landing):

- The reference model and its tests; the twelve testbench runs against the model's vectors and
  the bench's own arithmetic; mutants (`signoff run --only lock,design,bench,mutants`). Coverage
  also passes (90% of lines and branches) but joins CI at RTL freeze.
- The constraints of both modes (`signoff run --early` passes lock, sdc, constrained and
  exceptions on the placed database) and the floorplan and scan targets of the placed design.
- The four-state Icarus simulation (`make reset-x`): no output is unknown after either reset.
- Placement at TAPS 4 meets setup at the slow corner with 0.99 ns to spare.
- The timed assertion of the compute reset (`make reset-paths`): no clock-gate enable or SRAM
  pin is reached late (run 4).
- Scan shift through all eight chains and clock-gate coverage on the placed netlist. These need
  the placed database and run outside CI; their own tests on small netlists run in CI.
- Gate-level simulation (`signoff run --only gatesim`): all twelve runs pass from three random
  starts and from all ones on the synthesized netlist of run 4, and on run 3's final netlist.

Open:

- Clock tree, routing, GDS and a full sign-off run at TAPS 4, with the power, IR-drop and
  current-density scripts, and scan shift and gate coverage again on the final netlist.
- Timing closure after the tree: the first routed pass (run 3, before the reset fix) missed
  setup by 0.35 ns and hold by 0.04 ns, with 360 large delay buffers at the root of the clk tree.
- Placed cells are 16% over the 32,000 estimate at the smallest filter length the architects
  accept; no value of TAPS brings them within 10%.
- One mutant survives: the removed reset of the MAC stage's slot code, which its own clock
  clears within one cycle of any legal reset, so no port shows it.

## Tools

The project needs these, all installed on the build machine: `signoff` (the sign-off command,
1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD 26Q2, Yosys 0.69 with `read_slang`,
Verilator 5.046, Python 3.11 with pytest and docutils, KLayout's Python module for the
pictures, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, floorplan-check tests, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, `signoff run --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, from the saved database before it |
| `make timing-report`, `make reset-paths`, `make scan-shift`, `make gate-coverage`, `make picture` | slack summary, the reset-assertion check, the scan-shift simulation, the clock-gate count and a layout picture of a saved database (`REPORT_DB=`, `PICTURE_DB=`) |
| `make reset-x` | the four-state reset simulation in Icarus |
| `python3 tests/gen_cases.py` | writes the vectors in `tests/cases/` from the reference model |

The specification is `doc/specification.rst`, the interface `doc/interface.rst`, and the
design review table `doc/design_review.rst`.
