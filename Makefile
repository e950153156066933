SHELL := /bin/bash
include flow/config.mk

BUILD := build/flow
SDC_FILES := constraints/lichen_eq_func.sdc constraints/lichen_eq_shift.sdc constraints/lichen_eq_common.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export TMPDIR := /tmp
export BUILD FLOW_HOME TECH_LEF CELL_LEFS MACRO_LEFS MACROS MACRO_LIBS SLOW_LIBS FAST_LIBS
export SCAN_CHAINS RING_CHAIN DIE_WIDTH DIE_HEIGHT CORE_MARGIN KEEPOUT_SIZE KEEPOUT_HEIGHT_FRACTION
export MACRO_HALO MACRO_CHANNEL TAP_DISTANCE PDN_M7_PITCH PLACE_DENSITY REPAIR_TIMING THREADS

.PHONY: env all synth scan floorplan pdn global_place place cts global_route route eco final views signoff picture check check-faults check-own check-own-faults ci ci-signoff ci-bench ci-place ci-early ci-check ci-pytest clean bench-extra
all: final

# STAGE SIGNATURES
# A stage reruns only when the content of its inputs or settings changes: each signature file is
# rewritten only when the hash differs, so make sees a new date only then.
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: FORCE
FORCE:

# LIBRARIES
$(LIB_DIR)/%.lib: | $(LIB_DIR)
	@if [ -f $(LIB_SOURCE)/$*.lib.gz ]; then gunzip -c $(LIB_SOURCE)/$*.lib.gz > $@; else cp $(LIB_SOURCE)/$*.lib $@; fi
$(LIB_DIR):
	mkdir -p $@

# SYNTHESIS
$(BUILD)/1_synth.sig: FORCE
	$(call signature,flow/synth.tcl design.json $(RTL_FILES),$(VT_LIST) $(DONT_USE) $(SYNTH_UNITS) $(SYNTH_CLOCK_PS) $(SYNTH_LOAD) $(TIE_HIGH) $(TIE_LOW))

