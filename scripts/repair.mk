# The port repair's patches in repair/ on the event flags' copy: the sources that the block
# and the derivative are built from, with the bench cases regenerated from the repaired model

REPAIR_PATCHES := $(sort $(wildcard repair/*.patch))
REPAIR_RTL_FILES := $(addprefix $(REPAIR_SRC)/,$(SOURCE_FILES))

.PHONY: repair_sources repair_cases repair_bench

# the event flags' copy, the repair's patches on it, and the eight-column cases regenerated
repair_sources: status_sources ## the block's sources: the event flags' copy with the patches in repair/, cases regenerated
	@scripts/stage.sh $(REPAIR_SRC).stamp $(STATUS_SRC).stamp scripts/status_design.py $(REPAIR_PATCHES) -- \
	    sh -c 'rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)/tests/cases && \
	        cp -r $(STATUS_SRC)/rtl $(STATUS_SRC)/model $(REPAIR_SRC)/ && cp design.json $(REPAIR_SRC)/ && \
	        for patch in $(REPAIR_PATCHES); do patch -s -p1 -d $(REPAIR_SRC) < $$patch || exit 1; done && \
	        find $(REPAIR_SRC) -name "*.orig" -delete && \
	        python3 $(REPAIR_SRC)/model/gen_cases.py --out $(REPAIR_SRC)/tests/cases && \
	        python3 scripts/status_design.py design.json $(REPAIR_SRC)'

repair_cases: repair_sources ## the repaired model's unit tests
	cd $(REPAIR_SRC) && python3 -m unittest discover -s model

repair_bench: repair_sources ## every eight-column bench run on the block's sources and cases, in both simulators
	cd $(REPAIR_SRC) && mkdir -p tb && cp -r $(CURDIR)/tb/. tb/ && \
	    BENCH_BUILD=$(abspath $(REPAIR_DIR))/bench BENCH_SIM="$(SIM)" tb/run_bench.sh

# The block's cases on release 2.1's RTL (the event flags' copy, without the repair), outside CI.
# The run record lists the runs that fail there; the bench stops a run at its tenth error.
.PHONY: repair_bench_release21
repair_bench_release21: repair_sources ## the block's eight-column cases on release 2.1's RTL, in both simulators
	BENCH_BUILD=$(abspath $(REPAIR_DIR))/bench_release21 BENCH_SIM="$(SIM)" BENCH_RTL="$(STATUS_RTL_FILES)" \
	    BENCH_CASES=$(REPAIR_SRC)/tests/cases tb/run_bench.sh
