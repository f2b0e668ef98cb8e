# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/placed.png" width="480" alt="Placed layout, run 2">

*Placed layout of run 2 (TAPS 4): six SRAMs in three columns facing the back-end band, lane
logic to the south, input registers along the south pins, output registers along the east.*

## Targets and results

Figures come from the commit named in each row's run; runs are recorded in [runs/](runs/README.rst).
The design is not signed off: it has been taken through placement at its chosen filter length.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, slow corner setup | 8.3166 ns | WNS 0, worst slack +1.00 ns at placement, ideal clocks | run 2, commit 1a30807 |
| Fabric clock, slow corner setup | 20 ns | worst slack +8.80 ns at placement | run 2 |
| Hold, fast corner | met | not yet measured at TAPS 4 (run 1 at TAPS 5: +0.03 ns after the tree) | run 1 |
| Throughput | 3 channels per lane per crossing | 3.000 | bench run workload, commit e2284a0 |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | bench run workload |
| Placed cells | about 32,000 (estimate) | 36,249 at TAPS 4, 13% over | run 2 |
| Outline and utilization | 3:2, 56% | 1,831.20 x 1,220.80 um die, 53.6% at placement | run 2 |
| Flip-flops behind clock gates | at least 90% | 98.66% (5,729 of 5,807), `make gate-coverage` on the placed database | run 2 |
| Scan | full scan, eight chains | 816 x 6, 812 and 99 flops, all shift in order at 40 ns (`make scan-shift`, placed database, no delays) | run 2 |
| Idle and partial power | at most 15% and 45% of full load | not yet measured | |
| Static IR drop | at most 2% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet run (run 1 routed with no router violations at TAPS 5) | |

## What is closed and what is open

Closed (CI runs the first three items and the placement on every landing):

- The reference model and its tests; the twelve testbench runs against the model's vectors and
  the bench's own arithmetic; mutants (`signoff run --only lock,design,bench,mutants`). Coverage
  also passes (90% of lines and branches) but joins CI at RTL freeze.
- The constraints of both modes (`signoff run --early` passes lock, sdc, constrained and
  exceptions on the placed database) and the floorplan and scan targets of the placed design.
- The four-state Icarus simulation (`make reset-x`): no output is unknown after either reset.
- Placement at TAPS 4 meets setup at the slow corner with 1.00 ns to spare.
- Scan shift through all eight chains and clock-gate coverage on the placed netlist. These need
  the placed database and run outside CI; their own tests on small netlists run in CI.

Open:

- Clock tree, routing, GDS and a full sign-off run at TAPS 4, with the power, IR-drop and
  current-density scripts, and scan shift and gate coverage again on the final netlist.
- The timed assertion of the compute reset (`make reset-paths`): the SRAM clock gates meet and
  no SRAM pin is reached, but 125 other clock-gate enables miss by up to 3.05 ns at placement,
  because the reset net is buffered for slew only. It stands in `signoff/pending`.
- Placed cells are 13% over the 32,000 estimate at the smallest filter length the architects
  accept; no value of TAPS brings them within 10%.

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
