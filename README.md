# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/final.png" width="480" alt="Routed layout, run 13">

*Routed layout of run 13: six SRAMs in three columns facing the back-end band, lane logic
to the south, input registers along the south pins, output registers along the east.*

## Targets and results

The RTL is frozen at TAPS = 4 (sources of commit e3f70ea) with the outline that 56% and 3:2
give. The design is flat, so flat timing is sign-off's own and no separate flat analysis
exists. Runs are recorded in [runs/](runs/README.rst).

**Release 1.0 is commit 78c221a** (run 12, every clock buffer `sg13g2_buf_16`). Its build was
made from a clean clone of commit ba4e78c, whose RTL, constraints and flow are those of
78c221a, with an empty build folder: `make signoff RECORD=1` (SIGNOFF PASS), `make views`, and
`signoff run signoff/ppr.toml --release` (SIGNOFF PASS, 30 checks). The release run is recorded
in [runs/release-1.0.rst](runs/release-1.0.rst).

**Release 1.1 recovers clock-network power** with the lean clock tree of the specification's
section Clock tree, now the flow's default. Run 13 builds it from run 12's placement with the
flow of commit 226cbb8 and is judged with `make signoff RECORD=1`: **SIGNOFF PASS** with 29 checks passed, this release's goal included, and `signoff/pending` empty; of the project's checks, all pass but utilization (see Open). The release
build of 1.1 from a clean checkout has not been made yet, so release 1.1 has no commit yet and
release 1.0 stays the signed-off release. Run 13 is recorded in
[runs/run13-lean-tree.rst](runs/run13-lean-tree.rst).

