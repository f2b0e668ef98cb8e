# Piapiac-PPR

Piapiac-PPR is the trigger preprocessor of an 18-channel calorimeter front-end ASIC. At every
bunch crossing (40.08 MHz) it takes one 12-bit sample per channel, subtracts a pedestal, runs a
FIR filter, finds peaks, handles saturated pulses and calibrates the peak energy through a
table in SRAM, then sends a 14-bit word per channel to the trigger serializers. Six lanes run
at three times the crossing rate (120.24 MHz) and each serves three channels in rotation.
Configuration and tables load over AHB-Lite on a 50 MHz fabric clock. The block is flat
(module `ppr`), built on IHP SG13G2 with six `RM_IHPSG13_1P_512x32_c2_bm_bist` macros and
OpenROAD-flow-scripts, and judged by `signoff`.

<img src="runs/img/eco.png" width="480" alt="Routed layout, release 1.2">

*Routed layout of release 1.2: six SRAMs in three columns facing the back-end band, lane logic
to the south, input registers along the south pins, output registers along the east. The green
rings mark the six sites where the ECO of release 1.2 removed gates, one in each lane.*

## Targets and results

The RTL is frozen at TAPS = 4 (sources of commit e3f70ea); release 1.2's one RTL change is a
patch in `eco/` on a copy of those sources. The design is flat, so flat timing
is sign-off's own and no separate flat analysis exists. Runs are recorded in
[runs/](runs/README.rst).

