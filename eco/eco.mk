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