| Target (the specification's) | Limit | Release 1.0 (run 12) | Run 13 (lean tree) |
|---|---|---|---|
| Compute clock, setup at slow, hold at slow, typical and fast, both modes | 8.3166 ns | setup +0.312 ns, hold +0.029 ns | setup +0.057 ns, hold +0.031 ns |
| Fabric clock | 20 ns | met | met |
| Port registers near the mean clock arrival | 0.5 ns | 0.165 ns (mean arrival 3.08 ns at slow, 1.29 ns at fast) | 0.187 ns (mean arrival 3.80 ns at slow, 1.50 ns at fast) |
| Clock-pin slew at typical | 150 ps | 98 ps | 119 ps |
| Scan shift | 25 MHz, full scan | 8 chains (826 x 6, 824 and 99 flops) shift in order on the final netlist | the same 8 chains shift in order on the final netlist (`make scan-shift`) |
| Throughput | 3 channels per lane per crossing | 3.000 | 3.000 |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | 11 |
| Placed cells | about 32,000 (estimate) | 37,088 after placement at TAPS 4, 16% over; 42,079 routed | 37,088 after placement (the same); 42,417 routed |
| Outline and utilization | 3:2, 56% | die 1,891.20 x 1,260.80 um, core 1,824.96 x 1,217.16 um, 55.65% | the same outline, 53.72%, below the 54% that `make utilization` allows (see Open) |
| Idle and partial power | at most 15% and 45% of full load | idle 14.2%, partial 43.8% | idle 8.4%, partial 40.2% (see Power) |
| Flip-flops behind clock gates | at least 90% | 98.67% (5,801 of 5,879) | 98.67% (5,801 of 5,879) |
| Static IR drop | at most 2% per rail | 0.18% (2.1 mV) | 0.14% (1.65 mV) |
| Current density | technology LEF's DC limits | worst 0.829 of the limit | worst 0.446 of the limit (`make current-density`) |
| TopMetal2 spacing beside wide lines | 5 um | closest 31.8 um | closest 31.8 um (`make tm2-spacing`) |
| DRC, LVS, antennas, routing | clean | clean; the stricter antenna deck finds one gate at 200.4, which may stand up to 220 | clean; the stricter antenna deck finds nothing over 200 |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass: 100% lines, 99.4% branches, 29 of 30 and 20 of 20 mutants (release 1.0 build) | pass: 100% lines, 99.4% branches, 29 of 30 and 20 of 20 mutants |

The release's own goals, on top of the specification's limits (`make power` and sign-off's
goals):

| Goal | Release 1.0 (run 12) | Run 13 |
|---|---|---|
| Clock network, workload at typical (sign-off, `clock_power_mw`), at most 15 mW | 21.5 mW | 9.50 mW |
| Standard-cell power at slow, full load, below 38.09 mW | 38.09 mW | 28.59 mW |
| Idle at most 14.0% and partial at most 44.0% of full load, at slow | 14.2%, 43.8% | 8.4%, 40.2% |

The mutant figures come from sign-off's mutants check, which draws its mutants afresh in each
run: the release 1.0 build caught 29 of 30 and 20 of 20 (survivor: the MAC slot code without
its reset); a sign-off of a clean checkout of commit 029f1b8 caught 28 of 30 (the second
survivor removes the reset of a FIR channel's history); run 13 caught 29 of 30 and 20 of 20 (survivor: the MAC slot code; both FIR history mutants were set aside by the tool's rule).
`make formal` proves that neither survivor changes a lane output under the specification's
reset, strobe and lane-state rules.

## Power

Power comes from `make power` on the routed database of run 13. It counts the standard cells
only, with the SRAM macros left out, because the specification sets its power targets on the
standard cells at the slow corner. Activity comes from gate-level simulation of the final
netlist in three bench runs, each read from its first to its last strobe: 600 strobes, one
every third `clk` cycle, after configuration and table loads, 14,951.5 ns each. The activity
covered 99.11% of the pins in every case.

| Case | Bench run | Strobe window (ns) | Slow (mW) | Typical (mW) | Clock network, typical (mW) | Of full load, slow | Release 1.0, slow |
|---|---|---|---|---|---|---|---|
| full load | `workload`, six lanes | 96,882.1 to 111,833.6 | 28.59 | 34.21 | 9.50 | | 38.09 mW |
| partial load | `partial`, lanes 0 and 1 | 45,402.1 to 60,349.2 | 11.49 | 13.75 | 4.79 | 40.2% | 43.8% |
| idle | `idle`, no lane enabled | 18,042.1 to 32,989.6 | 2.41 | 2.90 | 2.10 | 8.4% | 14.2% |

The typical figures are for information. Sign-off's own figure for the workload at the typical
corner, SRAMs included, is 35.5 mW, of which 9.50 mW is in the clock network (release
1.0: 47.6 and 21.5 mW). The leaves and trees below the clock gates are `sg13g2_buf_4` where
release 1.0 had `sg13g2_buf_16`, and the balancing delay sits below the gates, where it stops
with them. What still runs while idle is mostly the trunk and the ungated registers' leaves.
The activity files and the report are among the hand-off views (`make views`, in
`build/views/power`).

## What is closed and what is open

Closed, in run 13 and CI:

- Function: the reference model and its tests, the twelve bench runs, coverage and mutants run
  in CI on every landing (`make ci`), and in sign-off also on the synthesized and final
  netlists, with equivalence and the RTL match. `make formal` proves by k-induction that the
  two mutants that have survived (the MAC stage's slot code and a FIR channel's history without
  their resets) change no lane output, and shows the same miter failing for controls whose
  lost reset does show (about 31 minutes).
- RTL freeze: the sources of commit e3f70ea at TAPS = 4. The specification gives the freeze
  and the outline, sized to 56% of run 5's routed area, which the sign-off limits now hold.
- Physical: scan in eight chains, the lean clock tree planned level by level, sized for its
  loads and balanced against the timer with its delay below the gates, SRAM clocks 0.65 to
  0.76 ns ahead of their capture registers, routing on Metal2 to Metal5 with antenna repair and
  diodes at the SRAMs, fill without decap cells, the GDS, DRC and LVS clean.
- Timing: setup and hold in both modes at all three corners after the scripted repair of the
  routed design in two rounds (`make eco`).
- Power: the release's goals, with the clock network at 9.50 mW against 21.5 mW.
- The project's checks of what sign-off does not measure, all in `make signoff`: scan shift,
  the four-state reset simulation, the reset-assertion timing, the three power figures, both
  ratios and the release goals, clock-gate coverage, utilization, current density and
  TopMetal2 spacing. Each is seen to fail on bad input in its tests (`pytest scripts`). The SDC
  sets no `set_max_transition -clock_path`, so clock slew is left to sign-off's own check.
- Hand-off views (`make views`) of run 13: GDS, LEF abstract with pin antenna areas, Liberty
  at slow, typical and fast, the netlist with three SPEFs, both SDCs as the timer writes them
  (standing alone, checked against the flow's SDCs within 1 ps, 0.0 ps seen) and the power
  activity, with a check that they agree (models within 5 ps of the layout, 0.6 ps seen). The
  integration notes are `doc/integration.rst`; their figures are still run 12's.

Open:

- Utilization of run 13's final layout is 53.72%, outside the 56% +- 2 points that `make
  utilization` holds, so `make signoff` fails on that check alone. The lean tree took 42,707
  um2 of cells out (715,017 against 757,724 um2) while the outline stays as fixed at RTL
  freeze. Keeping 56% would take a smaller outline, about 2,131,000 um2 of core, and every
  stage again from the floorplan.
- Release 1.1 is not built yet. Its build from a clean checkout with an empty build folder
  (`make signoff RECORD=1`, `make views`, `signoff run signoff/ppr.toml --release`) is next.
- The integration notes' figures (`make integration-figures`) are run 12's.
- Placed cells are 16% over the 32,000 estimate at the smallest filter length the architects
  accept; no value of TAPS brings them within 10%.
- Placement leaves the south-west and south-east corners of the core nearly empty, and lane
  2's SRAM request gate lies 235 um from its registers, which arrive about 0.33 ns after the
  mean clock (not port registers).
- Eleven clock nets of the lane subtrees stay over the 0.15 ns slew plan at the slow corner by
  the placement estimate (worst 0.28 ns); sign-off's register clock-pin slew passes.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, from the saved database before it; `eco` repairs the routed design against its extraction; `CLOCK_TREE=full` builds release 1.0's clock tree instead of the lean one |
| `make power` | full, partial and idle power of the bench runs on the routed database, both ratios, the clock network's part, and the release goals |
| `make power-estimate` | the same figures on an unrouted database (`ESTIMATE_DB=`, the tree stage's by default) with parasitics estimated from the placement, for judging a clock tree before routing it |
| `make scan-shift`, `make gate-coverage`, `make reset-x`, `make reset-paths` | shift through every chain on a netlist, the share of gated flops, the four-state reset simulation, the timed assertion of the compute reset (`REPORT_DB=` names the database) |
| `make utilization`, `make tm2-spacing`, `make current-density` | utilization of the final layout, TopMetal2 spacing on the GDS, current density from sign-off's IR results |
| `make views` | the hand-off views of the final layout in `build/views` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDCs written by the timer so that they stand alone, power activity) and their check |
| `make clock-report` | clock arrival by group of registers at the slow and fast corners, and the port registers' distance from the mean (`CLOCK_DB=` and `CLOCK_SPEF=` for another database, an empty `CLOCK_SPEF` for placement parasitics) |
| `make antenna-strict`, `make cell-kinds`, `make formal` | the kit's antenna deck in its stricter form on the GDS, cells by kind (`REPORT_DB=`), the proofs for the two surviving mutants and their controls (about 31 minutes) |
| `make integration-figures` | the figures of the integration notes from the final layout and sign-off's output |
| `make timing-report`, `make picture` | slack summary and a layout picture of a saved database (`REPORT_DB=`, `PICTURE_DB=`) |
| `python3 tests/gen_cases.py` | writes the vectors in `tests/cases/` from the reference model |

The specification is `doc/specification.rst`, the interface `doc/interface.rst`, the
integration notes `doc/integration.rst`, and the design review table `doc/design_review.rst`.
