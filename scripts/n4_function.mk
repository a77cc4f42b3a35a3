# Four-column derivative bfw_n4: release 2.1's function at N_ANT = 4

N4_DIR ?= $(BUILD)/n4
N4_CASES := tests/cases/n4
N4_BENCH_RTL := $(REPAIR_RTL_FILES) $(REPAIR_SRC)/rtl/bfw_n4.sv
N4_BENCH_DEFINES := BFW_TOP=bfw_n4 BFW_N_ANT=4

.PHONY: n4_cases n4_bench n4_function

# The committed cases must be exactly what the patched model writes at four columns
n4_cases: repair_sources ## regenerate the four-column cases from the patched model and fail if tests/cases/n4 differs
	rm -rf $(N4_DIR)/cases && mkdir -p $(N4_DIR)/cases
	python3 $(REPAIR_SRC)/model/gen_cases.py --n-ant 4 --out $(N4_DIR)/cases
	@names=$$(cd $(N4_DIR)/cases && ls *.case; cd $(CURDIR)/$(N4_CASES) && ls *.case); \
	test -n "$$names" || { echo "n4_cases: no cases"; exit 1; }; \
	status=0; \
	for name in $$(echo "$$names" | sort -u); do \
	    cmp -s $(N4_CASES)/$$name $(N4_DIR)/cases/$$name || { echo "n4_cases: $$name differs or is missing"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "n4_cases: $$(echo "$$names" | sort -u | wc -l) cases as committed"; \
	exit $$status

n4_bench: repair_sources ## every four-column bench run on the patched RTL, in both simulators
	BENCH_BUILD=$(abspath $(N4_DIR))/bench BENCH_SIM="$(SIM)" BENCH_RTL="$(N4_BENCH_RTL)" \
	    BENCH_DEFINES="$(N4_BENCH_DEFINES)" BENCH_CASES=$(N4_CASES) tb/run_bench.sh

# The design description names the patched copy, so the copy comes first
n4_function: platform repair_sources ## sign-off's source checks of bfw_n4: lock, design, bench, coverage, mutants
	signoff run signoff/bfw_n4.toml -j $(N4_THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff_n4_function
