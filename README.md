# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/final.png" width="480" alt="Routed layout, run 12">

*Routed layout of run 12: six SRAMs in three columns facing the back-end band, lane logic
to the south, input registers along the south pins, output registers along the east.*

## Targets and results

The RTL is frozen at TAPS = 4 (sources of commit e3f70ea) with the outline that 56% and 3:2
give. The figures below come from run 12, whose flow is that of commit fe4168c, judged with
`make signoff RECORD=1`; runs are recorded in [runs/](runs/README.rst). The design is flat, so
flat timing is sign-off's own and no separate flat analysis exists.

The design is signed off. `make signoff` on run 12 ended **SIGNOFF PASS** with 29 checks
passed and `signoff/pending` empty, and every project check passed, current density once its
script had learned to read the new grid's via arrays (see run 12's record).

**Release 1.0 is commit 78c221a.** Its build was made from a clean clone of commit ba4e78c,
whose RTL, constraints and flow are those of 78c221a, with an empty build folder (`make
signoff RECORD=1`, SIGNOFF PASS), `make views` built and checked the hand-off
views, and `signoff run signoff/ppr.toml --release` ended SIGNOFF PASS with 30 checks passed.
The clean build repeats run 12 exactly (same DEF, netlist and layout, same sign-off figures),
so the table below holds for the release. The release run is recorded in
[runs/release-1.0.rst](runs/release-1.0.rst).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at slow, hold at slow, typical and fast, both modes | 8.3166 ns | setup +0.312 ns, hold +0.029 ns (worst over modes and corners, extracted, 5% OCV, the fast corner with the SRAM's -55 C view, as the kit has no -40 C one) | run 12, sign-off |
| Fabric clock | 20 ns | met in the same run | run 12, sign-off |
| Port registers near the mean clock arrival | 0.5 ns | 0.165 ns (mean arrival 3.08 ns at slow, 1.29 ns at fast) | run 12, sign-off |
| Clock-pin slew at typical | 150 ps | 98 ps | run 12, sign-off |
| Scan shift | 25 MHz, full scan | 8 chains (826 x 6, 824 and 99 flops) shift in order on the final netlist (`make scan-shift`) | run 12 |
| Throughput | 3 channels per lane per crossing | 3.000 | bench run workload |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | bench run workload |
| Placed cells | about 32,000 (estimate) | 37,088 standard cells after placement at TAPS 4, 16% over; 42,079 routed with scan, tree, hold buffers and 1,234 antenna diodes (`make cell-kinds`) | run 12 |
| Outline and utilization | 3:2, 56% | die 1,891.20 x 1,260.80 um, core 1,824.96 x 1,217.16 um, 55.65% (`make utilization`) | run 12 |
| Idle and partial power | at most 15% and 45% of full load | idle 14.2%, partial 43.8% (see Power) | run 12 |
| Flip-flops behind clock gates | at least 90% | 98.67% (5,801 of 5,879) | run 12 |
| Static IR drop | at most 2% per rail | 0.18% (2.1 mV) from the TopMetal2 pins | run 12, sign-off |
| Current density | technology LEF's DC limits | worst 0.829 of the limit, Via1 to Via4 judged per um2 of cut (`make current-density`) | run 12 |
| TopMetal2 spacing beside wide lines | 5 um | closest 31.8 um (`make tm2-spacing`) | run 12 |
| DRC, LVS, antennas, routing | clean | clean; the kit's stricter antenna deck finds one gate at 200.4 against 200, which may stand up to 220 (`make antenna-strict`) | run 12, sign-off |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass: 100% lines, 99.4% branches, 29 of 30 and 20 of 20 mutants | run 12, sign-off |

## Power

Power comes from `make power` on the routed database of run 12. It counts the standard cells
only, with the SRAM macros left out, because the specification sets its power targets on the
standard cells at the slow corner. Activity comes from gate-level simulation of the final
netlist in three bench runs, each read from its first to its last strobe: 600 strobes, one
every third `clk` cycle, after configuration and table loads, 14,951.5 ns each. The activity
covered 98.92% of the pins in every case.

| Case | Bench run | Strobe window (ns) | Slow (mW) | Typical (mW) | Of full load, slow | Limit |
|---|---|---|---|---|---|---|
| full load | `workload`, six lanes | 96,882.1 to 111,833.6 | 38.09 | 46.28 | | |
| partial load | `partial`, lanes 0 and 1 | 45,402.1 to 60,349.2 | 16.68 | 20.32 | 43.8% | 45% |
| idle | `idle`, no lane enabled | 18,042.1 to 32,989.6 | 5.42 | 6.71 | 14.2% | 15% |

The typical figures are for information. Sign-off's own figure for the workload at the typical
corner, SRAMs included, is 47.6 mW, of which 21.5 mW is in the clock network. The activity
files and the report are among the hand-off views (`make views`, in `build/views/power`).
Both ratios hold with less room than in run 9 (11.7% and 41.9%): the balanced tree puts 551
buffer steps ahead of the clock gates, which switch in every cycle.

## What is closed and what is open

Closed, in run 12 and CI:

- Function: the reference model and its tests, the twelve bench runs, coverage and mutants run
  in CI on every landing (`make ci`), and in sign-off also on the synthesized and final
  netlists, with equivalence and the RTL match. `make formal` proves that the one surviving
  mutant (the MAC stage's slot code without its reset) changes no lane output under the
  specification's reset rules, by k-induction in about 9 minutes, and shows the same miter
  failing for two registers whose lost reset does show.
- RTL freeze: the sources of commit e3f70ea at TAPS = 4. The specification gives the freeze
  and the outline, sized to 56% of run 5's routed area, which the sign-off limits now hold.
- Physical: scan in eight chains, a clock tree planned level by level and balanced against the
  timer (the specification's section Clock tree), SRAM clocks 0.65 to 0.75 ns ahead of their
  capture registers, routing on Metal2 to Metal5 with antenna repair and diodes at the SRAMs,
  fill without decap cells, the GDS, DRC and LVS clean, static IR drop 0.18%.
- Timing: setup and hold in both modes at all three corners after the scripted repair of the
  routed design (`make eco`), port skew 0.165 ns.
- The project's checks of what sign-off does not measure, all in `make signoff`: scan shift,
  the four-state reset simulation, the reset-assertion timing, the three power figures and
  both ratios, clock-gate coverage, utilization, current density and TopMetal2 spacing. Each is
  seen to fail on bad input in its tests (`pytest scripts`). The SDC sets no
  `set_max_transition -clock_path`, so clock slew is left to sign-off's own check.
- Hand-off views (`make views`): GDS, LEF abstract with pin antenna areas, Liberty at slow,
  typical and fast, the netlist with three SPEFs, both SDCs and the power activity, with a
  check that they agree. The integration notes are `doc/integration.rst`.

Open:

- Placed cells are 16% over the 32,000 estimate at the smallest filter length the architects
  accept; no value of TAPS brings them within 10%.
- Placement leaves the south-west and south-east corners of the core nearly empty.
- The idle share (14.2% against 15%) has little room. A cheaper delay step in the balanced
  tree is the first thing to try if it must come down.
- The SRAM's fast view is characterized at -55 C, the standard cells' at -40 C.

## Tools

The project needs these, all installed on the build machine: `signoff` (the sign-off command,
1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD 26Q2, Yosys 0.69 with `read_slang`,
Verilator 5.046, Icarus Verilog 13, SymbiYosys with Yices, KLayout with its Python module, Python 3.11 with pytest and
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
| `make views` | the hand-off views of the final layout in `build/views` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, power activity) and their check |
| `make clock-report` | clock arrival by group of registers at the slow and fast corners, and the port registers' distance from the mean |
| `make antenna-strict`, `make cell-kinds`, `make formal` | the kit's antenna deck in its stricter form on the GDS, cells by kind (`REPORT_DB=`), the proof for the surviving mutant |
| `make integration-figures` | the figures of the integration notes from the final layout and sign-off's output |
| `make timing-report`, `make picture` | slack summary and a layout picture of a saved database (`REPORT_DB=`, `PICTURE_DB=`) |
| `python3 tests/gen_cases.py` | writes the vectors in `tests/cases/` from the reference model |

The specification is `doc/specification.rst`, the interface `doc/interface.rst`, the
integration notes `doc/integration.rst`, and the design review table `doc/design_review.rst`.
