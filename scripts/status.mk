# Release 2.1: the STATUS event flags as a metal-only change on release 2.0's layout

STATUS_DIR ?= $(BUILD)/status
STATUS_SRC := $(STATUS_DIR)/src
STATUS_PATCHES := $(sort $(wildcard eco/*.patch))
STATUS_RTL_FILES := $(addprefix $(STATUS_SRC)/,$(RTL_FILES))

.PHONY: status_sources status_cases status_synth status_bench

# The frozen sources with the change's patches, and the bench cases
# regenerated from the patched model
status_sources: ## copy of the sources with the patches in eco/, cases regenerated
	@scripts/stage.sh $(STATUS_SRC).stamp rtl model tests/cases design.json $(STATUS_PATCHES) -- \
	    sh -c 'rm -rf $(STATUS_SRC) && mkdir -p $(STATUS_SRC)/tests && \
	        cp -r rtl model design.json $(STATUS_SRC)/ && cp -r tests/cases $(STATUS_SRC)/tests/ && \
	        for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < $$patch || exit 1; done && \
	        find $(STATUS_SRC) -name "*.orig" -delete && \
	        rm -rf $(STATUS_SRC)/tests/cases && mkdir -p $(STATUS_SRC)/tests/cases && \
	        python3 $(STATUS_SRC)/model/gen_cases.py --out $(STATUS_SRC)/tests/cases'

status_cases: status_sources ## the patched model's unit tests
	cd $(STATUS_SRC) && python3 -m unittest discover -s model

# the patched RTL, synthesized by the same script
status_synth: SYNTH_DIR = $(STATUS_DIR)/synth
status_synth: RTL_FILES = $(STATUS_RTL_FILES)
status_synth: status_sources platform ## gate netlist of the patched RTL in build/status/synth
	scripts/stage.sh $(SYNTH_DIR)/synth.stamp $(PLATFORM_DIR)/platform.stamp tools/synth.tcl $(SDC_FUNC) \
	    $(RTL_FILES) -- $(SYNTH_RUN)

status_bench: status_sources ## every bench run on the patched RTL and cases
	cd $(STATUS_SRC) && mkdir -p tb && cp -r $(CURDIR)/tb/. tb/ && \
	    BENCH_BUILD=$(abspath $(STATUS_DIR))/bench BENCH_SIM="$(SIM)" tb/run_bench.sh