$(BUILD)/synth.v: $(BUILD)/1_synth.sig $(SLOW_LIBS)
	OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" RTL_INC=rtl SLOW_LIBS="$(SLOW_LIBS)" FLOP_LIB=$(SLOW_FLOP_LIB) \
	  DONT_USE="$(DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_CLOCK_PS=$(SYNTH_CLOCK_PS) SYNTH_LOAD=$(SYNTH_LOAD) \
	  TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" \
	  yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	python3 scripts/unit_cells.py $(BUILD)/synth_units.txt | tee $(BUILD)/synth_units_summary.txt

synth: $(BUILD)/synth.v

# SCAN REPLACEMENT
$(BUILD)/2_scan.sig: $(BUILD)/synth.v FORCE
	$(call signature,$(BUILD)/synth.v flow/scan_replace.tcl flow/libraries.tcl,)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.sig $(SLOW_LIBS) $(FAST_LIBS)
	$(OPENROAD) -log $(BUILD)/2_scan.log flow/scan_replace.tcl
	cat $(BUILD)/2_scan.rpt

scan: $(BUILD)/2_scan.odb

# FLOORPLAN
$(BUILD)/3_floorplan.sig: $(BUILD)/2_scan.odb FORCE
	$(call signature,$(BUILD)/2_scan.odb flow/floorplan.tcl flow/spares.tcl flow/libraries.tcl,$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(KEEPOUT_SIZE) $(KEEPOUT_HEIGHT_FRACTION) $(MACRO_HALO) $(MACRO_CHANNEL) $(TAP_DISTANCE))

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.sig
	$(OPENROAD) -log $(BUILD)/3_floorplan.log flow/floorplan.tcl
	cat $(BUILD)/3_floorplan.rpt

floorplan: $(BUILD)/3_floorplan.odb

# POWER GRID
$(BUILD)/4_pdn.sig: $(BUILD)/3_floorplan.odb FORCE
	$(call signature,$(BUILD)/3_floorplan.odb flow/pdn.tcl flow/libraries.tcl,$(PDN_M7_PITCH))

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.sig
	$(OPENROAD) -log $(BUILD)/4_pdn.log flow/pdn.tcl

pdn: $(BUILD)/4_pdn.odb

# PLACEMENT
$(BUILD)/5_1_global_place.sig: $(BUILD)/4_pdn.odb FORCE
	$(call signature,$(BUILD)/4_pdn.odb flow/global_place.tcl flow/spares.tcl flow/libraries.tcl $(SDC_FILES),$(PLACE_DENSITY))

$(BUILD)/5_1_global_place.odb: $(BUILD)/5_1_global_place.sig
	$(OPENROAD) -log $(BUILD)/5_1_global_place.log flow/global_place.tcl
	cat $(BUILD)/5_1_global_place.rpt

$(BUILD)/5_2_scan_stitch.sig: $(BUILD)/5_1_global_place.odb FORCE
	$(call signature,$(BUILD)/5_1_global_place.odb flow/scan_stitch.tcl flow/libraries.tcl,$(SCAN_CHAINS) $(RING_CHAIN))

$(BUILD)/5_2_scan_stitch.odb: $(BUILD)/5_2_scan_stitch.sig
	$(OPENROAD) -log $(BUILD)/5_2_scan_stitch.log flow/scan_stitch.tcl
	cat $(BUILD)/5_2_scan_stitch.rpt

$(BUILD)/5_3_detail_place.sig: $(BUILD)/5_2_scan_stitch.odb FORCE
	$(call signature,$(BUILD)/5_2_scan_stitch.odb flow/detail_place.tcl flow/spares.tcl flow/libraries.tcl $(SDC_FILES),$(REPAIR_TIMING))

$(BUILD)/5_3_detail_place.odb: $(BUILD)/5_3_detail_place.sig
	$(OPENROAD) -log $(BUILD)/5_3_detail_place.log flow/detail_place.tcl
	cat $(BUILD)/5_3_detail_place.rpt

global_place: $(BUILD)/5_2_scan_stitch.odb
place: $(BUILD)/5_3_detail_place.odb

# CLOCK TREE
$(BUILD)/6_cts.sig: $(BUILD)/5_3_detail_place.odb FORCE
	$(call signature,$(BUILD)/5_3_detail_place.odb flow/cts.tcl flow/spares.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/shift_hold.tcl flow/timing_setup.tcl flow/libraries.tcl $(SDC_FILES),)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.sig
	$(OPENROAD) -log $(BUILD)/6_1_cts.log flow/cts.tcl
	cat $(BUILD)/6_1_cts.rpt
	$(OPENROAD) -log $(BUILD)/6_2_shift_hold.log flow/shift_hold.tcl
	cat $(BUILD)/6_2_shift_hold.rpt

cts: $(BUILD)/6_cts.odb

# ROUTING
$(BUILD)/7_1_global_route.sig: $(BUILD)/6_cts.odb FORCE
	$(call signature,$(BUILD)/6_cts.odb flow/global_route.tcl flow/spares.tcl flow/timing_setup.tcl flow/libraries.tcl $(SDC_FILES),)

$(BUILD)/7_1_global_route.odb: $(BUILD)/7_1_global_route.sig
	$(OPENROAD) -log $(BUILD)/7_1_global_route.log flow/global_route.tcl
	cat $(BUILD)/7_1_global_route.rpt

$(BUILD)/7_2_detail_route.sig: $(BUILD)/7_1_global_route.odb FORCE
	$(call signature,$(BUILD)/7_1_global_route.odb flow/detail_route.tcl flow/timing_setup.tcl flow/libraries.tcl,)

$(BUILD)/7_2_detail_route.odb: $(BUILD)/7_2_detail_route.sig
	$(OPENROAD) -log $(BUILD)/7_2_detail_route.log flow/detail_route.tcl

# ECO ON THE ROUTED DATABASE
# The last setup misses are repaired on extracted wires and only the touched nets rerouted.
$(BUILD)/7_3_eco.sig: $(BUILD)/7_2_detail_route.odb FORCE
	$(call signature,$(BUILD)/7_2_detail_route.odb flow/eco_extract.tcl flow/eco.tcl flow/libraries.tcl $(SDC_FILES),)

$(BUILD)/7_3_eco.odb: $(BUILD)/7_3_eco.sig
	$(OPENROAD) -log $(BUILD)/7_3_eco_extract.log flow/eco_extract.tcl
	$(OPENROAD) -log $(BUILD)/7_3_eco.log flow/eco.tcl

global_route: $(BUILD)/7_1_global_route.odb
route: $(BUILD)/7_2_detail_route.odb
eco: $(BUILD)/7_3_eco.odb

# FINAL DATABASE AND GDS
# The GDS merges the routed DEF with the kit's cell layouts; the register files and SRAMs have
# no layout in the kit and stay empty cells.
FINAL_ODB := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/8_final.sig: $(BUILD)/7_3_eco.odb FORCE
	$(call signature,$(BUILD)/7_3_eco.odb flow/finish.tcl flow/timing_setup.tcl flow/libraries.tcl $(SDC_FILES),)

$(FINAL_ODB): $(BUILD)/8_final.sig
	$(OPENROAD) -log $(BUILD)/8_final.log flow/finish.tcl
	cat $(BUILD)/8_final.rpt

$(FINAL_GDS): $(FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lichen_eq -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/final_unchecked.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/8_gds.log 2>&1 || { tail -20 $(BUILD)/8_gds.log; exit 1; }
	mv $(BUILD)/final_unchecked.gds $@

final: $(FINAL_GDS)

# HAND-OFF VIEWS
# Every view comes from the final database. Each timing session has one corner loaded, and
# write_timing_model gets a session of its own, because earlier timing queries in the same
# session left its output arcs too late. Each corner and mode has a late model for setup and an
# early model for hold. The kit's extraction rules have a single corner, so the slow and fast
# SPEF hold the same extraction.
VIEWS := $(BUILD)/views
VIEW_NAMES := slow_func slow_shift fast_func fast_shift
VIEW_LIBS := $(foreach name,$(VIEW_NAMES),$(VIEWS)/lichen_eq_$(name)_late.lib $(VIEWS)/lichen_eq_$(name)_early.lib)
view_corner = $(firstword $(subst _, ,$(1)))
view_mode = $(lastword $(subst _, ,$(1)))
.PRECIOUS: $(BUILD)/9_views_%.ports $(BUILD)/9_views_%.lib.raw

$(BUILD)/9_views_%.ports: $(FINAL_ODB) flow/views.tcl $(SDC_FILES)
	VIEW=block VIEW_CORNER=$(call view_corner,$*) VIEW_MODE=$(call view_mode,$*) \
	  $(OPENROAD) -log $(BUILD)/9_views_$*_block.log flow/views.tcl

$(BUILD)/9_views_%.lib.raw: $(FINAL_ODB) flow/views.tcl $(SDC_FILES)
	VIEW=model VIEW_CORNER=$(call view_corner,$*) VIEW_MODE=$(call view_mode,$*) \
	  $(OPENROAD) -log $(BUILD)/9_views_$*_model.log flow/views.tcl

$(VIEWS)/lichen_eq_%_late.lib $(VIEWS)/lichen_eq_%_early.lib: $(BUILD)/9_views_%.lib.raw $(BUILD)/9_views_%.ports scripts/views/timing_models.py
	mkdir -p $(VIEWS)
	python3 scripts/views/timing_models.py $(BUILD)/9_views_$*.lib.raw $(BUILD)/9_views_$*.ports $(BUILD)/9_views_$*.sdc \
	  $(call view_corner,$*) $(call view_mode,$*) $(VIEWS)

$(VIEWS)/lichen_eq.lef: $(FINAL_ODB) flow/views.tcl
	VIEW=abstract $(OPENROAD) -log $(BUILD)/9_views_abstract.log flow/views.tcl

$(VIEWS)/lichen_eq_chains.txt: $(FINAL_ODB) flow/views.tcl
	VIEW=scan $(OPENROAD) -log $(BUILD)/9_views_scan.log flow/views.tcl

$(VIEWS)/lichen_eq_spares.txt: $(FINAL_ODB) flow/views.tcl flow/spares.tcl
	VIEW=spares $(OPENROAD) -log $(BUILD)/9_views_spares.log flow/views.tcl

views: $(FINAL_GDS) $(VIEWS)/lichen_eq.lef $(VIEWS)/lichen_eq_chains.txt $(VIEWS)/lichen_eq_spares.txt $(VIEW_LIBS)
	cp $(FINAL_GDS) $(VIEWS)/lichen_eq.gds
	cp $(BUILD)/final.spef $(VIEWS)/lichen_eq_slow.spef
	cp $(BUILD)/final.spef $(VIEWS)/lichen_eq_fast.spef
	cp $(SDC_FILES) $(VIEWS)/

# Each view against the database it came from, and the same checks on damaged copies.
.PHONY: check-views check-views-faults
check-views: views
	scripts/views/check.sh $(BUILD)

check-views-faults: views
	tests/views/run.sh $(BUILD)

# SPARE-CELL TRIAL
# A metal-only change on the final database: one spare group takes its inputs from nearby
# nets, outputs open, and only the touched nets are routed again. The trial has a sign-off
# configuration of its own, whose frozen check starts from the final database. The routed
# trial with one spare cell moved must fail that check. Group 06 stands among the frame
# control's registers, east of the keep-out.
TRIAL_GROUP := 6
build/trial/trial.odb: $(FINAL_ODB) flow/spare_trial.tcl flow/spares.tcl flow/libraries.tcl $(SDC_FILES)
	mkdir -p build/trial
	rm -f build/trial/trial_freed.txt build/trial/trial_retry build/trial/trial_attempt_*.log
	for attempt in 1 2 3 4 5 6; do \
	  TRIAL_OUT=build/trial TRIAL_GROUP=$(TRIAL_GROUP) $(OPENROAD) -log build/trial/trial.log flow/spare_trial.tcl && exit 0; \
	  [ -f build/trial/trial_retry ] || exit 1; \
	  rm build/trial/trial_retry; mv build/trial/trial.log build/trial/trial_attempt_$$attempt.log; \
	done; echo "trial: six sessions stopped on pins without access points"; exit 1

build/trial_fault/trial.odb: build/trial/trial.odb
	mkdir -p build/trial_fault
	TRIAL_OUT=build/trial_fault TRIAL_GROUP=$(TRIAL_GROUP) TRIAL_FAULT=build/trial $(OPENROAD) -log build/trial_fault/trial.log flow/spare_trial.tcl

define trial_gds
build/$(1)/trial.gds: build/$(1)/trial.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lichen_eq -rd in_def=build/$(1)/trial.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=build/$(1)/trial_unchecked.gds -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }
	mv build/$(1)/trial_unchecked.gds $$@
endef
$(eval $(call trial_gds,trial))
$(eval $(call trial_gds,trial_fault))

.PHONY: trial trial-fault
trial: build/trial/trial.gds
	set -o pipefail; status=0; \
	signoff run signoff/lichen_eq_trial.toml --only frozen,routing,drc,lvs,timing --out build/signoff/trial || status=1; \
	CHECK_DB=build/trial/trial.odb CHECK_WORK=build/trial/clock_report timeout 3600 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl | tee build/trial/clock_report.txt || status=1; \
	exit $$status

trial-fault: build/trial_fault/trial.gds
	set -o pipefail; if signoff run signoff/lichen_eq_trial.toml -D trial=trial_fault --only frozen --out build/signoff/trial_fault \
	  | tee build/trial_fault/frozen.txt; then echo "TRIAL FAULT MISSED: the frozen check passed a moved spare cell"; exit 1; fi; \
	grep -q FAIL build/trial_fault/frozen.txt && echo "TRIAL FAULT CAUGHT: the frozen check failed on the moved spare cell"

# OWN CHECKS
PLACED := $(BUILD)/5_3_detail_place.odb
check: $(PLACED) $(BUILD)/3_floorplan.odb
	CHECK_DB=$(PLACED) CHECK_START_DB=$(BUILD)/3_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

check-faults: $(PLACED) $(BUILD)/3_floorplan.odb
	tests/floorplan_check/run.sh $(PLACED) $(BUILD)/3_floorplan.odb

# The project's own sign-off scripts, and their runs on damaged inputs.
check-own: $(FINAL_GDS)
	scripts/own_checks.sh $(BUILD)

check-own-faults: $(FINAL_GDS)
	tests/own_checks/run.sh $(BUILD)

# Where the first routing pass left its violation markers, by region of the floorplan.
.PHONY: route-markers
route-markers: $(BUILD)/7_2_detail_route.odb
	set -o pipefail; CHECK_DB=$(BUILD)/7_2_detail_route.odb MARKERS=$(BUILD)/7_2_route_drc.rpt-0.rpt \
	  $(OPENROAD) scripts/route_markers.tcl | tee $(BUILD)/7_2_route_markers.rpt

# SIGN-OFF
# The whole sign-off on the final database, recording its figures in runs/signoff.csv, then the
# project's own checks and the view checks. Hours long from an empty build, so it stays out of
# CI; every step runs even when an earlier one fails.
signoff: $(FINAL_GDS) views
	status=0; \
	signoff run signoff/lichen_eq.toml --record || status=1; \
	scripts/own_checks.sh $(BUILD) || status=1; \
	scripts/views/check.sh $(BUILD) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# CI places without timing repair, which alone would take most of its time budget. Every step
# gets the same setting, so that no later step rebuilds the placement with repair.
CI_STEPS := ci-signoff ci-bench ci-place ci-early ci-check ci-pytest
PYTEST = $(shell for python in /usr/bin/python3 python3; do $$python -c 'import pytest, numpy' 2>/dev/null && echo $$python && break; done) -m pytest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step REPAIR_TIMING=0; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/lichen_eq.toml --only lock,design,bench,coverage,mutants -j 6

ci-bench: bench-extra

ci-place: place

ci-early: $(PLACED)
	signoff run signoff/lichen_eq.toml --early $(PLACED)

ci-check: check

ci-pytest:
	$(PYTEST) -q tests

clean:
	rm -rf $(BUILD)

# CASES OUTSIDE THE SIGN-OFF SET
# Sign-off's bench takes twelve runs at most, all of them cases of the default set. The other
# cases run here on the same bench and sources, each passing only on a last line of BENCH PASS.
BENCH_EXTRA := signal_loss mixed_channel align_offsets
.PHONY: bench-extra
bench-extra:
	mkdir -p build/tb
	verilator --binary --timing -Wno-fatal -Irtl $(RTL_FILES) models/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/lichen_eq_tb.sv \
	  --top-module lichen_eq_tb -Mdir build/tb/obj -o lichen_eq_tb > build/tb/build.log 2>&1
	@failed=0; \
	for name in $(BENCH_EXTRA); do \
	  build/tb/obj/lichen_eq_tb +test=$$name +period_ns=0.909 > build/tb/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' build/tb/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" build/tb/$$name.log; then echo "$$name: BENCH PASS"; \
	  else echo "$$name: FAILED ($$last), see build/tb/$$name.log"; failed=1; fi; \
	done; \
	exit $$failed

# RUN RECORD EXCERPTS
# Worst paths, the clk tree's levels and insertion, and the spare groups' reach, on the final
# database and its extraction.
.PHONY: record-reports
record-reports: $(FINAL_GDS)
	set -o pipefail; CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(BUILD)/final.spef $(OPENROAD) scripts/path_report.tcl | tee $(BUILD)/record_paths.txt
	set -o pipefail; CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(BUILD)/final.spef $(OPENROAD) scripts/clock_tree_report.tcl | tee $(BUILD)/record_clock_tree.txt
	set -o pipefail; CHECK_DB=$(FINAL_ODB) $(OPENROAD) scripts/spare_report.tcl | tee $(BUILD)/record_spares.txt

# LAYOUT PICTURE
picture: $(FINAL_ODB)
	$(PYTHON_EXE) scripts/placement_picture.py $(BUILD)/final.def runs/layout.png

# SHELL SET-UP
# Prints the flow's settings as shell exports, for an OpenROAD session by hand:
# eval "$(make -s env)"
env:
	@$(foreach var,BUILD FLOW_HOME TECH_LEF CELL_LEFS MACRO_LEFS MACROS MACRO_LIBS SLOW_LIBS FAST_LIBS THREADS,echo "export $(var)='$($(var))'";)
