# Release 1.1: functional ECO on the release 1.0.1 database

ECO_BUILD := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_SRC := $(ECO_BUILD)/src

.PHONY: eco-sources eco-bench eco-bench-frozen

# Copy the frozen sources and apply the release 1.1 patch to the copy
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/sources.stamp: FORCE $(ECO_PATCH) eco/design_json.py design.json $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/run.sh tests/unit/*)
	$(stamp)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) > $@

# Run the patched bench on the patched RTL, and on the frozen RTL, where the
# runs that check the release 1.1 clears must fail
eco-bench: $(ECO_BUILD)/design.json
	bash $(ECO_SRC)/tb/run.sh

eco-bench-frozen: $(ECO_BUILD)/design.json
	rm -rf $(ECO_BUILD)/frozen_bench
	mkdir -p $(ECO_BUILD)/frozen_bench
	cp -r rtl tests design.json $(ECO_BUILD)/frozen_bench/
	cp -r $(ECO_SRC)/tb $(ECO_BUILD)/frozen_bench/
	bash $(ECO_BUILD)/frozen_bench/tb/run.sh | tee $(ECO_BUILD)/frozen_bench/runs.txt; \
	grep -q "FAIL" $(ECO_BUILD)/frozen_bench/runs.txt && echo "frozen RTL fails the release 1.1 bench, as expected" \
		|| { echo "FAIL: the release 1.1 bench passes on the frozen RTL"; exit 1; }

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

ECO_SYNTH := $(ECO_BUILD)/synth

# The patched file list is read once the sources exist
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	RTL_FILES="$(ECO_RTL_FILES)" \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	WORK_HOME=$(CURDIR)/$(ECO_SYNTH) \
	RESULTS_DIR=$(CURDIR)/$(ECO_SYNTH)/results \
	LOG_DIR=$(CURDIR)/$(ECO_SYNTH)/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_SYNTH)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_SYNTH)/objects

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/results/1_synth.v

$(ECO_SYNTH)/synth.stamp: FORCE flow/config.mk flow/synth_names.tcl $(ECO_BUILD)/design.json $(ECO_BUILD)/sources.stamp $(SDC_FILES)
	$(stamp)

$(ECO_SYNTH)/results/1_synth.v: $(ECO_SYNTH)/synth.stamp
	rm -rf $(ECO_SYNTH)/results $(ECO_SYNTH)/objects
	$(ECO_ORFS) vars
	$(ECO_ORFS) synth
	scripts/synth_summary.sh $(ECO_SYNTH)/reports/synth_stat.txt | sed 's|build/flow/results/1_synth.v|$@|' > $(ECO_SYNTH)/reports/synth.txt
	cat $(ECO_SYNTH)/reports/synth.txt
	cp $(ECO_SYNTH)/results/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# Netlist patch on the signed-off database
# ---------------------------------------------------------------------------

# The frozen synthesis netlist comes with the synthesis database
$(FLOW_BUILD)/results/1_synth.v: $(FLOW_BUILD)/synth.odb

# Start database, a copy of the frozen flow's last stage
ECO_START ?= $(FLOW_BUILD)/$(FINAL_STAGE).odb

# Registers that the patch may change
# Flat synthesis runs ABC over the whole design, and the patched run
# restructures cones far from the edit. For release 1.1, 8,970 endpoints came
# out in another structure and 41,874 of 72,734 gate outputs had no twin in
# the frozen netlist, while only the 19 link_clear_toggle bits differed in
# simulation. The change is confined to the register block, so only u_regs is
# compared and patched, and the comparison stops if any endpoint outside it
# simulates differently.
ECO_SCOPE := u_regs.

ECO_ENV = FLOW_BUILD=$(ECO_BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)
ECO_OPENROAD = $(ECO_ENV) openroad -no_init -exit -threads $(THREADS)

ECO_COMMON := flow/common.tcl flow/settings.tcl $(ECO_BUILD)/objects/vars.tcl

# Run one ECO script, keeping its log under the step's name
define eco_step
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/results
	@echo "== eco $(2)"
	$(3) $(ECO_OPENROAD) eco/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: eco-patch

eco-patch: $(ECO_BUILD)/patch.odb

# The physical steps use the frozen flow's settings
$(ECO_BUILD)/objects/vars.tcl: $(FLOW_BUILD)/objects/vars.tcl
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/objects/vars.tcl $(FLOW_BUILD)/objects/vars.sh $(dir $@)

$(ECO_BUILD)/start.stamp: FORCE $(ECO_START)
	$(stamp)

$(ECO_BUILD)/start.odb: $(ECO_BUILD)/start.stamp
	cp $(ECO_START) $@

$(ECO_BUILD)/start.net: $(ECO_BUILD)/start.odb eco/dump_netlist.tcl
	ECO_DATABASE=$< ECO_DUMP=$@ openroad -no_init -exit eco/dump_netlist.tcl

$(ECO_BUILD)/cones.stamp: FORCE eco/cone_patch.py $(FLOW_BUILD)/results/1_synth.v $(ECO_SYNTH)/results/1_synth.v $(ECO_BUILD)/start.net
	$(stamp)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.stamp $(ECO_BUILD)/objects/vars.tcl
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/proofs
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_BUILD)/objects/vars.sh && python3 eco/cone_patch.py \
		--frozen $(FLOW_BUILD)/results/1_synth.v --patched $(ECO_SYNTH)/results/1_synth.v \
		--database $(ECO_BUILD)/start.net --liberty $$SLOW_LIB_FILES --scope $(ECO_SCOPE) \
		--work $(ECO_BUILD)/proofs --tcl $@ --report $(ECO_BUILD)/reports/cones.txt

$(ECO_BUILD)/patch.stamp: FORCE eco/patch.tcl $(ECO_COMMON) $(ECO_BUILD)/cones.tcl $(ECO_BUILD)/start.odb
	$(stamp)

$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.stamp
	$(call eco_step,patch,patch)

# ---------------------------------------------------------------------------
# Placement, routing and repair of the patch
# ---------------------------------------------------------------------------

.PHONY: eco-place eco-route

eco-place: $(ECO_BUILD)/place.odb
eco-route: $(ECO_BUILD)/route.odb

$(ECO_BUILD)/place.stamp: FORCE eco/place.tcl $(ECO_COMMON) constraints/scan_chains.tcl $(ECO_BUILD)/patch.odb
	$(stamp)

$(ECO_BUILD)/place.odb: $(ECO_BUILD)/place.stamp
	$(call eco_step,place,place)

$(ECO_BUILD)/route.stamp: FORCE eco/route.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_COMMON) $(ECO_BUILD)/place.odb
	$(stamp)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp
	$(call eco_step,route,route)

# Extracted parasitics of an ECO database, with the frozen flow's script
.PRECIOUS: $(ECO_BUILD)/extract_%.stamp $(ECO_BUILD)/results/%.spef
$(ECO_BUILD)/extract_%.stamp: FORCE flow/extract.tcl $(ECO_COMMON) $(ECO_BUILD)/%.odb
	$(stamp)

$(ECO_BUILD)/results/%.spef: $(ECO_BUILD)/extract_%.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/results
	@echo "== eco extract $*"
	EXTRACT_STAGE=$* $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_$*.log; test $${PIPESTATUS[0]} -eq 0

# Repair each mode in a session of its own, as the skew stages do, and route once
.PHONY: eco-repair

eco-repair: $(ECO_BUILD)/repair.odb

$(ECO_BUILD)/repair_func.stamp: FORCE eco/repair.tcl eco/eco_route.tcl $(ECO_COMMON) $(SDC_FILES) $(PIN_SKEW) $(ECO_BUILD)/route.odb $(ECO_BUILD)/extract_route.stamp
	$(stamp)

$(ECO_BUILD)/repair_func.odb: $(ECO_BUILD)/repair_func.stamp | $(ECO_BUILD)/results/route.spef
	$(call eco_step,repair,repair_func,ECO_MODE=func ECO_INPUT=route)

$(ECO_BUILD)/repair.stamp: FORCE eco/repair.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_COMMON) $(SDC_FILES) $(PIN_SKEW) $(ECO_BUILD)/repair_func.odb
	$(stamp)

$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/repair.stamp
	$(call eco_step,repair,repair_shift,ECO_MODE=shift ECO_INPUT=repair_func)

# ---------------------------------------------------------------------------
# Timing, GDS and picture of the patched database
# ---------------------------------------------------------------------------

.PHONY: eco-timing eco-gds eco-all

ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := func_ss func_ff shift_ss shift_ff

# Timing of the start and of the repaired database on their own extraction,
# one mode and corner a session
$(ECO_BUILD)/reports/timing_start_%.txt: $(ECO_BUILD)/results/start.spef eco/timing.tcl $(SDC_FILES) $(PIN_SKEW) $(CLOCK_SCHEDULE)
	$(call eco_step,timing,timing_start_$*,ECO_INPUT=start ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)))

$(ECO_BUILD)/reports/timing_repair_%.txt: $(ECO_BUILD)/results/repair.spef eco/timing.tcl $(SDC_FILES) $(PIN_SKEW) $(CLOCK_SCHEDULE)
	$(call eco_step,timing,timing_repair_$*,ECO_INPUT=repair ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)))

ECO_TIMING := $(foreach view,$(ECO_VIEWS),$(ECO_BUILD)/reports/timing_start_$(view).txt $(ECO_BUILD)/reports/timing_repair_$(view).txt)

eco-timing: $(ECO_TIMING)

$(ECO_FINAL)/final.odb: $(ECO_BUILD)/repair.odb
	@mkdir -p $(dir $@)
	cp $< $@

# GDS from the ECO's DEF, with the frozen flow's recipe
$(ECO_BUILD)/results/repair.lyt: $(ECO_BUILD)/repair.odb
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_BUILD)/objects/vars.sh && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $$PLATFORM_DIR/KLayout/asap7.lyt --output $@ \
		--lef-files $$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS) \
		--reference-dir $(ECO_BUILD)/results

$(ECO_FINAL)/final.gds: $(ECO_BUILD)/results/repair.lyt
	@mkdir -p $(dir $@) $(ECO_BUILD)/logs
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_BUILD)/objects/vars.sh && GDS_ALLOW_EMPTY="$$GDS_ALLOW_EMPTY" klayout -zz \
		-rd design_name=queenfish_hre \
		-rd in_def=$(ECO_BUILD)/results/repair.def \
		-rd in_files="$$(eval echo $$GDS_FILES)" \
		-rd seal_file= \
		-rd out_file=$@ \
		-rd tech_file=$< \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

eco-gds: $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.gds

# Layout picture with the added and removed cells marked
$(ECO_BUILD)/reports/marks.txt: $(ECO_BUILD)/repair.odb eco/marks.tcl
	ECO_DATABASE=$< ECO_MARKS=$@ ECO_REMOVED=$(ECO_BUILD)/reports/patch_removed.txt \
		ECO_CELL_LISTS="$(ECO_BUILD)/reports/patch_cells.txt $(ECO_BUILD)/reports/repair_func_cells.txt $(ECO_BUILD)/reports/repair_shift_cells.txt" \
		openroad -no_init -exit eco/marks.tcl

$(ECO_BUILD)/reports/eco.png: $(ECO_BUILD)/reports/marks.txt eco/picture.py
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_BUILD)/objects/vars.sh && klayout -zz -r eco/picture.py \
		-rd def_file=$(ECO_BUILD)/results/repair.def \
		-rd lefs="$$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS)" \
		-rd marks_file=$< \
		-rd image_file=$@

# The whole ECO, with its reports gathered in one file
# The frozen flow's Makefile already has a stage target named eco, so the
# whole chain goes by eco-all.
ECO_REPORTS := cones patch place route repair_func repair_shift verify

eco-all: eco-gds $(ECO_BUILD)/reports/eco.png $(ECO_TIMING) $(ECO_BUILD)/reports/verify.txt
	cat $(foreach name,$(ECO_REPORTS),$(ECO_BUILD)/reports/$(name).txt) $(ECO_TIMING) > $(ECO_BUILD)/reports/eco.txt
	@echo "wrote $(ECO_BUILD)/reports/eco.txt"

# Check the repaired database against both syntheses, endpoint by endpoint
$(ECO_BUILD)/repair.net: $(ECO_BUILD)/repair.odb eco/dump_netlist.tcl
	ECO_DATABASE=$< ECO_DUMP=$@ openroad -no_init -exit eco/dump_netlist.tcl

$(ECO_BUILD)/reports/verify.txt: $(ECO_BUILD)/repair.net eco/cone_patch.py
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_BUILD)/objects/vars.sh && python3 eco/cone_patch.py --verify \
		--frozen $(FLOW_BUILD)/results/1_synth.v --patched $(ECO_SYNTH)/results/1_synth.v \
		--database $< --liberty $$SLOW_LIB_FILES --scope $(ECO_SCOPE) \
		--work $(ECO_BUILD)/proofs --report $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------

.PHONY: signoff-eco

# The ECO's whole sign-off run, then the project's own checks on its database
# The project's scripts read the flow settings beside the database, so they
# take repair.odb, of which final.odb is a copy.
signoff-eco: eco-all
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/queenfish_hre_1_1; \
	status=$$?; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_DATABASE=$(ECO_BUILD)/repair.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DATABASE=$(ECO_BUILD)/repair.odb \
		CLOCK_SPEF_DIR=build/signoff/queenfish_hre_1_1/parasitics || status=1; \
	$(MAKE) --no-print-directory check-shares HOLD_DATABASE=$(ECO_BUILD)/repair.odb || status=1; \
	scripts/check_xprop.sh --design $(ECO_BUILD)/design.json --work $(ECO_BUILD)/xprop || status=1; \
	SLACK_DATABASE=$(ECO_BUILD)/repair.odb SLACK_SPEF_DIR=build/signoff/queenfish_hre_1_1/parasitics \
		openroad -no_init -exit scripts/report_slack.tcl | tee build/signoff/slack_1_1.txt || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views of the ECO database
# ---------------------------------------------------------------------------

.PHONY: views-eco check-views-eco

# The view scripts read the flow settings beside the database, so they take
# repair.odb, of which final.odb is a copy
ECO_VIEWS_VARS = VIEWS_DATABASE=$(ECO_BUILD)/repair.odb VIEWS_GDS=$(ECO_FINAL)/final.gds \
	VIEWS_SPEF_DIR=build/signoff/queenfish_hre_1_1/parasitics VIEWS_DIR=$(ECO_BUILD)/views

views-eco:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

check-views-eco:
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS_VARS)