**Release 1.2 is commit c101b73** (run 15): release 1.1's layout with the peak threshold made
inclusive (y[m] >= PEAK_THRESHOLD, where release 1.1 has y[m] > PEAK_THRESHOLD) by a
functional ECO, as the specification's section ECO of release 1.2 plans it. The frozen design
is untouched, so `make` still builds release 1.1, and the RTL, model, bench and case changes
are patches in `eco/` applied to a copy. The ECO stage finds in each lane the equality term of
the threshold comparison in release 1.1's netlist, joins six gate pins to other nets, removes
the 18 gates that then drive nothing, fills their sites and routes only the changed nets: no
cell is added or moved, 63 nets are routed again (42 with changed pins, 18 deleted, and three
moved beside them) and the clock tree, scan chains, pins and outline stay. Its build was made
in a clean clone beside the locked limits with an empty build folder, on 8 threads: `make
final` gave release 1.1's final DEF and netlist byte for byte, then `make signoff RECORD=1`
(150 minutes) built the ECO and gave SIGNOFF PASS on level `ppr` (29 checks) and on level
`ppr_eco` (31 checks, the frozen check, the plan's goals and the fault that plants release
1.1's rule among them), with every project check passing on both layouts. `make views` then
passed, with every corner's handed-off SDC 0.0 ps from the flow's and the models within 0.5 ps
of the layout, and `signoff run signoff/ppr_eco.toml --release` gave SIGNOFF PASS with 32
checks. The figures below are that build's, and the run is recorded in
[runs/release-1.2.rst](runs/release-1.2.rst). The later commits change the layout picture
script, make's defaults for the integration figures and the strict antenna deck (release
1.2's layout), documents and records only.

**Release 1.1 is commit 88569c3** (run 14): the lean clock tree of the specification's section
Clock tree, on an outline sized again to 56% for it (die 1,852.32 x 1,234.88 um, where release
1.0's was 1,891.20 x 1,260.80 um). Its build was made in a clean clone of that commit in the
project's workspace, where sign-off compares the locked limits, with an empty build folder, on
8 threads. `make signoff RECORD=1` gave SIGNOFF PASS with 29 checks (the lock and this
release's goals among them, `signoff/pending` empty) and every project check passing, in 127
minutes. `make views` passed, with the handed-off SDCs standing alone and timing within 0.0 ps
of the flow's and the models within 0.5 ps of the layout. `signoff run signoff/ppr.toml
--release` gave SIGNOFF PASS with 30 checks. The figures below are that build's, and the run is
recorded in [runs/release-1.1.rst](runs/release-1.1.rst). The later commits change documents,
records and the form of one flow script only; the eco and final stages rebuilt with that script
give run 14's final DEF byte for byte, and release 1.2's build gave it again.

**Release 1.0 is commit 78c221a** (run 12, every clock buffer `sg13g2_buf_16`). Its build was
made from a clean clone of commit ba4e78c, whose RTL, constraints and flow are those of
78c221a, with an empty build folder: `make signoff RECORD=1` (SIGNOFF PASS), `make views`, and
`signoff run signoff/ppr.toml --release` (SIGNOFF PASS, 30 checks). The release run is recorded
in [runs/release-1.0.rst](runs/release-1.0.rst).

| Target (the specification's) | Limit | Release 1.0 (run 12) | Release 1.1 (run 14) | Release 1.2 (run 15) |
|---|---|---|---|---|
| Compute clock, setup at slow, hold at slow, typical and fast, both modes | 8.3166 ns | setup +0.312 ns, hold +0.029 ns | setup +0.074 ns, hold +0.038 ns | setup +0.074 ns, hold +0.038 ns |
| Fabric clock | 20 ns | met | met | met |
| Port registers near the mean clock arrival | 0.5 ns | 0.165 ns (mean arrival 3.08 ns at slow, 1.29 ns at fast) | 0.193 ns (mean arrival 3.65 ns at slow, 1.45 ns at fast) | 0.193 ns (mean arrival 3.65 ns at slow, 1.45 ns at fast) |
| Clock-pin slew at typical | 150 ps | 98 ps | 138 ps | 138 ps |
| Scan shift | 25 MHz, full scan | 8 chains (826 x 6, 824 and 99 flops) shift in order on the final netlist | the same 8 chains (826 x 6, 824 and 99 flops) shift in order on the final netlist | the same 8 chains shift in order on the final netlist |
| Throughput | 3 channels per lane per crossing | 3.000 | 3.000 | 3.000 |
| Latency, sample after the peak to trigger output | at most 15 cycles | 11 | 11 | 11 |
| Placed cells | about 32,000 (estimate) | 37,088 after placement at TAPS 4, 16% over; 42,079 routed | 37,099 after placement, 16% over; 42,443 routed | the 18 gates of the equality terms removed, 42,425 routed |
| Outline and utilization | 3:2, 56% | die 1,891.20 x 1,260.80 um, core 1,824.96 x 1,217.16 um, 55.65% | die 1,852.32 x 1,234.88 um, core 1,786.08 x 1,190.70 um, 56.13% | release 1.1's outline, 56.12% |
| Idle and partial power | at most 15% and 45% of full load | idle 14.2%, partial 43.8% | idle 8.1%, partial 39.7% (see Power) | idle 8.1%, partial 39.7% |
| Flip-flops behind clock gates | at least 90% | 98.67% (5,801 of 5,879) | 98.67% (5,801 of 5,879) | 98.67% (5,801 of 5,879) |
| Static IR drop | at most 2% per rail | 0.18% (2.1 mV) | 0.075% (0.89 mV) | 0.075% (0.89 mV) |
| Current density | technology LEF's DC limits | worst 0.829 of the limit | worst 0.396 of the limit | worst 0.396 of the limit |
| TopMetal2 spacing beside wide lines | 5 um | closest 31.8 um | closest 31.8 um | closest 31.8 um |
| DRC, LVS, antennas, routing | clean | clean; the stricter antenna deck finds one gate at 200.4, which may stand up to 220 | clean; the stricter antenna deck finds nothing over 200 | clean; the stricter antenna deck finds nothing over 200 |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass: 100% lines, 99.4% branches, 29 of 30 and 20 of 20 mutants (release 1.0 build) | pass: 100% lines, 99.4% branches, 29 of 30 and 20 of 20 mutants | pass on the patched copy: 100% lines, 99.4% branches, 30 of 30 and 20 of 20 mutants; equivalence with a synthesis of the patched RTL |

The release's own goals, on top of the specification's limits (`make power` and sign-off's
goals):

| Goal | Release 1.0 (run 12) | Release 1.1 (run 14) | Release 1.2 (run 15) |
|---|---|---|---|
| Clock network, workload at typical (sign-off, `clock_power_mw`), at most 15 mW | 21.5 mW | 9.56 mW | 9.56 mW |
| Standard-cell power at slow, full load, below 38.09 mW | 38.09 mW | 28.76 mW | 28.76 mW |
| Idle at most 14.0% and partial at most 44.0% of full load, at slow | 14.2%, 43.8% | 8.1%, 39.7% | 8.1%, 39.7% |

Run 13 built the lean tree on release 1.0's outline and passed sign-off, but its layout stood
at 53.72% utilization, so the outline was sized again (the specification's section Floorplan).
The first build of release 1.1 (commit 71654ad) then failed sign-off's capacitance check on one
buffer that the routed repair had left at 321 fF of its 300, and commit 88569c3 has the repair's
second round size such drivers up. Both are in the release record.

The mutant figures come from sign-off's mutants check, which draws its mutants afresh in each
run: the release 1.0 build caught 29 of 30 and 20 of 20 (survivor: the MAC slot code without
its reset); a sign-off of a clean checkout of commit 029f1b8 caught 28 of 30 (the second
survivor removes the reset of a FIR channel's history); run 13 and the release 1.1 build each
caught 29 of 30 and 20 of 20 (survivor: the MAC slot code; both FIR history mutants were set
aside by the tool's rule). On level `ppr_eco` (the patched copy) the release 1.2 build caught
30 of 30 and 20 of 20, after four mutants that change only a RAM's idle pins, unused reads or
scan mode were set aside by the tool's rule and drawn again.
`make formal` proves that neither survivor changes a lane output under the specification's
reset, strobe and lane-state rules.

## Power

Power comes from `make power` on the routed database of release 1.2 (run 15), with the patched
bench and cases; release 1.1's figures (run 14) differ by 0.01 mW at most. It counts the standard cells
only, with the SRAM macros left out, because the specification sets its power targets on the
standard cells at the slow corner. Activity comes from gate-level simulation of the final
netlist in three bench runs, each read from its first to its last strobe: 600 strobes, one
every third `clk` cycle, after configuration and table loads, about 14,950 ns each. The
workload case starts 180 ns later than release 1.1's, because the new rule flags one more
crossing and its table word is loaded first. The activity covered 99.12% of the pins in every
case.

| Case | Bench run | Strobe window (ns) | Slow (mW) | Typical (mW) | Clock network, typical (mW) | Of full load, slow | Release 1.0, slow |
|---|---|---|---|---|---|---|---|
| full load | `workload`, six lanes | 97,062.1 to 112,008.2 | 28.758 | 34.395 | 9.565 | | 38.09 mW |
| partial load | `partial`, lanes 0 and 1 | 45,402.1 to 60,349.2 | 11.423 | 13.660 | 4.688 | 39.7% | 43.8% |
| idle | `idle`, no lane enabled | 18,042.1 to 32,989.6 | 2.325 | 2.791 | 1.985 | 8.1% | 14.2% |

The typical figures are for information. Sign-off's own figure for the workload at the typical
corner, SRAMs included, is 35.7 mW, of which 9.56 mW is in the clock network, in both release
1.1 and release 1.2 (release 1.0: 47.6 and 21.5 mW). The leaves and trees below the clock gates are `sg13g2_buf_4` where
release 1.0 had `sg13g2_buf_16`, and the balancing delay sits below the gates, where it stops
with them. What still runs while idle is mostly the trunk and the ungated registers' leaves.
The activity files and the report are among the hand-off views (`make views`, in
`build/views/power`).

## What is closed and what is open

Closed, in release 1.2 (run 15) and CI:

- The ECO of release 1.2: the inclusive peak threshold in the patched copy's RTL, model,
  bench and cases, with a directed case at, below and above the threshold in all 18 channels
  (thresholds 1 to 16382, 16383 and 0) that fails on release 1.1's RTL (sign-off's fault
  `release_1_1_peak_rule`); the layout change found from the netlist, proved by sign-off's
  equivalence with a synthesis of the patched RTL, and made on release 1.1's database with no
  cell added or moved; level `ppr_eco` with SIGNOFF PASS, its frozen check (ports, pins, pin
  order, outline, clock tree, placement but for the 18 removed gates) and the plan's goals
  (0 added, 18 removed, 0 moved, 63 nets routed again against at most 66); level `ppr` still
  SIGNOFF PASS as release 1.1.
- Function: the reference model and its tests, the twelve bench runs, coverage and mutants run
  in CI on every landing (`make ci`), and in sign-off also on the synthesized and final
  netlists, with equivalence and the RTL match. `make formal` proves by k-induction that the
  two mutants that have survived (the MAC stage's slot code and a FIR channel's history without
  their resets) change no lane output, and shows the same miter failing for controls whose
  lost reset does show (about 31 minutes).
- RTL freeze: the sources of commit e3f70ea at TAPS = 4. The specification gives the freeze
  and the outline, sized to 56% of run 13's routed area for release 1.1 (run 5's for release
  1.0); the sign-off limits hold the die to at most release 1.0's area.
- Physical: scan in eight chains, the lean clock tree planned level by level, sized for its
  loads and balanced against the timer with its delay below the gates, SRAM clocks 0.64 to
  0.75 ns ahead of their capture registers, routing on Metal2 to Metal5 with antenna repair and
  diodes at the SRAMs, fill without decap cells, the GDS, DRC and LVS clean.
- Timing: setup and hold in both modes at all three corners after the scripted repair of the
  routed design in two rounds (`make eco`), the second of which also sizes up a driver over
  its capacitance or slew limit.
- Power: the release's goals, with the clock network at 9.56 mW against 21.5 mW.
- The project's checks of what sign-off does not measure, all in `make signoff`: scan shift,
  the four-state reset simulation, the reset-assertion timing, the three power figures, both
  ratios and the release goals, clock-gate coverage, utilization, current density and
  TopMetal2 spacing. Each is seen to fail on bad input in its tests (`pytest scripts`). The SDC
  sets no `set_max_transition -clock_path`, so clock slew is left to sign-off's own check.
- The project's checks pass on both layouts, the ECO's with the patched bench's activity
  and the patched RTL's reset simulation; `make antenna-strict` finds nothing over 200 on
  release 1.2's GDS.
- Hand-off views (`make views`) of release 1.2: GDS, LEF abstract with pin antenna areas,
  Liberty at slow, typical and fast, the netlist with three SPEFs, an SDC for each mode and
  corner as the timer writes it (standing alone, checked against the flow's SDC at its own
  corner within 1 ps, 0.0 ps seen at every corner) and the power activity, with a check that
  they agree (models within 5 ps of the layout, 0.5 ps seen). The integration notes
  (`doc/integration.rst`) give release 1.2's outline, pins, straps, IR share, clock arrivals
  and port windows.

Open:

- Placed cells are 16% over the 32,000 estimate at the smallest filter length the architects
  accept; no value of TAPS brings them within 10%.
- Setup slack is +0.074 ns against release 1.0's +0.312 ns. It is set by the clock-gate
  enables of the configuration words, from the register interface's address, whose gates the
  lean tree clocks up to 2 ns early, and the routed repair's second round is needed to hold
  it. The peak decision's worst path to the SRAM request gate has +0.357 ns in release 1.2
  (+0.252 ns in release 1.1).
- The ECO's new wires may pass a clock wire at the kit's spacing rather than the clock rules'
  double spacing, since the router otherwise redraws about 270 clock nets that it finds against
  those rules in release 1.1's layout; sign-off's extraction times the result.
- Placement leaves the south-west and south-east corners of the core nearly empty, and lane
  2's latest registers arrive 0.29 ns after the mean clock at the slow corner (not port
  registers). In run 13 they were the SRAM request registers, whose gate was placed 235 um away.
- Fifteen clock nets stay over the 0.15 ns slew plan at the slow corner by the placement
  estimate at the tree stage (worst 0.29 ns); sign-off's register clock-pin slew passes at
  138 ps.
- The SRAM's fast view is characterized at -55 C, the standard cells' at -40 C.
- At a threshold of 0 an equality peak cannot occur (a peak rises above y[m-1] >= 0), so the
  two rules agree there and the directed case shows the least peak, 1, instead. A threshold
  of 16383 no longer turns peak finding off in release 1.2.

## Tools

The project needs these, all installed on the build machine: `signoff` (the sign-off command,
1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD 26Q2, Yosys 0.69 with `read_slang`,
Verilator 5.046, Icarus Verilog 13, SymbiYosys with Yices, KLayout with its Python module, Python 3.11 with pytest and
docutils, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model and script tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels (the patched copy's model tests and level `ppr_eco` after `make eco-sources`), the flow through placement with its checks, `signoff run --early` and the floorplan and scan check |
| `make signoff` | rebuilds every stage that is out of date, release 1.1's and then the ECO's, runs `signoff run signoff/ppr.toml` and the own checks below on release 1.1's layout, then `signoff run signoff/ppr_eco.toml` and the same checks on the ECO's layout; fails if any of them fails (`RECORD=1` renews both levels' rows in `runs/signoff.csv`) |
| `make eco-sources`, `eco-synth`, `eco-layout`, `eco-paths` | the patched copy of the sources in `build/eco/src`, its synthesis (flow variant `eco`), the ECO stage on release 1.1's final database with the final stage and extraction of variant `eco`, and the paths through each lane's peak decision on both layouts |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, from the saved database before it; `eco` repairs the routed design against its extraction; `CLOCK_TREE=full` builds release 1.0's clock tree instead of the lean one (on the current outline) |
| `make power` | full, partial and idle power of the bench runs on the routed database, both ratios, the clock network's part, and the release goals |
| `make power-estimate` | the same figures on an unrouted database (`ESTIMATE_DB=`, the tree stage's by default) with parasitics estimated from the placement, for judging a clock tree before routing it |
| `make scan-shift`, `make gate-coverage`, `make reset-x`, `make reset-paths` | shift through every chain on a netlist, the share of gated flops, the four-state reset simulation, the timed assertion of the compute reset (`REPORT_DB=` names the database) |
| `make utilization`, `make tm2-spacing`, `make current-density` | utilization of the final layout, TopMetal2 spacing on the GDS, current density from sign-off's IR results |
| `make views` | the hand-off views of release 1.2 (the ECO's layout) in `build/views` (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode and corner written by the timer so that it stands alone, power activity) and their check; `VIEWS_RESULTS`, `VIEWS_EXTRACTION` and `VIEW_POWER` point it at release 1.1's layout |
| `make clock-report` | clock arrival by group of registers at the slow and fast corners, and the port registers' distance from the mean (`CLOCK_DB=` and `CLOCK_SPEF=` for another database, an empty `CLOCK_SPEF` for placement parasitics) |
| `make antenna-strict`, `make cell-kinds`, `make formal` | the kit's antenna deck in its stricter form on the GDS, cells by kind (`REPORT_DB=`), the proofs for the two surviving mutants and their controls (about 31 minutes) |
| `make integration-figures` | the figures of the integration notes from release 1.2's layout and sign-off's output (`INTEGRATION_LEVEL=ppr` for release 1.1's) |
| `make timing-report`, `make picture` | slack summary and a layout picture of a saved database (`REPORT_DB=`, `PICTURE_DB=`, with `PICTURE_MARK=` patterns of instances to ring) |
| `python3 tests/gen_cases.py` | writes the vectors in `tests/cases/` from the reference model |

The specification is `doc/specification.rst`, the interface `doc/interface.rst`, the
integration notes `doc/integration.rst`, and the design review table `doc/design_review.rst`.
