# The port repair: release 2.1's sources with the two port defects mended (rst_fh_n cut
# sections, writes before the first slot switch). The derivative builds from this copy; the
# eight-column layouts of releases 2.0 and 2.1 keep their own sources.

REPAIR_DIR ?= $(BUILD)/repair
REPAIR_SRC := $(REPAIR_DIR)/src
REPAIR_PATCHES := $(sort $(wildcard repair/*.patch))
REPAIR_RTL_FILES := $(addprefix $(REPAIR_SRC)/,$(RTL_FILES))

.PHONY: repair_sources repair_cases repair_bench

# release 2.1's patched copy, the repair's patches on it, and the eight-column cases regenerated
repair_sources: status_sources ## copy of release 2.1's sources with the patches in repair/, cases regenerated
	@scripts/stage.sh $(REPAIR_SRC).stamp $(STATUS_SRC).stamp scripts/status_design.py $(REPAIR_PATCHES) -- \
	    sh -c 'rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)/tests/cases && \
	        cp -r $(STATUS_SRC)/rtl $(STATUS_SRC)/model $(REPAIR_SRC)/ && cp design.json $(REPAIR_SRC)/ && \
	        for patch in $(REPAIR_PATCHES); do patch -s -p1 -d $(REPAIR_SRC) < $$patch || exit 1; done && \
	        find $(REPAIR_SRC) -name "*.orig" -delete && \
	        python3 $(REPAIR_SRC)/model/gen_cases.py --out $(REPAIR_SRC)/tests/cases && \
	        python3 scripts/status_design.py design.json $(REPAIR_SRC)'

repair_cases: repair_sources ## the repaired model's unit tests
	cd $(REPAIR_SRC) && python3 -m unittest discover -s model

repair_bench: repair_sources ## every eight-column bench run on the repaired RTL and its cases
	cd $(REPAIR_SRC) && mkdir -p tb && cp -r $(CURDIR)/tb/. tb/ && \
	    BENCH_BUILD=$(abspath $(REPAIR_DIR))/bench BENCH_SIM="$(SIM)" tb/run_bench.sh
