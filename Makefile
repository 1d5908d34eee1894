# Queenfish-HRE

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# The flow's scripts and the CI checks read it from the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ---------------------------------------------------------------------------
# Implementation flow: synthesis through GDS
# ---------------------------------------------------------------------------

FLOW_BUILD := build/flow

# The last stage, whose database is handed off
FINAL_STAGE := skew_hold
THREADS ?= 8

# Override RTL_FILES to run the flow on another source list
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	RTL_FILES="$(RTL_FILES)" \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD)/results \
	LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/objects

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)
OPENROAD = $(FLOW_ENV) openroad -no_init -exit -threads $(THREADS)

# Rewrite a stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one Tcl stage, keeping its log
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "== $(1)"
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_BUILD)/objects/vars.tcl
# The clock schedule is read from clock tree synthesis on, so it stays out of
# the constraints that the earlier stages depend on
CLOCK_SCHEDULE := constraints/clock_schedule.tcl
# The clock pin skew is repaired by the last two stages alone, so it stays out
# of the constraints that the earlier stages depend on
PIN_SKEW := constraints/func_pin_skew.sdc constraints/shift_pin_skew.sdc
SDC_FILES := $(filter-out $(CLOCK_SCHEDULE) $(PIN_SKEW),$(wildcard constraints/*.sdc constraints/*.tcl))

.PHONY: synth floorplan pdn scan place detail cts groute droute trim schedule eco skew_func skew_shift skew_route skew_hold gds

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/taps.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/stitch.odb
detail: $(FLOW_BUILD)/detail.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
droute: $(FLOW_BUILD)/droute.odb
trim: $(FLOW_BUILD)/trim.odb
schedule: $(FLOW_BUILD)/schedule.odb
eco: $(FLOW_BUILD)/eco.odb
skew_func: $(FLOW_BUILD)/skew_func.odb
skew_shift: $(FLOW_BUILD)/skew_shift.odb
skew_route: $(FLOW_BUILD)/skew_route.odb
skew_hold: $(FLOW_BUILD)/skew_hold.odb

# Synthesis (ORFS)
$(FLOW_BUILD)/synth.stamp: FORCE flow/config.mk flow/synth_names.tcl $(RTL_FILES) $(SDC_FILES)
	$(stamp)

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.stamp
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/objects
	$(ORFS) vars
	$(ORFS) synth
	cp $(FLOW_BUILD)/results/1_2_yosys.v $(FLOW_BUILD)/results/1_synth.v
	scripts/synth_summary.sh $(FLOW_BUILD)/reports/synth_stat.txt > $(FLOW_BUILD)/reports/synth.txt
	cat $(FLOW_BUILD)/reports/synth.txt
	cp $(FLOW_BUILD)/results/1_synth.odb $@

$(FLOW_BUILD)/objects/vars.tcl: $(FLOW_BUILD)/synth.odb

# Stages after synthesis, each on the database of the one before
FLOW_STAGES := floorplan pins macros taps pdn scan place stitch repair detail cts groute droute trim schedule eco skew_func skew_shift skew_route skew_hold

$(FLOW_BUILD)/floorplan.stamp: FORCE flow/floorplan.tcl flow/outline.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/synth.odb
	$(stamp)
$(FLOW_BUILD)/pins.stamp: FORCE flow/pins.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb
	$(stamp)
$(FLOW_BUILD)/macros.stamp: FORCE flow/macros.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pins.odb
	$(stamp)
$(FLOW_BUILD)/taps.stamp: FORCE flow/taps.tcl $(FLOW_COMMON) $(FLOW_BUILD)/macros.odb
	$(stamp)
$(FLOW_BUILD)/pdn.stamp: FORCE flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/taps.odb
	$(stamp)
$(FLOW_BUILD)/scan.stamp: FORCE flow/scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pdn.odb
	$(stamp)
$(FLOW_BUILD)/place.stamp: FORCE flow/place.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/scan.odb
	$(stamp)
$(FLOW_BUILD)/stitch.stamp: FORCE flow/stitch.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/place.odb
	$(stamp)
$(FLOW_BUILD)/repair.stamp: FORCE flow/repair.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/stitch.odb
	$(stamp)
$(FLOW_BUILD)/detail.stamp: FORCE flow/detail.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/repair.odb
	$(stamp)
$(FLOW_BUILD)/cts.stamp: FORCE flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $(CLOCK_SCHEDULE) $(FLOW_BUILD)/detail.odb
	$(stamp)
$(FLOW_BUILD)/groute.stamp: FORCE flow/groute.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/cts.odb
	$(stamp)
$(FLOW_BUILD)/droute.stamp: FORCE flow/droute.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/groute.odb
	$(stamp)
$(FLOW_BUILD)/trim.stamp: FORCE flow/trim.tcl flow/eco_steps.tcl $(FLOW_COMMON) $(SDC_FILES) $(CLOCK_SCHEDULE) $(FLOW_BUILD)/droute.odb $(FLOW_BUILD)/extract_droute.stamp
	$(stamp)
$(FLOW_BUILD)/schedule.stamp: FORCE flow/schedule.tcl flow/eco_steps.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES) $(CLOCK_SCHEDULE) $(FLOW_BUILD)/trim.odb $(FLOW_BUILD)/extract_trim.stamp
	$(stamp)
$(FLOW_BUILD)/eco.stamp: FORCE flow/eco.tcl flow/eco_steps.tcl flow/route_retry.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/schedule.odb $(FLOW_BUILD)/extract_schedule.stamp
	$(stamp)
$(FLOW_BUILD)/skew_func.stamp: FORCE flow/skew_func.tcl flow/icg_liberty.tcl flow/eco_steps.tcl flow/route_retry.tcl $(FLOW_COMMON) $(SDC_FILES) $(CLOCK_SCHEDULE) constraints/func_pin_skew.sdc $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/extract_eco.stamp
	$(stamp)
$(FLOW_BUILD)/skew_shift.stamp: FORCE flow/skew_shift.tcl flow/icg_liberty.tcl flow/eco_steps.tcl flow/route_retry.tcl $(FLOW_COMMON) $(SDC_FILES) constraints/shift_pin_skew.sdc $(FLOW_BUILD)/skew_func.odb $(FLOW_BUILD)/extract_skew_func.stamp
	$(stamp)
$(FLOW_BUILD)/skew_route.stamp: FORCE flow/skew_route.tcl flow/eco_steps.tcl flow/route_retry.tcl $(FLOW_COMMON) $(FLOW_BUILD)/skew_shift.odb
	$(stamp)
$(FLOW_BUILD)/skew_hold.stamp: FORCE flow/skew_hold.tcl flow/icg_liberty.tcl flow/eco_steps.tcl flow/route_retry.tcl $(FLOW_COMMON) constraints/shift.sdc constraints/shift_pin_skew.sdc $(FLOW_BUILD)/skew_route.odb $(FLOW_BUILD)/extract_skew_route.stamp
	$(stamp)

# Extracted parasitics of a routed stage, for the ECO after it
# An ECO follows the extraction's inputs, not the SPEF, whose header carries a date.
$(FLOW_BUILD)/extract_%.stamp: FORCE flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/%.odb
	$(stamp)

$(FLOW_BUILD)/results/%.spef: $(FLOW_BUILD)/extract_%.stamp
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "== extract $*"
	EXTRACT_STAGE=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/trim.odb: | $(FLOW_BUILD)/results/droute.spef
$(FLOW_BUILD)/schedule.odb: | $(FLOW_BUILD)/results/trim.spef
$(FLOW_BUILD)/eco.odb: | $(FLOW_BUILD)/results/schedule.spef
$(FLOW_BUILD)/skew_func.odb: | $(FLOW_BUILD)/results/eco.spef
$(FLOW_BUILD)/skew_shift.odb: | $(FLOW_BUILD)/results/skew_func.spef
$(FLOW_BUILD)/skew_hold.odb: | $(FLOW_BUILD)/results/skew_route.spef

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES))): $(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.stamp
	$(call run_stage,$*)

# Layout picture of the placed design
$(FLOW_BUILD)/reports/detail.png: $(FLOW_BUILD)/detail.odb flow/picture.py
	source $(FLOW_BUILD)/objects/vars.sh && klayout -zz -r flow/picture.py \
		-rd def_file=$(FLOW_BUILD)/results/detail.def \
		-rd lefs="$$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS)" \
		-rd image_file=$@

detail: $(FLOW_BUILD)/reports/detail.png

# Layout picture of the final design
$(FLOW_BUILD)/reports/$(FINAL_STAGE).png: $(FLOW_BUILD)/$(FINAL_STAGE).odb flow/picture.py
	export FLOW_HOME=$(FLOW_HOME) && source $(FLOW_BUILD)/objects/vars.sh && klayout -zz -r flow/picture.py \
		-rd def_file=$(FLOW_BUILD)/results/$(FINAL_STAGE).def \
		-rd lefs="$$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS)" \
		-rd image_file=$@

gds: $(FLOW_BUILD)/reports/$(FINAL_STAGE).png

# GDS from the final DEF
# The memories have no layout, so they stay empty cells (GDS_ALLOW_EMPTY),
# which sign-off treats as black boxes. KLayout reads the LEF paths in the
# technology file relative to the DEF's folder, so the file is written there.
FINAL := build/final

$(FLOW_BUILD)/results/$(FINAL_STAGE).lyt: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	export FLOW_HOME=$(FLOW_HOME) && source $(FLOW_BUILD)/objects/vars.sh && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $$PLATFORM_DIR/KLayout/asap7.lyt --output $@ \
		--lef-files $$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS) \
		--reference-dir $(FLOW_BUILD)/results

$(FLOW_BUILD)/results/final.gds: $(FLOW_BUILD)/results/$(FINAL_STAGE).lyt
	@mkdir -p $(FLOW_BUILD)/logs
	export FLOW_HOME=$(FLOW_HOME) && source $(FLOW_BUILD)/objects/vars.sh && GDS_ALLOW_EMPTY="$$GDS_ALLOW_EMPTY" klayout -zz \
		-rd design_name=queenfish_hre \
		-rd in_def=$(FLOW_BUILD)/results/$(FINAL_STAGE).def \
		-rd in_files="$$(eval echo $$GDS_FILES)" \
		-rd seal_file= \
		-rd out_file=$@ \
		-rd tech_file=$< \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

$(FINAL)/final.gds: $(FLOW_BUILD)/results/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(FINAL)/final.odb: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(dir $@)
	cp $< $@

gds: $(FINAL)/final.gds $(FINAL)/final.odb

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: views check-views

# Routed database, its filled GDS and sign-off's extracted parasitics. SS.spef
# and FF.spef must be one extraction, which is handed off as a single SPEF.
VIEWS_DATABASE ?= $(FLOW_BUILD)/$(FINAL_STAGE).odb
VIEWS_GDS ?= $(FLOW_BUILD)/results/final.gds
VIEWS_SPEF_DIR ?= build/signoff/queenfish_hre/parasitics
VIEWS_DIR ?= build/views
VIEWS_ENV = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEWS_DIR=$(VIEWS_DIR)

views:
	$(VIEWS_ENV) VIEWS_GDS=$(VIEWS_GDS) openroad -no_init -exit -threads $(THREADS) scripts/write_views.tcl

# Read every view back at a top level, against report_slack on the same
# database and parasitics and against the port flop clock arrivals on the
# netlist and SPEF
check-views:
	$(VIEWS_ENV) openroad -no_init -exit -threads $(THREADS) scripts/check_views.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: ci-flow early check-floorplan

ci-flow:
	THREADS=$(THREADS) scripts/ci_flow.sh

early: $(FLOW_BUILD)/stitch.odb
	signoff run signoff/queenfish_hre.toml --early $(FLOW_BUILD)/stitch.odb

check-floorplan: $(FLOW_BUILD)/stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/stitch.odb

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

.PHONY: bench unit refmodel docs ci ci-signoff

SIGNOFF_CONFIG := signoff/queenfish_hre.toml

bench:
	bash tb/run.sh

unit:
	bash tests/unit/run_datapath.sh
	bash tests/unit/run_stream.sh
	bash tests/unit/run_control.sh

refmodel:
	python3 model/hre_model.py selftest
	python3 model/test_hre_model.py

docs:
	for file in doc/*.rst tb/README.rst model/README.rst tests/cases/README.rst; do \
		python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

# Sign-off groups that CI runs on every landing
CI_CHECKS := lock,design,bench,coverage,mutants

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci

ci: refmodel ci-signoff ci-flow

# The whole sign-off on the routed design, then the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The
# release bars (--release) take a run of their own after the recorded one.
SIGNOFF_FLAGS ?=
.PHONY: signoff

signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/queenfish_hre; \
	status=$$?; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_DATABASE=$(FLOW_BUILD)/$(FINAL_STAGE).odb || status=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DATABASE=$(FLOW_BUILD)/$(FINAL_STAGE).odb \
		CLOCK_SPEF_DIR=build/signoff/queenfish_hre/parasitics || status=1; \
	$(MAKE) --no-print-directory check-shares HOLD_DATABASE=$(FLOW_BUILD)/$(FINAL_STAGE).odb || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	$(MAKE) --no-print-directory report-slack || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: clean clean-flow

clean-flow:
	rm -rf $(FLOW_BUILD)

clean: clean-flow

# ---------------------------------------------------------------------------
# Murphi models
# ---------------------------------------------------------------------------

.PHONY: model

model:
	model/run_models.sh

# ---------------------------------------------------------------------------
# Own checks: scan shift, clocks, shares, four-state reset
# ---------------------------------------------------------------------------

.PHONY: check-scan-shift check-clocks check-shares check-xprop check-selftests report-slack

# Databases to judge; override on the command line
SCAN_DATABASE ?= $(FLOW_BUILD)/stitch.odb
CLOCK_DATABASE ?= $(FLOW_BUILD)/cts.odb
FLOORPLAN_DATABASE ?= $(FLOW_BUILD)/taps.odb
HOLD_DATABASE ?= $(FLOW_BUILD)/cts.odb

check-scan-shift:
	scripts/check_scan_shift.sh $(SCAN_DATABASE)

# Extracted parasitics, one SPEF a corner; placement estimate when empty
CLOCK_SPEF_DIR ?=

check-clocks:
	CLOCKS_DATABASE=$(CLOCK_DATABASE) $(if $(CLOCK_SPEF_DIR),CLOCKS_SPEF_DIR=$(CLOCK_SPEF_DIR)) openroad -no_init -exit scripts/check_clocks.tcl

# Worst and total negative slack per clock, mode and corner on sign-off's parasitics
report-slack:
	SLACK_DATABASE=$(FLOW_BUILD)/$(FINAL_STAGE).odb SLACK_SPEF_DIR=build/signoff/queenfish_hre/parasitics \
		openroad -no_init -exit scripts/report_slack.tcl | tee build/signoff/slack.txt

check-shares:
	python3 scripts/check_shares.py --floorplan $(FLOORPLAN_DATABASE) --final $(HOLD_DATABASE)

check-xprop:
	scripts/check_xprop.sh

# Each check must fail on a planted fault
check-selftests:
	scripts/check_scan_shift.sh --selftest $(SCAN_DATABASE)
	python3 scripts/check_shares.py --selftest --floorplan $(FLOORPLAN_DATABASE) --final $(HOLD_DATABASE)
	scripts/check_xprop.sh --selftest
