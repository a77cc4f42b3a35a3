# bfw: build from RTL to layout

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform
NETLIST := $(BUILD)/synth/bfw.v
SDC_FUNC := constraints/bfw_func.sdc
SDC_SHIFT := constraints/bfw_shift.sdc

# One thread count for every run, so that results repeat exactly
THREADS ?= 8

# The design description's files, the base of the patch chain: rtl/ with the
# event flags' patches in eco/ (build/status/src) and the port repair's in
# repair/ on top (build/repair/src). The block is built from the last copy.
SOURCE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
REPAIR_DIR ?= $(BUILD)/repair
REPAIR_SRC := $(REPAIR_DIR)/src
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(addprefix $(REPAIR_SRC)/,$(SOURCE_FILES))
endif

export BUILD PLATFORM_DIR NETLIST SDC_FUNC SDC_SHIFT THREADS

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/equiv.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/power.mk
include scripts/paths.mk
include scripts/status.mk
include scripts/repair.mk
include scripts/n4_function.mk
include scripts/formal.mk
include scripts/n4.mk
include scripts/n4_checks.mk

.PHONY: help platform synth

help: ## list the targets
	@grep -hE '^[a-z][a-z_-]*:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([a-z_-]+):.*## /\1\t/' | awk -F '\t' '{ printf "  %-20s%s\n", $$1, $$2 }'

# seven-layer platform
KIT_INPUTS := $(KIT)/lef $(KIT)/lib/NLDM $(KIT)/gds $(KIT)/KLayout $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl \
              $(KIT)/rcx_patterns.rules

platform: ## M1 to M7 technology, tracks, RC, Liberty and layer map in build/platform
	scripts/stage.sh $(PLATFORM_DIR)/platform.stamp scripts/make_platform.py $(KIT_INPUTS) -- \
	    python3 scripts/make_platform.py --kit $(KIT) --out $(PLATFORM_DIR)

# synthesis
synth: platform repair_sources ## gate netlist of the repaired copy at the slow corner in build/synth
	scripts/stage.sh $(SYNTH_DIR)/synth.stamp $(PLATFORM_DIR)/platform.stamp tools/synth.tcl $(SDC_FUNC) $(RTL_FILES) -- \
	    $(SYNTH_RUN)

# layout starts from the current netlist
floorplan: synth

# reference model and generated cases
.PHONY: model cases bench function early layout_checks equiv_routed ci ci_block

model: ## unit tests of the base model in model/ (the repaired model's are repair_cases)
	python3 -m unittest discover -s model

