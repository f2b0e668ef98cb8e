# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/release-2.0.png" width="480" alt="Routed layout, release 2.0">

*Routed layout of release 2.0, and of release 2.1, whose picture from run 21 is the same file: six SRAMs in three columns facing the back-end band, lane logic
to the south, input registers along the south pins, output registers along the east. The green
rings mark the 45 spare-cell clusters.*

## Releases

| Release | Commit | Record | What it is |
|---|---|---|---|
| 2.1 | dd9e915 | [runs/release-2.1.rst](runs/release-2.1.rst) | release 2.0 with the routed repair timing the compute reset's assertion into clock-gate enables, which release 2.0's layout misses at three enables (section below); built as run 21 |
| 2.0 | da08324 | [runs/release-2.0.rst](runs/release-2.0.rst) | full-mask revision on release 1.1's outline, pins, SRAM places and grid: the inclusive peak threshold in the RTL, configuration writes decoded at capture, shared tie cells, 45 spare-cell clusters for metal-only fixes |
| 1.2 | c101b73 | [runs/release-1.2.rst](runs/release-1.2.rst) | the inclusive peak threshold as a functional ECO on release 1.1's layout. It removed 18 cells and placed fill in their sites, so it changes the base layers and needs a full mask set. Rebuilt from its own commit. |
| 1.1 | 88569c3 | [runs/release-1.1.rst](runs/release-1.1.rst) | the lean clock tree on an outline sized again to 56% |
| 1.0 | 78c221a | [runs/release-1.0.rst](runs/release-1.0.rst) | first signed-off layout, every clock buffer `sg13g2_buf_16` |

Each release was built in a clean clone of its commit beside the locked limits, with an empty
build folder, and passed `make signoff`, `make views` and `signoff run --release`. Each record
gives those runs. Release 2.1's figures below come from its release build (run 21, commit
dd9e915; later commits change documents only), release 2.0's from run 20. Runs are listed in [runs/](runs/README.rst).

## Targets and results

