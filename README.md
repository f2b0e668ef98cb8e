# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/final.png" width="480" alt="Routed layout, run 9">

*Routed layout of run 9: six SRAMs in three columns facing the back-end band, lane logic
to the south, input registers along the south pins, output registers along the east.*

## Targets and results

The RTL is frozen at TAPS = 4 (sources of commit e3f70ea) with the outline that 56% and 3:2
give. The figures below come from run 9, built from commit a136d38 with `make signoff`;
runs are recorded in [runs/](runs/README.rst). The design is flat, so flat timing is
sign-off's own and no separate flat analysis exists.

The design is not signed off. `make signoff` on run 9 ended SIGNOFF FAIL with 28 checks
passed and one item failed, the port skew at the slow corner (0.577 ns against 0.5 ns), which
stands in `signoff/pending`; `signoff run --only clocks` now reports it as open. Every project
check passed.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at slow, hold at slow, typical and fast, both modes | 8.3166 ns | setup +0.072 ns, hold +0.035 ns (worst over modes and corners, extracted, 5% OCV, the fast corner with the SRAM's -55 C view, as the kit has no -40 C one) | run 9, sign-off |
| Fabric clock | 20 ns | met in the same run | run 9, sign-off |
| Scan shift | 25 MHz, full scan | 8 chains (826 x 6, 824 and 99 flops) shift in order on the final netlist (`make scan-shift`) | run 9 |
| Throughput | 3 channels per lane per crossing | 3.000 | bench run workload |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | bench run workload |
| Placed cells | about 32,000 (estimate) | 42,290 at TAPS 4 with scan, tree, hold buffers and 1,122 antenna diodes; 37,094 after placement, 16% over | run 9 |
| Outline and utilization | 3:2, 56% | die 1,891.20 x 1,260.80 um, core 1,824.96 x 1,217.16 um, 55.51% (`make utilization`) | run 9 |
| Idle and partial power | at most 15% and 45% of full load | idle 11.7%, partial 41.9% (4.33 and 15.48 of 36.91 mW, slow corner, `make power`) | run 9 |
| Flip-flops behind clock gates | at least 90% | 98.67% (5,801 of 5,879) | run 9 |
| Static IR drop | at most 2% per rail | 0.22% (2.7 mV) from the TopMetal2 pins | run 9, sign-off |
| Current density | technology LEF's DC limits | worst 0.223 of the limit (`make current-density`) | run 9 |
| TopMetal2 spacing beside wide lines | 5 um | closest 31.8 um (`make tm2-spacing`) | run 9 |
| Clock-pin slew at typical | 150 ps | 97 ps | run 9, sign-off |
| Port registers near the mean clock arrival | 0.5 ns | 0.577 ns at slow: the OUT registers of lane 4, open | run 9, sign-off |
| DRC, LVS, antennas, routing | clean | clean | run 9, sign-off |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass: 100% lines, 99.4% branches, 29 of 30 and 20 of 20 mutants | run 9, sign-off |

## What is closed and what is open

Closed, in run 9 and CI:

- Function: the reference model and its tests, the twelve bench runs, coverage and mutants run
  in CI on every landing (`make ci`), and in sign-off also on the synthesized and final
  netlists, with equivalence and the RTL match.
- RTL freeze: the sources of commit e3f70ea at TAPS = 4. The specification gives the freeze
  and the outline, sized to 56% of run 5's routed area. An RTL change now needs a reason from a
  report, a review or a failing test.
- Physical: scan in eight chains, clock trees for both clocks within the fanout limit and the
  typical clock-pin slew, SRAM clocks taken early, routing on Metal2 to Metal5 with antenna
  repair and diodes at the SRAMs, fill without decap cells, the GDS, DRC and LVS clean, static
  IR drop 0.22%.
- Timing: setup and hold in both modes at all three corners after the scripted repair of the
  routed design (`make eco`).
- The project's checks of what sign-off does not measure, all in `make signoff`: scan shift,
  the four-state reset simulation, the reset-assertion timing, the three power figures and
  both ratios, clock-gate coverage, utilization, current density and TopMetal2 spacing. Each is
  seen to fail on bad input in its tests (`pytest scripts`). The SDC sets no
  `set_max_transition -clock_path`, so clock slew is left to sign-off's own check.

Open:

- Port skew: the OUT registers of lane 4 reach their clock 0.577 ns after the mean arrival of
  all registers at the slow corner, against 0.5 ns (`signoff/pending`). Moving the late OUT
  gates up the tree (run 10) left the IN registers of lanes 3 and 4 at 0.525 ns.
- Placed cells are 16% over the 32,000 estimate at the smallest filter length the architects
  accept; no value of TAPS brings them within 10%.
- One mutant survives: the removed reset of the MAC stage's slot code, which its own clock
  clears within one cycle of any legal reset, so no port shows it. `make formal` proves this by
  k-induction on a miter of the lane against the mutant, which keeps every lane output equal
  from any common start under the specification's reset rules (about 9 minutes), while the same
  miter fails for two registers whose lost reset does show.
- Placement leaves the south-west and south-east corners of the core nearly empty.
- The hand-off views (LEF, Liberty at both corners) are not built yet.

## Tools

The project needs these, all installed on the build machine: `signoff` (the sign-off command,
1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD 26Q2, Yosys 0.69 with `read_slang`,
Verilator 5.046, Icarus Verilog 13, KLayout with its Python module, Python 3.11 with pytest and
docutils, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model and script tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `signoff run --early` and the floorplan and scan check |
| `make signoff` | rebuilds every stage that is out of date, runs `signoff run signoff/ppr.toml` and then the own checks below; fails if any of them fails (`RECORD=1` renews `runs/signoff.csv`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, from the saved database before it; `eco` repairs the routed design against its extraction |
| `make power` | full, partial and idle power of the bench runs on the routed database, and both ratios |
| `make scan-shift`, `make gate-coverage`, `make reset-x`, `make reset-paths` | shift through every chain on a netlist, the share of gated flops, the four-state reset simulation, the timed assertion of the compute reset (`REPORT_DB=` names the database) |
| `make utilization`, `make tm2-spacing`, `make current-density` | utilization of the final layout, TopMetal2 spacing on the GDS, current density from sign-off's IR results |
| `make timing-report`, `make picture` | slack summary and a layout picture of a saved database (`REPORT_DB=`, `PICTURE_DB=`) |
| `python3 tests/gen_cases.py` | writes the vectors in `tests/cases/` from the reference model |

The specification is `doc/specification.rst`, the interface `doc/interface.rst`, and the
design review table `doc/design_review.rst`.
