# Piapiac-PPR build: OpenROAD-flow-scripts on IHP SG13G2, one target per stage

FLOW_HOME ?= /opt/orfs/flow
# Clock tree plan of the tree stage (flow/cts.mk): lean from release 1.1, full for release 1.0's
CLOCK_TREE ?= lean
export CLOCK_TREE
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/ppr/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK)

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
SLOW_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

RTL = $(wildcard rtl/*.sv)
DESIGN_SETTINGS = flow/config.mk flow/ppr_func.sdc

.PHONY: all synth floorplan place cts route eco final early check-floorplan reset-paths reset-paths-bad-input reset-x timing-report clock-report scan-shift \
  gate-coverage cell-kinds formal power power-estimate current-density tm2-spacing antenna-strict utilization integration-figures views signoff ci \
  clean-flow picture spares config-paths bench-cases FORCE
all: final

# Stage inputs are judged by content, because a fresh checkout gives every file a new date.
# Each stamp is rewritten only when the hash of its stage's inputs changes.
STAMPS = $(WORK)/inputs
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(2);$(if $(3), echo '$(3)';) } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS = $(RTL) design.json $(DESIGN_SETTINGS) flow/synthesis.mk
FLOORPLAN_INPUTS = flow/floorplan.mk flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/post_global_place.tcl flow/tie_share.tcl flow/spares.tcl flow/spare_plan.json \
  flow/scan_stitch.tcl flow/test_controls.tcl flow/connect_supplies.tcl
CHECK_INPUTS = flow/check_place.tcl flow/ppr_func.sdc flow/ppr_shift.sdc
CTS_INPUTS = flow/cts.mk flow/post_cts.tcl flow/clock_common.tcl flow/clock_balance.tcl flow/clock_fanout.tcl \
  flow/clock_leaves.tcl flow/clock_sizing.tcl flow/clock_enables.tcl flow/sram_antenna.tcl
ROUTE_INPUTS = flow/route.mk flow/route_layers.tcl
ECO_INPUTS = flow/eco.mk flow/extract.tcl flow/spef_corners.py flow/eco.tcl flow/reset_arcs.tcl
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,check,$(CHECK_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),CLOCK_TREE=$(CLOCK_TREE)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))

# Stages. Each saves its database under build/flow/results, and restarts from the one before
# when only its own settings or hooks have changed.
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.checked
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_routed.odb
eco: $(RESULTS)/5_eco.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(WORK)/reports/ihp-sg13g2/ppr/base/synth_stat.txt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

# Placement checks in each mode: unmatched constraints, unconstrained endpoints, illegal
# SRAMs and unconnected supplies stop the flow here
$(RESULTS)/3_place.checked: $(RESULTS)/3_place.odb $(STAMPS)/check.sha
	for mode in func shift; do \
	  CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=flow/ppr_$$mode.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" \
	    MACRO_PLACE_HALO="$$($(ORFS) print-MACRO_PLACE_HALO | sed -n 's/^MACRO_PLACE_HALO: //p')" \
	    openroad -no_init -exit flow/check_place.tcl > $(WORK)/check_place_$$mode.log 2>&1 \
	    || { tail -40 $(WORK)/check_place_$$mode.log; exit 1; }; \
	done
	touch $@

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.checked $(STAMPS)/cts.sha
	$(ORFS) do-cts

$(RESULTS)/5_routed.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $@

# Repair against the extraction of the routed design, in two rounds, each against the
# extraction of the database before it. The result becomes the routed database that the final
# stage reads.
define extract_corners
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=$(2) EXTRACT_ODB=$(1).odb \
	  EXTRACT_SPEF=$(1).spef
	for corner in slow fast; do \
	  python3 flow/spef_corners.py $(RESULTS)/$(1).spef $$corner $(RESULTS)/$(1)_$$corner.spef || exit 1; \
	done
endef
$(RESULTS)/5_eco.odb: $(RESULTS)/5_routed.odb $(STAMPS)/eco.sha
	$(call extract_corners,5_routed,5_4_extract)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_ROUND=1 ECO_INPUT=5_routed \
	  ECO_OUTPUT=5_eco_1
	$(call extract_corners,5_eco_1,5_6_extract)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco ECO_ROUND=2 ECO_INPUT=5_eco_1 \
	  ECO_OUTPUT=5_eco
	cp $@ $(RESULTS)/5_route.odb
	$(call extract_corners,5_eco,5_8_extract)
	$(MAKE) --no-print-directory timing-report REPORT_DB=$@ SPEF_SLOW=$(RESULTS)/5_eco_slow.spef \
	  SPEF_FAST=$(RESULTS)/5_eco_fast.spef CLOCK_TREE_BUILT=1

$(RESULTS)/6_final.gds: $(RESULTS)/5_eco.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Constraints and taps of the placed design, judged by signoff
early: $(RESULTS)/3_place.checked
	signoff run signoff/ppr.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early

# Floorplan and scan targets of the placed design and of the flow's settings
check-floorplan: $(RESULTS)/3_place.checked
	$(ORFS) print-DIE_AREA print-CORE_AREA print-MACRO_PLACE_HALO print-MIN_ROUTING_LAYER \
	  print-MAX_ROUTING_LAYER > $(WORK)/settings.txt
	DB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def openroad -no_init -exit flow/export_def.tcl > $(WORK)/export_def.log 2>&1
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --settings $(WORK)/settings.txt \
	  $(addprefix --lef ,$(LEFS))

# Timed assertion of the compute reset into clock-gate enables and SRAM pins, through the flops'
# clear arcs, setup and hold at each corner in a session of its own, on the newest database of a
# stage (REPORT_DB). A database with its clock tree needs its extraction (RESET_SPEF, % for the
# corner); a placed one is timed with ideal clocks and placement parasitics. RESET_SDC names
# another SDC, and RESET_LOG another folder for the logs.
REPORT_DB ?= $(RESULTS)/3_place.odb
RESET_SPEF ?=
RESET_SDC ?= flow/ppr_func.sdc
RESET_LOG ?= $(CHECK_WORK)
reset-paths:
	mkdir -p $(RESET_LOG)
	status=0; for corner in slow fast; do \
	  CORNER=$$corner WORK=$(RESET_LOG) ODB=$(REPORT_DB) SDC=$(RESET_SDC) $(if $(RESET_SPEF),SPEF=$(subst %,$$corner,$(RESET_SPEF))) \
	    PLATFORM_DIR=$(PLATFORM) SRAM_DIR=$(SRAM_VIEWS) \
	    openroad -no_init -exit scripts/reset_paths.tcl > $(RESET_LOG)/reset_paths_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|corner|setup|hold|reset)' $(RESET_LOG)/reset_paths_$$corner.log \
	    || { echo "FAIL no result at $$corner"; status=1; }; \
	done; \
	echo "reset paths: $$(test $$status -eq 0 && echo PASS || echo FAIL)"; exit $$status

# The reset-path check on a bad input, which it must fail: the placed database against a
# copy of the functional SDC whose clk period is cut to 3 ns
reset-paths-bad-input:
	mkdir -p $(CHECK_WORK)/reset_bad
	sed 's/-name clk -period 8.3166/-name clk -period 3.0/' flow/ppr_func.sdc > $(CHECK_WORK)/reset_bad/short.sdc
	grep -q -- '-name clk -period 3.0 ' $(CHECK_WORK)/reset_bad/short.sdc
	if $(MAKE) --no-print-directory reset-paths REPORT_DB=$(RESULTS)/3_place.odb RESET_SDC=$(CHECK_WORK)/reset_bad/short.sdc \
	  RESET_LOG=$(CHECK_WORK)/reset_bad > $(CHECK_WORK)/reset_bad/check.log 2>&1; then \
	  echo "FAIL the reset-path check passed a 3 ns clk"; exit 1; fi
	grep -q '^FAIL setup at slow: ' $(CHECK_WORK)/reset_bad/check.log \
	  || { echo "FAIL the reset-path check failed a 3 ns clk without a setup miss"; exit 1; }
	echo "PASS the reset-path check fails a 3 ns clk ($$(grep -m1 '^setup at slow: reset' $(CHECK_WORK)/reset_bad/check.log))"

# Four-state simulation in Icarus with the kit's SRAM and clock-gate models, in which no output
# may be unknown after the resets
reset-x:
	PDK_ROOT=$(PDK_ROOT) python3 scripts/reset_x.py --out $(CHECK_WORK)/reset_x --design $(DESIGN_JSON)

# Slack summary of a saved database in the functional mode
timing-report:
	ODB=$(REPORT_DB) SDC=flow/ppr_func.sdc $(if $(SPEF_SLOW),SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST)) \
	  $(if $(CLOCK_TREE_BUILT),CLOCK_TREE_BUILT=1) PLATFORM_DIR=$(PLATFORM) SRAM_DIR=$(SRAM_VIEWS) \
	  openroad -no_init -exit flow/report_timing.tcl > $(WORK)/timing_report.log 2>&1
	grep -E '^(worst slack|tns)' $(WORK)/timing_report.log

# Clock arrival by group of registers at the slow and fast corners, on the final database
# with the routed extraction, against the mean arrival that the port budgets count from.
# CLOCK_DB=4_cts.odb CLOCK_SPEF= reads the tree stage with placement parasitics instead.
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF ?= $(RESULTS)/5_eco_%.spef
clock-report:
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(CLOCK_DB) SPEF=$(subst %,$$corner,$(CLOCK_SPEF)) SDC=flow/ppr_func.sdc \
	    PLATFORM_DIR=$(PLATFORM) SRAM_DIR=$(SRAM_VIEWS) openroad -no_init -exit flow/clock_report.tcl \
	    > $(WORK)/clock_report_$$corner.log 2>&1 || { tail -5 $(WORK)/clock_report_$$corner.log; exit 1; }; \
	  grep -E '^(corner|clock [a-z]+:|hold)' $(WORK)/clock_report_$$corner.log; \
	done

# Setup into every configuration word's gate enable and the design's three worst setup paths,
# on the final database (CONFIG_DB) with its slow extraction (CONFIG_SPEF)
CONFIG_DB ?= $(FINAL_DB)
CONFIG_SPEF ?= $(RESULTS)/5_eco_slow.spef
config-paths:
	ODB=$(CONFIG_DB) SPEF_SLOW=$(CONFIG_SPEF) SDC=flow/ppr_func.sdc PLATFORM_DIR=$(PLATFORM) SRAM_DIR=$(SRAM_VIEWS) \
	  openroad -no_init -exit flow/config_paths.tcl > $(CHECK_WORK)/config_paths.log 2>&1 \
	  || { tail -5 $(CHECK_WORK)/config_paths.log; exit 1; }
	grep -E '^(class|reset|worst)' $(CHECK_WORK)/config_paths.log

# Scan chains of a saved database (REPORT_DB), traced in its netlist and flushed in a
# gate-level simulation at the shift period
scan-shift:
	python3 scripts/scan_shift.py $(REPORT_DB) $(addprefix --liberty ,$(SLOW_LIBS)) --work $(CHECK_WORK)/scan/shift

# Share of flip-flops behind clock gates in a saved database (REPORT_DB)
gate-coverage:
	python3 scripts/gate_coverage.py $(REPORT_DB) $(addprefix --liberty ,$(SLOW_LIBS)) --work $(CHECK_WORK)/scan/coverage

# Instances of a saved database (REPORT_DB) by kind of cell
cell-kinds:
	python3 scripts/cell_kinds.py $(REPORT_DB)

# Proofs that the surviving mutants change no lane output under legal resets: the MAC slot code
# without its reset, and the FIR's channel 1 history without its reset, whose proof also holds
# the lane controls to the strobe and lane-state rules. Then the controls, each named with its
# file and the assertion it must fail: registers whose lost reset the outputs show, and the
# history mutant without the starting-take rule. SymbiYosys exits with 2 on a failed assertion.
FORMAL_WORK = $(CURDIR)/build/formal
formal:
	mkdir -p $(FORMAL_WORK)
	cd formal && sby -f -d $(FORMAL_WORK)/survivor reset_mutant.sby survivor
	cd formal && sby -f -d $(FORMAL_WORK)/history history_mutant.sby history
	for control in reset_mutant:control_hold:lane_outputs reset_mutant:control_code:lane_outputs \
	  history_mutant:control_history_hold:lane_outputs history_mutant:control_history_start:mutated_register; do \
	  set -- $$(echo $$control | tr : ' '); \
	  (cd formal && sby -f -d $(FORMAL_WORK)/$$2 $$1.sby $$2); \
	  test $$? -eq 2 && grep -q "failed assertion lane_miter.$$3 " $(FORMAL_WORK)/$$2/logfile.txt \
	    || { echo "FAIL $$2 did not fail on lane_miter.$$3"; exit 1; }; \
	done

# Picture of the placed layout, or of another stage's database given as PICTURE_DB, saved
# as PICTURE, with the instances that match the patterns in PICTURE_MARK ringed
picture:
	python3 scripts/layout_picture.py $(or $(PICTURE_DB),$(RESULTS)/3_place.odb) $(or $(PICTURE),runs/img/placed.png) \
	  $(addprefix --lef ,$(PLATFORM)/lef/sg13g2_tech.lef $(LEFS)) $(addprefix --mark ,$(PICTURE_MARK))

# Full sign-off: the command itself and then the project's own checks of what it does not
# measure. Every check runs, and the target fails if any of them failed. RECORD=1 writes the
# run's figures to runs/signoff.csv, against which later runs are held.
FINAL_DB = $(RESULTS)/6_final.odb
SIGNOFF_OUT = $(CURDIR)/build/signoff/ppr
CHECK_RESULTS = $(RESULTS)
CHECK_SPEF = 5_eco
CHECK_WORK = $(CURDIR)/build
BENCH_ROOT = $(CURDIR)
DESIGN_JSON = design.json
OWN_CHECKS = scan-shift gate-coverage reset-x reset-paths power current-density tm2-spacing utilization spares
signoff: final bench-cases
	status=0; \
	signoff run signoff/ppr.toml $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) REPORT_DB=$(FINAL_DB) RESET_SPEF=$(CHECK_RESULTS)/$(CHECK_SPEF)_%.spef || status=1; \
	exit $$status

# Spare cells of a saved database (REPORT_DB) by kind and cluster, their ties and loads, and the
# distance from every logic cell to the nearest full cluster, against flow/spare_plan.json
spares:
	python3 scripts/spares.py $(REPORT_DB) --plan flow/spare_plan.json $(addprefix --lef ,$(LEFS)) --work $(CHECK_WORK)/spares

# The locked testbench reads its cases from build/eco/src/tests/cases, the folder where release
# 1.2's patched copy of the sources kept them, so the committed cases are copied there ahead of
# every bench run
BENCH_CASES = build/eco/src/tests/cases
bench-cases:
	mkdir -p $(BENCH_CASES)
	cp tests/cases/*.hex $(BENCH_CASES)/

# Power of the three bench cases on the routed database, over standard cells, with the
# extraction of the routed design at each corner
power: bench-cases
	python3 scripts/power.py --odb $(FINAL_DB) --netlist $(CHECK_RESULTS)/6_final.v \
	  --spef slow=$(CHECK_RESULTS)/$(CHECK_SPEF)_slow.spef --spef typ=$(CHECK_RESULTS)/$(CHECK_SPEF).spef \
	  --work $(CHECK_WORK)/power --bench $(BENCH_ROOT)/tb/ppr_tb.sv --cases $(BENCH_ROOT)/tests/cases

# Quick power figures of an unrouted database (ESTIMATE_DB, the tree stage's by default), with
# parasitics estimated from the placement: for judging a clock tree before routing it
ESTIMATE_DB ?= $(RESULTS)/4_cts.odb
ESTIMATE_WORK ?= $(CURDIR)/build/power-estimate
power-estimate:
	mkdir -p $(ESTIMATE_WORK)
	DB=$(ESTIMATE_DB) NETLIST=$(ESTIMATE_WORK)/netlist.v openroad -no_init -exit flow/write_netlist.tcl \
	  > $(ESTIMATE_WORK)/netlist.log 2>&1 || { tail -5 $(ESTIMATE_WORK)/netlist.log; exit 1; }
	python3 scripts/power.py --odb $(ESTIMATE_DB) --netlist $(ESTIMATE_WORK)/netlist.v --spef placement \
	  --work $(ESTIMATE_WORK)

# Current density of the supply nets against the technology LEF, from sign-off's IR results
current-density:
	python3 scripts/current_density.py $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv \
	  --def $(SIGNOFF_OUT)/layout/final.def --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(LEFS))

# TopMetal2 spacing beside wide lines, on the final GDS
tm2-spacing:
	python3 scripts/tm2_spacing.py $(CHECK_RESULTS)/6_final.gds

# Antenna ratios on the final GDS (ANTENNA_GDS names another) by a stricter copy of the
# kit's deck, made at run time. The kit's deck lets a driver that only a higher metal joins protect the layers below it, which
# the stricter copy does not. It took about 8 minutes on 3 threads.
ANTENNA_GDS = $(RESULTS)/6_final.gds
ANTENNA_DIR = $(CURDIR)/build/antenna
ANTENNA_THREADS = 4
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-strict:
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DIR)/strict.drc
	grep -q "script_dir = '$(KIT_DECKS)'" $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=ppr \
	  -rd report=$(ANTENNA_DIR)/antenna.lyrdb -rd log=$(ANTENNA_DIR)/antenna.log -rd threads=$(ANTENNA_THREADS)
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb

# Standard-cell and SRAM area over the core
utilization:
	python3 scripts/utilization.py $(FINAL_DB) --work $(CHECK_WORK)/grid $(addprefix --lef ,$(LEFS))

# Figures of the integration notes, from the final layout and its sign-off's output
integration-figures:
	python3 scripts/integration_figures.py --def $(RESULTS)/6_final.def --signoff $(SIGNOFF_OUT) \
	  --limits signoff/ppr.limits.toml --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(LEFS))

# Hand-off views of the final layout in VIEWS_OUT, then their check: pins across the views, the
# timing models against timing on the layout, and timing with the handed-off SDC of each corner
# against timing with the flow's at that corner. SPEF and power come from the flow and from
# `make power`, not from sign-off. The views and their check both take 6_final.odb from
# VIEWS_RESULTS, so that they cannot be made from different databases.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_EXTRACTION ?= 5_eco
VIEWS_OUT ?= $(CURDIR)/build/views
VIEW_POWER ?= $(CURDIR)/build/power
TYP_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
FAST_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_INPUTS = --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(LEFS)) \
  --liberty slow="$(SLOW_LIBS)" --liberty typ="$(TYP_LIBS)" --liberty fast="$(FAST_LIBS)"
views:
	python3 scripts/views.py --results $(VIEWS_RESULTS) --extraction $(VIEWS_EXTRACTION) --out $(VIEWS_OUT) \
	  --power $(VIEW_POWER) $(VIEW_INPUTS) \
	  --sdc func=flow/ppr_func.sdc --sdc shift=flow/ppr_shift.sdc --model-sdc flow/ppr_views.sdc
	python3 scripts/check_views.py $(VIEWS_OUT) --odb $(VIEWS_RESULTS)/6_final.odb $(VIEW_INPUTS) --sdc flow/ppr_views.sdc \
	  --mode-sdc func=flow/ppr_func.sdc --mode-sdc shift=flow/ppr_shift.sdc --layer-map $(PLATFORM)/sg13g2.map

# Landing checks: tests, the early sign-off groups, and the flow through placement with its
# floorplan, scan and spare-cell targets
ci:
	python3 -m pytest -q tests scripts
	$(MAKE) --no-print-directory bench-cases
	signoff run signoff/ppr.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) reset-paths REPORT_DB=$(RESULTS)/3_place.odb
	$(MAKE) reset-paths-bad-input
	$(MAKE) spares REPORT_DB=$(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK)