| Target (the specification's) | Limit | Release 2.0 (run 20, release build) | Release 2.1 (run 21, release build) |
|---|---|---|---|
| Compute clock, setup at slow, hold at slow, typical and fast, both modes | 8.3166 ns | setup +0.260 ns, hold +0.031 ns | setup +0.284 ns, hold +0.030 ns |
| Fabric clock | 20 ns | met | met |
| Compute reset's assertion into clock-gate enables and SRAM pins, setup and hold at slow and fast, on the tree and the extraction (`make reset-paths`) | met | misses three enables at slow, worst -0.322 ns (run 22, the layout built again); SRAM clock gates +0.373 ns; hold +1.193 ns at fast | setup +0.336 ns at slow, SRAM clock gates +0.594 ns; hold +1.190 ns at fast |
| Port registers near the mean clock arrival | 0.5 ns | 0.122 ns | 0.124 ns |
| Clock-pin slew at typical | 150 ps | 128.8 ps (186.6 ps at five pins in the development build, run 16; fixed by sizing clock buffers on the routed wires) | 128.7 ps |
| Scan shift | 25 MHz, full scan | 8 chains (836 x 6, 835 and 100 flops, spare flops included) shift in order on the final netlist | the same 8 chains shift in order on the final netlist |
| Throughput | 3 channels per lane per crossing | 3.000 | 3.000 |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | 11 |
| Placed cells | about 32,000 (estimate) | 35,688 placed, spares left out (11.5% over); 41,079 routed, and 855 spare and spare tie cells apart | 35,688 placed, release 2.0's placement; the routed repair resized 16 cells in its first round against 7 |
| Outline and utilization | 3:2, 56% | the same die and core, 56.27% | the same die and core, 56.27% |
| Idle and partial power | at most 15% and 45% of full load | idle 9.9%, partial 41.4% | idle 9.9%, partial 41.4% |
| Flip-flops behind clock gates | at least 90% | 97.93% (45 spare flops count as ungated) | 97.93% |
| Static IR drop | at most 2% per rail | 0.081% (0.97 mV) | 0.081% (0.97 mV) |
| Current density | technology LEF's DC limits | worst 0.356 of the limit | worst 0.357 of the limit |
| TopMetal2 spacing beside wide lines | 5 um | passes | passes |
| DRC, LVS, antennas, routing | clean | clean (sign-off DRC, LVS, antennas, routing); stricter antenna deck nothing over 200 | clean (sign-off DRC with the kit's extra rules, LVS, antennas, routing); stricter antenna deck nothing over 200 |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass: bench, coverage, mutants (one survivor, the MAC slot code without its reset, which `make formal` proves harmless), gate-level simulation, equivalence | pass |

The release's own goals, on top of the specification's limits:

| Goal | Release 2.0 | Release 2.1 |
|---|---|---|
| Setup at slow at least +0.20 ns (sign-off goal, new) | +0.260 ns | +0.284 ns |
| Die area at most 2,287,400 um2 (sign-off goal, new) | 2,287,400 um2 | 2,287,400 um2 |
| Clock network, workload at typical, at most 15 mW (sign-off) | 10.03 mW | 10.03 mW |
| Standard-cell power at slow, full load, below 38.09 mW | 29.28 mW | 29.28 mW |
| Idle at most 14.0% and partial at most 44.0% of full load, at slow | 9.9%, 41.4% | 9.9%, 41.4% |
| Spare cells: every logic cell within 200 um (Manhattan) of a full cluster, about 1 to 2% of standard-cell area (`make spares`) | 45 clusters full, worst 196.7 um, 1.47% | 45 clusters full, worst 196.7 um, 1.47% |
| Shared tie cells: at most 8 pins within 100 um each (`make spares`) | 374, largest fanout 8, farthest pin 69.0 um | 374, largest fanout 8, farthest pin 69.0 um |
| Configuration gate enables (`make config-paths`, worst of 108 gates) | +1.684 ns | +1.694 ns |

## What is closed and what is open

Closed, in run 21 (release 2.1's build), run 20 (release 2.0's) and CI:

- The compute reset's assertion: `make reset-paths` times a layout with its clock tree and
  extraction, setup and hold at slow and fast, and fails on a bad input in CI. Release 2.0's
  layout misses it at three enables (run 22), so release 2.1 replaces release 2.0. Release
  2.1's routed repair times these paths. Its build in a clean clone of commit dd9e915 with an
  empty build folder gave SIGNOFF PASS on `ppr` with `make signoff RECORD=1` (30 checks,
  goals included, DRC with the kit's extra rules: setup +0.284 ns against +0.20, die area,
  clock network 10.03 mW; hold +0.030 ns) and with `signoff run signoff/ppr.toml --release`
  (31 checks, the record within 2% of run 20's). Every project check passed: scan shift, gate
  coverage 97.93%, the four-state reset simulation, reset paths (+0.336 ns setup at slow,
  +1.190 ns hold at fast), power with the release goals, utilization 56.27%, current density
  0.357, TopMetal2 spacing and `make spares`. `make views` passes and `make antenna-strict`
  finds nothing over 200. The integration notes' tables are renewed from this build.
- The revision's sources: the locked bench and cases are release 1.2's, and the four patches
  of release 1.2 rolled into the sources give them byte for byte. The register interface
  decodes configuration writes at capture, which takes the configuration gates' worst setup
  from +0.075 ns to +1.684 ns (`make config-paths`). The bench, coverage and mutants pass in
  CI, and a fault that plants release 1.1's exclusive threshold is part of sign-off.
- Spare cells: 45 clusters of 14 cells with their own ties, placed from the floorplan, on the
  clock tree and the scan chains, checked by `make spares` at placement (CI) and on the final
  layout. Shared tie cells: 374 in place of one per pin.
- Release 2.0's layout on release 1.1's outline, pins, SRAM places and grid, built in a clean
  clone of commit da08324 with an empty build folder: `make signoff RECORD=1` gave SIGNOFF PASS on
  `ppr` (30 checks, goals included: setup +0.260 ns against +0.20, die area, clock network
  10.03 mW) with hold +0.031 ns, and every project check passed: scan shift through the eight
  chains, the four-state reset simulation, the reset-path check as it then stood (ideal
  clocks and placement parasitics), power and both ratios with the release goals, gate
  coverage 97.93%, utilization 56.27%, current density (worst 0.356 of the limit), TopMetal2
  spacing and `make spares`. `make views` passes, `signoff run
  signoff/ppr.toml --release` passes, and `make antenna-strict` finds nothing over 200.
  `make formal` proves again that the two surviving mutants change no lane output (run 16;
  the RTL has not changed since).
- Clock-pin slew: the development build (run 16) had 186.6 ps at five register clock pins. The
  tree builder had moved their clock gate across lane 2's SRAM, and the tree stage sized the
  leaf on a placement estimate that crosses the SRAM. The routed repair now sizes clock buffers
  on the extraction (the specification's section Clock tree); run 20's worst is 128.8 ps.
- Releases 1.0 to 1.2 were each signed off in a release build, as their records give.

Open:

- Setup margin is +0.284 ns (release 2.1) against the goal of +0.20 ns. The worst paths are the peak
  decision and the table request decode into the SRAM request gates of lanes 2 and 4, and the
  register read-back into the bridge: decodes in the execute cycle into gates that the tree
  clocks early, like the configuration class before. The routed repair holds them, aiming at
  +0.25 ns; they are not fixed at their cause.
- Two trunk nets of the tree keep 0.30 and 0.20 ns of slew at the slow corner at clock-gate
  clock pins (lane 0's interpolation gate had 239 ps at the typical corner in run 16), since
  their drivers are already `sg13g2_buf_16`. Sign-off's limit covers register clock pins, and
  no constraint of ours limits slew on clock paths.
- The tree builder moves clock gates away from where placement put them (229 of 235, one by
  1,124 um). Holding them in place cost more balancing delay and hold buffers at the tree
  stage and is not used; the moves stay.
- The locked bench reads its cases under `build/eco/src/tests/cases`, a build folder of
  release 1.2's ECO. `make bench-cases` copies the committed cases there ahead of every bench
  run (CI, sign-off, power).
- Placed cells, spares left out, are 11.5% over the 32,000 estimate at the smallest filter
  length; no value of TAPS brings them within 10%.
- Spare flops cost about 0.35 mW at full load and at idle (slow corner, run 16), and count as
  ungated flops. Idle rose from 8.1% to 9.9% of full load.
- Lane 2's register arrivals spread 0.258 ns at slow (0.485 ns in release 1.1), and the tree,
  global route and routed repair added 1,491 hold buffers (1,469); neither was changed at its
  cause.
- The SRAM's fast view is characterized at -55 C, the standard cells' at -40 C.
- At a threshold of 0 an equality peak cannot occur, and a threshold of 16383 no longer turns
  peak finding off (since release 1.2).

## Tools

The project needs these, all installed on the build machine: `signoff` (the sign-off command,
1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD 26Q2, Yosys 0.69 with `read_slang`,
Verilator 5.046, Icarus Verilog 13, SymbiYosys with Yices, KLayout with its Python module,
Python 3.11 with pytest, docutils and NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model and script tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `signoff run --early`, the floorplan and scan check, `make reset-paths` on the placed layout and on a bad input, and `make spares` on the placed layout |
| `make signoff` | rebuilds every stage that is out of date, runs `signoff run signoff/ppr.toml` and the project's checks below on the final layout, and fails if any of them fails (`RECORD=1` renews `runs/signoff.csv`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, from the saved database before it; `eco` repairs the routed design against its extraction; `CLOCK_TREE=full` builds release 1.0's clock tree instead of the lean one |
| `make spares` | spare cells by kind and cluster, their ties and loads, the shared tie cells, and the distance from every logic cell to the nearest full cluster (`REPORT_DB=`) |
| `make config-paths` | setup into every configuration word's gate enable, the reset into the threshold-word gates, and the three worst setup paths (`CONFIG_DB=`, `CONFIG_SPEF=`) |
| `make power` | full, partial and idle power of the bench runs on the routed database, both ratios, the clock network's part, and the release goals |
| `make power-estimate` | the same figures on an unrouted database (`ESTIMATE_DB=`) with parasitics estimated from the placement |
| `make scan-shift`, `make gate-coverage`, `make reset-x` | shift through every chain on a netlist, the share of gated flops, the four-state reset simulation (`REPORT_DB=`) |
| `make reset-paths`, `make reset-paths-bad-input` | the timed assertion of the compute reset into clock-gate enables and SRAM pins, setup and hold at slow and fast (`REPORT_DB=`, and `RESET_SPEF=` with `%` for the corner on a database with its clock tree); the same check on the placed layout with a 3 ns clk, which it must fail |
| `make utilization`, `make tm2-spacing`, `make current-density` | utilization of the final layout, TopMetal2 spacing on the GDS, current density from sign-off's IR results |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode and corner, power activity) and their check |
| `make clock-report` | clock arrival by group of registers at the slow and fast corners, and the port registers' distance from the mean |
| `make antenna-strict`, `make cell-kinds`, `make formal` | the kit's antenna deck in its stricter form on the GDS, cells by kind (`REPORT_DB=`), the proofs for the two surviving mutants and their controls (about 35 minutes) |
| `make integration-figures`, `make timing-report`, `make picture` | figures of the integration notes, a slack summary, a layout picture (`PICTURE_DB=`, `PICTURE_MARK=`) |
| `python3 tests/gen_cases.py`, `python3 scripts/spare_plan.py` | the vectors in `tests/cases/` from the reference model, the spare-cell plan `flow/spare_plan.json` from the floorplan |

The specification is `doc/specification.rst`, the interface `doc/interface.rst`, the
integration notes `doc/integration.rst`, and the design review table `doc/design_review.rst`.
