# Release 1.1.1: functional ECO on the release 1.1 database

ECO_1_1_1_BUILD := build/eco_1_1_1
ECO_1_1_1_PATCH := eco/release_1_1_1.patch
ECO_1_1_1_CONFIG := eco/signoff/queenfish_hre_1_1_1.toml
ECO_1_1_1_SRC := $(ECO_1_1_1_BUILD)/src

.PHONY: eco-1-1-1-sources eco-1-1-1-bench eco-1-1-1-bench-frozen

# Copy the frozen sources and apply the release 1.1 and 1.1.1 patches in turn
eco-1-1-1-sources: $(ECO_1_1_1_BUILD)/design.json

$(ECO_1_1_1_BUILD)/sources.stamp: FORCE $(ECO_PATCH) $(ECO_1_1_1_PATCH) eco/design_json.py design.json $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/run.sh tests/unit/*)
	$(stamp)

$(ECO_1_1_1_BUILD)/design.json: $(ECO_1_1_1_BUILD)/sources.stamp
	rm -rf $(ECO_1_1_1_SRC)
	mkdir -p $(ECO_1_1_1_SRC)
	cp -r rtl tb tests design.json $(ECO_1_1_1_SRC)/
	patch -d $(ECO_1_1_1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -d $(ECO_1_1_1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_1_1_1_PATCH)
	python3 eco/design_json.py design.json $(ECO_1_1_1_SRC) > $@

# Run the patched bench on the patched RTL, and on the RTL of releases 1.0.1
# and 1.1, where the runs that check the release 1.1.1 flags must fail
eco-1-1-1-bench: $(ECO_1_1_1_BUILD)/design.json
	bash $(ECO_1_1_1_SRC)/tb/run.sh

eco-1-1-1-bench-frozen: $(ECO_1_1_1_BUILD)/design.json $(ECO_BUILD)/design.json
	status=0; \
	for release in 1_0_1 1_1; do \
		work=$(ECO_1_1_1_BUILD)/bench_$$release; \
		rm -rf $$work; \
		mkdir -p $$work; \
		cp -r rtl tests design.json $$work/; \
		if [ $$release = 1_1 ]; then cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tests $$work/; fi; \
		cp -r $(ECO_1_1_1_SRC)/tb $$work/; \
		echo "== release $$release RTL"; \
		bash $$work/tb/run.sh | tee $$work/runs.txt; \
		if grep -q "FAIL" $$work/runs.txt; then \
			echo "release $$release RTL fails the release 1.1.1 bench, as expected"; \
		else \
			echo "FAIL: the release 1.1.1 bench passes on the release $$release RTL"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

ECO_1_1_1_SYNTH := $(ECO_1_1_1_BUILD)/synth

# The patched file list is read once the sources exist
ECO_1_1_1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_1_1_1_BUILD)/design.json"))["files"]))')

ECO_1_1_1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	RTL_FILES="$(ECO_1_1_1_RTL_FILES)" \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	WORK_HOME=$(CURDIR)/$(ECO_1_1_1_SYNTH) \
	RESULTS_DIR=$(CURDIR)/$(ECO_1_1_1_SYNTH)/results \
	LOG_DIR=$(CURDIR)/$(ECO_1_1_1_SYNTH)/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_1_1_1_SYNTH)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_1_1_1_SYNTH)/objects

.PHONY: eco-1-1-1-synth

eco-1-1-1-synth: $(ECO_1_1_1_SYNTH)/results/1_synth.v

# Bench edits leave the netlist alone: synthesis follows the content of the
# patched RTL files only
$(ECO_1_1_1_BUILD)/rtl.stamp: $(ECO_1_1_1_BUILD)/design.json
	@python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_1_1_1_SYNTH)/synth.stamp: FORCE flow/config.mk flow/synth_names.tcl $(ECO_1_1_1_BUILD)/rtl.stamp $(SDC_FILES)
	$(stamp)

$(ECO_1_1_1_SYNTH)/results/1_synth.v: $(ECO_1_1_1_SYNTH)/synth.stamp
	rm -rf $(ECO_1_1_1_SYNTH)/results $(ECO_1_1_1_SYNTH)/objects
	$(ECO_1_1_1_ORFS) vars
	$(ECO_1_1_1_ORFS) synth
	scripts/synth_summary.sh $(ECO_1_1_1_SYNTH)/reports/synth_stat.txt | sed 's|build/flow/results/1_synth.v|$@|' > $(ECO_1_1_1_SYNTH)/reports/synth.txt
	cat $(ECO_1_1_1_SYNTH)/reports/synth.txt
	cp $(ECO_1_1_1_SYNTH)/results/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# Netlist patch on the signed-off database
# ---------------------------------------------------------------------------

# Start database, a copy of the signed-off release 1.1 database
ECO_1_1_1_START ?= $(ECO_BUILD)/repair.odb

# Outside the register block the release 1.1 database keeps the gates of
# release 1.0.1, which the release 1.1 synthesis does not match gate for gate.
# The database's own netlist therefore stands for the frozen design.
ECO_1_1_1_FROZEN := $(ECO_1_1_1_BUILD)/frozen.v

$(ECO_1_1_1_FROZEN): $(ECO_1_1_1_BUILD)/start.net eco/dump_verilog.py
	python3 eco/dump_verilog.py $< > $@

# Registers that the patch may change
# As in release 1.1, the change is confined to the register block, so only
# u_regs is compared and patched, and the comparison stops if any endpoint
# outside it simulates differently.
ECO_1_1_1_SCOPE := u_regs.

ECO_1_1_1_ENV = FLOW_BUILD=$(ECO_1_1_1_BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)
ECO_1_1_1_OPENROAD = $(ECO_1_1_1_ENV) openroad -no_init -exit -threads $(THREADS)

ECO_1_1_1_COMMON := flow/common.tcl flow/settings.tcl $(ECO_1_1_1_BUILD)/objects/vars.tcl

# Run one ECO script, keeping its log under the step's name
define eco_1_1_1_step
	@mkdir -p $(ECO_1_1_1_BUILD)/logs $(ECO_1_1_1_BUILD)/reports $(ECO_1_1_1_BUILD)/results
	@echo "== eco $(2)"
	$(3) $(ECO_1_1_1_OPENROAD) eco/$(1).tcl 2>&1 | tee $(ECO_1_1_1_BUILD)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: eco-1-1-1-patch

eco-1-1-1-patch: $(ECO_1_1_1_BUILD)/patch.odb

# The physical steps use the frozen flow's settings
$(ECO_1_1_1_BUILD)/objects/vars.tcl: $(FLOW_BUILD)/objects/vars.tcl
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/objects/vars.tcl $(FLOW_BUILD)/objects/vars.sh $(dir $@)

$(ECO_1_1_1_BUILD)/start.stamp: FORCE $(ECO_1_1_1_START)
	$(stamp)

$(ECO_1_1_1_BUILD)/start.odb: $(ECO_1_1_1_BUILD)/start.stamp
	cp $(ECO_1_1_1_START) $@

$(ECO_1_1_1_BUILD)/start.net: $(ECO_1_1_1_BUILD)/start.odb eco/dump_netlist.tcl
	ECO_DATABASE=$< ECO_DUMP=$@ openroad -no_init -exit eco/dump_netlist.tcl

$(ECO_1_1_1_BUILD)/cones.stamp: FORCE eco/cone_patch.py $(ECO_1_1_1_FROZEN) $(ECO_1_1_1_SYNTH)/results/1_synth.v $(ECO_1_1_1_BUILD)/start.net
	$(stamp)

$(ECO_1_1_1_BUILD)/cones.tcl: $(ECO_1_1_1_BUILD)/cones.stamp $(ECO_1_1_1_BUILD)/objects/vars.tcl
	@mkdir -p $(ECO_1_1_1_BUILD)/reports $(ECO_1_1_1_BUILD)/proofs
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_1_1_1_BUILD)/objects/vars.sh && python3 eco/cone_patch.py \
		--frozen $(ECO_1_1_1_FROZEN) --patched $(ECO_1_1_1_SYNTH)/results/1_synth.v \
		--database $(ECO_1_1_1_BUILD)/start.net --liberty $$SLOW_LIB_FILES --scope $(ECO_1_1_1_SCOPE) \
		--work $(ECO_1_1_1_BUILD)/proofs --tcl $@ --report $(ECO_1_1_1_BUILD)/reports/cones.txt

$(ECO_1_1_1_BUILD)/patch.stamp: FORCE eco/patch.tcl $(ECO_1_1_1_COMMON) $(ECO_1_1_1_BUILD)/cones.tcl $(ECO_1_1_1_BUILD)/start.odb
	$(stamp)

$(ECO_1_1_1_BUILD)/patch.odb: $(ECO_1_1_1_BUILD)/patch.stamp
	$(call eco_1_1_1_step,patch,patch)

# ---------------------------------------------------------------------------
# Placement, routing and repair of the patch
# ---------------------------------------------------------------------------

.PHONY: eco-1-1-1-place eco-1-1-1-route

eco-1-1-1-place: $(ECO_1_1_1_BUILD)/place.odb
eco-1-1-1-route: $(ECO_1_1_1_BUILD)/route.odb

$(ECO_1_1_1_BUILD)/place.stamp: FORCE eco/place.tcl $(ECO_1_1_1_COMMON) constraints/scan_chains.tcl $(ECO_1_1_1_BUILD)/patch.odb
	$(stamp)

$(ECO_1_1_1_BUILD)/place.odb: $(ECO_1_1_1_BUILD)/place.stamp
	$(call eco_1_1_1_step,place,place)

$(ECO_1_1_1_BUILD)/route.stamp: FORCE eco/route.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_1_1_1_COMMON) $(ECO_1_1_1_BUILD)/place.odb
	$(stamp)

$(ECO_1_1_1_BUILD)/route.odb: $(ECO_1_1_1_BUILD)/route.stamp
	$(call eco_1_1_1_step,route,route)

# Extracted parasitics of an ECO database, with the frozen flow's script
.PRECIOUS: $(ECO_1_1_1_BUILD)/extract_%.stamp $(ECO_1_1_1_BUILD)/results/%.spef
$(ECO_1_1_1_BUILD)/extract_%.stamp: FORCE flow/extract.tcl $(ECO_1_1_1_COMMON) $(ECO_1_1_1_BUILD)/%.odb
	$(stamp)

$(ECO_1_1_1_BUILD)/results/%.spef: $(ECO_1_1_1_BUILD)/extract_%.stamp
	@mkdir -p $(ECO_1_1_1_BUILD)/logs $(ECO_1_1_1_BUILD)/results
	@echo "== eco extract $*"
	EXTRACT_STAGE=$* $(ECO_1_1_1_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_1_1_1_BUILD)/logs/extract_$*.log; test $${PIPESTATUS[0]} -eq 0

# Repair each mode in a session of its own, as the skew stages do, and route once
.PHONY: eco-1-1-1-repair

eco-1-1-1-repair: $(ECO_1_1_1_BUILD)/repair.odb

$(ECO_1_1_1_BUILD)/repair_func.stamp: FORCE eco/repair.tcl eco/eco_route.tcl $(ECO_1_1_1_COMMON) $(SDC_FILES) $(PIN_SKEW) $(ECO_1_1_1_BUILD)/route.odb $(ECO_1_1_1_BUILD)/extract_route.stamp
	$(stamp)

$(ECO_1_1_1_BUILD)/repair_func.odb: $(ECO_1_1_1_BUILD)/repair_func.stamp | $(ECO_1_1_1_BUILD)/results/route.spef
	$(call eco_1_1_1_step,repair,repair_func,ECO_MODE=func ECO_INPUT=route)

$(ECO_1_1_1_BUILD)/repair.stamp: FORCE eco/repair.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_1_1_1_COMMON) $(SDC_FILES) $(PIN_SKEW) $(ECO_1_1_1_BUILD)/repair_func.odb
	$(stamp)

$(ECO_1_1_1_BUILD)/repair.odb: $(ECO_1_1_1_BUILD)/repair.stamp
	$(call eco_1_1_1_step,repair,repair_shift,ECO_MODE=shift ECO_INPUT=repair_func)

# Hold of the endpoints that the repair could not reach, at FF as sign-off
# times it, on the repaired database's own extraction
$(ECO_1_1_1_BUILD)/hold.stamp: FORCE eco/hold.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_1_1_1_COMMON) $(SDC_FILES) $(PIN_SKEW) $(ECO_1_1_1_BUILD)/repair.odb $(ECO_1_1_1_BUILD)/extract_repair.stamp
	$(stamp)

$(ECO_1_1_1_BUILD)/hold.odb: $(ECO_1_1_1_BUILD)/hold.stamp | $(ECO_1_1_1_BUILD)/results/repair.spef
	$(call eco_1_1_1_step,hold,hold)

# The same again on the first hold stage's own extraction, which times the
# new clock leaves that the first stage could only take as ideal wires
$(ECO_1_1_1_BUILD)/hold_extracted.stamp: FORCE eco/hold.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_1_1_1_COMMON) $(SDC_FILES) $(PIN_SKEW) $(ECO_1_1_1_BUILD)/hold.odb $(ECO_1_1_1_BUILD)/extract_hold.stamp
	$(stamp)

$(ECO_1_1_1_BUILD)/hold_extracted.odb: $(ECO_1_1_1_BUILD)/hold_extracted.stamp | $(ECO_1_1_1_BUILD)/results/hold.spef
	$(call eco_1_1_1_step,hold,hold_extracted,ECO_INPUT=hold ECO_OUTPUT=hold_extracted)

# ---------------------------------------------------------------------------
# Timing, GDS and picture of the patched database
# ---------------------------------------------------------------------------

.PHONY: eco-1-1-1-timing eco-1-1-1-gds eco-1-1-1-all

ECO_1_1_1_FINAL := $(ECO_1_1_1_BUILD)/final
ECO_1_1_1_VIEWS := func_ss func_ff shift_ss shift_ff

# Timing of the start and of the repaired database on their own extraction,
# one mode and corner a session
$(ECO_1_1_1_BUILD)/reports/timing_start_%.txt: $(ECO_1_1_1_BUILD)/results/start.spef eco/timing.tcl $(SDC_FILES) $(PIN_SKEW) $(CLOCK_SCHEDULE)
	$(call eco_1_1_1_step,timing,timing_start_$*,ECO_INPUT=start ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)))

$(ECO_1_1_1_BUILD)/reports/timing_hold_extracted_%.txt: $(ECO_1_1_1_BUILD)/results/hold_extracted.spef eco/timing.tcl $(SDC_FILES) $(PIN_SKEW) $(CLOCK_SCHEDULE)
	$(call eco_1_1_1_step,timing,timing_hold_extracted_$*,ECO_INPUT=hold_extracted ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)))

ECO_1_1_1_TIMING := $(foreach view,$(ECO_1_1_1_VIEWS),$(ECO_1_1_1_BUILD)/reports/timing_start_$(view).txt $(ECO_1_1_1_BUILD)/reports/timing_hold_extracted_$(view).txt)

eco-1-1-1-timing: $(ECO_1_1_1_TIMING)

$(ECO_1_1_1_FINAL)/final.odb: $(ECO_1_1_1_BUILD)/hold_extracted.odb
	@mkdir -p $(dir $@)
	cp $< $@

# GDS from the ECO's DEF, with the frozen flow's recipe
$(ECO_1_1_1_BUILD)/results/hold_extracted.lyt: $(ECO_1_1_1_BUILD)/hold_extracted.odb
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_1_1_1_BUILD)/objects/vars.sh && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $$PLATFORM_DIR/KLayout/asap7.lyt --output $@ \
		--lef-files $$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS) \
		--reference-dir $(ECO_1_1_1_BUILD)/results

$(ECO_1_1_1_FINAL)/final.gds: $(ECO_1_1_1_BUILD)/results/hold_extracted.lyt
	@mkdir -p $(dir $@) $(ECO_1_1_1_BUILD)/logs
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_1_1_1_BUILD)/objects/vars.sh && GDS_ALLOW_EMPTY="$$GDS_ALLOW_EMPTY" klayout -zz \
		-rd design_name=queenfish_hre \
		-rd in_def=$(ECO_1_1_1_BUILD)/results/hold_extracted.def \
		-rd in_files="$$(eval echo $$GDS_FILES)" \
		-rd seal_file= \
		-rd out_file=$@ \
		-rd tech_file=$< \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_1_1_1_BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

eco-1-1-1-gds: $(ECO_1_1_1_FINAL)/final.odb $(ECO_1_1_1_FINAL)/final.gds

# Layout picture with the added and removed cells marked
$(ECO_1_1_1_BUILD)/reports/marks.txt: $(ECO_1_1_1_BUILD)/hold_extracted.odb eco/marks.tcl
	ECO_DATABASE=$< ECO_MARKS=$@ ECO_REMOVED=$(ECO_1_1_1_BUILD)/reports/patch_removed.txt \
		ECO_CELL_LISTS="$(ECO_1_1_1_BUILD)/reports/patch_cells.txt $(ECO_1_1_1_BUILD)/reports/repair_func_cells.txt $(ECO_1_1_1_BUILD)/reports/repair_shift_cells.txt $(ECO_1_1_1_BUILD)/reports/hold_cells.txt $(ECO_1_1_1_BUILD)/reports/hold_extracted_cells.txt" \
		openroad -no_init -exit eco/marks.tcl

$(ECO_1_1_1_BUILD)/reports/eco.png: $(ECO_1_1_1_BUILD)/reports/marks.txt eco/picture.py
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_1_1_1_BUILD)/objects/vars.sh && klayout -zz -r eco/picture.py \
		-rd def_file=$(ECO_1_1_1_BUILD)/results/hold_extracted.def \
		-rd lefs="$$(eval echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS)" \
		-rd marks_file=$< \
		-rd image_file=$@

# The whole ECO, with its reports gathered in one file
# The frozen flow's Makefile already has a stage target named eco, so the
# whole chain goes by eco-1-1-1-all.
ECO_1_1_1_REPORTS := cones patch place route repair_func repair_shift hold hold_extracted verify

eco-1-1-1-all: eco-1-1-1-gds $(ECO_1_1_1_BUILD)/reports/eco.png $(ECO_1_1_1_TIMING) $(ECO_1_1_1_BUILD)/reports/verify.txt
	cat $(foreach name,$(ECO_1_1_1_REPORTS),$(ECO_1_1_1_BUILD)/reports/$(name).txt) $(ECO_1_1_1_TIMING) > $(ECO_1_1_1_BUILD)/reports/eco.txt
	@echo "wrote $(ECO_1_1_1_BUILD)/reports/eco.txt"

# Check the repaired database against both syntheses, endpoint by endpoint
$(ECO_1_1_1_BUILD)/hold.net: $(ECO_1_1_1_BUILD)/hold_extracted.odb eco/dump_netlist.tcl
	ECO_DATABASE=$< ECO_DUMP=$@ openroad -no_init -exit eco/dump_netlist.tcl

$(ECO_1_1_1_BUILD)/reports/verify.txt: $(ECO_1_1_1_BUILD)/hold.net eco/cone_patch.py
	export FLOW_HOME=$(FLOW_HOME) && source $(ECO_1_1_1_BUILD)/objects/vars.sh && python3 eco/cone_patch.py --verify \
		--frozen $(ECO_1_1_1_FROZEN) --patched $(ECO_1_1_1_SYNTH)/results/1_synth.v \
		--database $< --liberty $$SLOW_LIB_FILES --scope $(ECO_1_1_1_SCOPE) \
		--work $(ECO_1_1_1_BUILD)/proofs --report $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------

.PHONY: signoff-1-1-1

# The ECO's whole sign-off run, then the project's own checks on its database
# The project's scripts read the flow settings beside the database, so they
# take hold_extracted.odb, of which final.odb is a copy.
signoff-1-1-1: eco-1-1-1-all
	signoff run $(ECO_1_1_1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/queenfish_hre_1_1_1; \
	status=$$?; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_DATABASE=$(ECO_1_1_1_BUILD)/hold_extracted.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DATABASE=$(ECO_1_1_1_BUILD)/hold_extracted.odb \
		CLOCK_SPEF_DIR=build/signoff/queenfish_hre_1_1_1/parasitics || status=1; \
	$(MAKE) --no-print-directory check-shares HOLD_DATABASE=$(ECO_1_1_1_BUILD)/hold_extracted.odb || status=1; \
	scripts/check_xprop.sh --design $(ECO_1_1_1_BUILD)/design.json --work $(ECO_1_1_1_BUILD)/xprop || status=1; \
	SLACK_DATABASE=$(ECO_1_1_1_BUILD)/hold_extracted.odb SLACK_SPEF_DIR=build/signoff/queenfish_hre_1_1_1/parasitics \
		openroad -no_init -exit scripts/report_slack.tcl | tee build/signoff/slack_1_1_1.txt || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views of the ECO database
# ---------------------------------------------------------------------------

.PHONY: views-1-1-1 check-views-1-1-1

# The view scripts read the flow settings beside the database, so they take
# hold_extracted.odb, of which final.odb is a copy
ECO_1_1_1_VIEWS_VARS = VIEWS_DATABASE=$(ECO_1_1_1_BUILD)/hold_extracted.odb VIEWS_GDS=$(ECO_1_1_1_FINAL)/final.gds \
	VIEWS_SPEF_DIR=build/signoff/queenfish_hre_1_1_1/parasitics VIEWS_DIR=$(ECO_1_1_1_BUILD)/views

views-1-1-1:
	$(MAKE) --no-print-directory views $(ECO_1_1_1_VIEWS_VARS)

check-views-1-1-1:
	$(MAKE) --no-print-directory check-views $(ECO_1_1_1_VIEWS_VARS)