# The four-column cases in tests/cases/n4 come from the patched model and have a target of their own.
cases: ## regenerate the base model's eight-column cases and fail if one in tests/cases differs
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	@names=$$(cd $(BUILD)/cases && ls *.case; cd $(CURDIR)/tests/cases && ls *.case); \
	test -n "$$names" || { echo "cases: no cases"; exit 1; }; \
	status=0; \
	for name in $$(echo "$$names" | sort -u); do \
	    cmp -s tests/cases/$$name $(BUILD)/cases/$$name || { echo "cases: $$name differs or is missing"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "cases: $$(echo "$$names" | sort -u | wc -l) cases as committed"; \
	exit $$status

bench: ## every bench run of the base sources in rtl/ and tests/cases, in both simulators (the block's are repair_bench)
	BENCH_BUILD=$(abspath $(BUILD))/bench BENCH_SIM="$(SIM)" tb/run_bench.sh

# sign-off groups that need only the sources; the configuration names the
# generated seven-layer technology and extraction rules, so the platform comes first
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

function: platform ## sign-off's checks that need only the sources, mutants and coverage included
	signoff run signoff/bfw.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff_function

early: place ## sign-off's early check of constraints and taps on the placed layout
	signoff run signoff/bfw.toml --early $(LAYOUT_DIR)/6_detailed_place.def --out $(BUILD)/signoff_early

# sign-off's checks of the routed layout that CI holds every landing to
SIGNOFF_LAYOUT ?= placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions

layout_checks: gds ## sign-off's layout and timing checks on the routed design
	signoff run signoff/bfw.toml --only $(SIGNOFF_LAYOUT) --out $(BUILD)/signoff_layout

# the routed netlist; the default of equiv is fixed before the flow has run
equiv_routed: gds ## prove the routed netlist equal to the RTL
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v

ci_block: model cases repair_cases repair_bench function gds early check_floorplan check_spares equiv_routed sram_clocks layout_checks ## the eight-column block's part of CI

# The block's and the derivative's chains run side by side, each in its own
# build folders and at its own thread count, once the shared platform and
# repaired sources stand.
ci: platform repair_sources ## what continuous integration runs
	status=0; \
	$(MAKE) --no-print-directory ci_block > $(BUILD)/ci_block.log 2>&1 & block=$$!; \
	$(MAKE) --no-print-directory n4_ci > $(BUILD)/ci_n4.log 2>&1 & derivative=$$!; \
	wait $$block || { status=1; echo "ci: the block's chain failed"; }; \
	wait $$derivative || { status=1; echo "ci: the derivative's chain failed"; }; \
	echo "ci: last lines of $(BUILD)/ci_block.log"; tail -n 60 $(BUILD)/ci_block.log; \
	echo "ci: last lines of $(BUILD)/ci_n4.log"; tail -n 60 $(BUILD)/ci_n4.log; \
	exit $$status

# power sources for sign-off's IR check, from the final layout's M7 straps
bumps: finish ## regenerate signoff/bumps.toml from the final DEF
	python3 scripts/bump_sources.py $(LAYOUT_DIR)/final.def signoff/bumps.toml

# sign-off's timing of a copy with grounded wires on every reserved M7 track, and
# the own check of setup with those wires switching against the block
SIGNOFF_CONFIG ?= signoff/bfw.toml
# Release 2.2's target, release 2.1's: setup at SS at least +10 ps with the coupling counted twice
RESERVED_MIN_SETUP ?= 10.0
RESERVED_DIR ?= $(BUILD)/reserved
RESERVED_OUT ?= $(BUILD)/signoff_reserved

reserved_timing: finish reserved_timing_run ## time the routed block with the chip's reserved M7 tracks filled

reserved_timing_run:
	mkdir -p $(RESERVED_DIR)
	python3 scripts/fill_reserved_tracks.py $(LAYOUT_DIR)/final.def $(RESERVED_DIR)/filled.def
	signoff run $(SIGNOFF_CONFIG) --only slack -D layout_def=$(RESERVED_DIR)/filled.def --out $(RESERVED_OUT)
	python3 scripts/fill_reserved_tracks.py --own-nets $(LAYOUT_DIR)/final.def $(RESERVED_DIR)/filled_nets.def
	python3 scripts/reserved_coupling.py --pnr "$(PNR)" --openroad "$(OPENROAD)" --platform $(PLATFORM_DIR) --sdc $(SDC_FUNC) \
	    --routed $(LAYOUT_DIR)/final.def --filled $(RESERVED_DIR)/filled_nets.def --out $(RESERVED_DIR)/coupling \
	    --factor $(or $(MILLER_FACTOR),2) --min-setup $(RESERVED_MIN_SETUP)

# The crossing's abort look-ahead on the same coupled timing: the worst setup
# at SS into its register and through it, held to the same floor
LOOKAHEAD ?= u_ingress.u_fifo.abort_ahead*
LOOKAHEAD_DIR ?= $(RESERVED_DIR)/lookahead

lookahead_timing: ## setup at SS into and from the abort look-ahead, with the reserved-track coupling as reserved_timing counts it
	@test -f $(RESERVED_DIR)/coupling/filled_x$(or $(MILLER_FACTOR),2).spef \
	    || { echo "lookahead_timing: FAIL, no coupled extraction, run make reserved_timing first"; exit 1; }
	mkdir -p $(LOOKAHEAD_DIR)
	rm -f $(LOOKAHEAD_DIR)/slack.txt
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) DEF=$(RESERVED_DIR)/filled_nets.def \
	    SPEF=$(RESERVED_DIR)/coupling/filled_x$(or $(MILLER_FACTOR),2).spef LOOKAHEAD='$(LOOKAHEAD)' \
	    RESULT=$(LOOKAHEAD_DIR)/slack.txt REPORT=$(LOOKAHEAD_DIR)/paths.rpt \
	    $(PNR) scripts/lookahead_slack.tcl > $(LOOKAHEAD_DIR)/slack.log 2>&1 \
	    || { tail -5 $(LOOKAHEAD_DIR)/slack.log; echo "lookahead_timing: FAIL, the timing run stopped"; exit 1; }
	@test $$(wc -l < $(LOOKAHEAD_DIR)/slack.txt) -eq 2 || { echo "lookahead_timing: FAIL, no slack into and from the register"; exit 1; }
	@awk -v floor=$(RESERVED_MIN_SETUP) '{ printf "lookahead_timing: %-4s %4d paths, worst %+.1f ps at %s\n", $$1, $$2, $$3, $$4; \
	        if ($$3 < floor) failed = 1 } \
	    END { if (failed) { printf "lookahead_timing: FAIL, under %+.1f ps\n", floor; exit 1 } \
	          printf "lookahead_timing: PASS, at least %+.1f ps\n", floor }' $(LOOKAHEAD_DIR)/slack.txt

# whole sign-off, outside CI
.PHONY: signoff bumps reserved_timing reserved_timing_run lookahead_timing
signoff: gds handoff ## the block's layout and the derivative's, hand-off views, sign-off, reserved-track timing, own checks and the property check
	status=0; \
	signoff run signoff/bfw.toml || status=1; \
	$(MAKE) reserved_timing lookahead_timing own_checks handoff_pins status_formal status_formal_faults || status=1; \
	$(MAKE) n4_signoff || status=1; \
	exit $$status
