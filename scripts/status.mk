# Release 2.1: the STATUS event flags as a metal-only change on release 2.0's layout

STATUS_DIR ?= $(BUILD)/status
STATUS_SRC := $(STATUS_DIR)/src
STATUS_PATCHES := $(sort $(wildcard eco/*.patch))
STATUS_RTL_FILES := $(addprefix $(STATUS_SRC)/,$(RTL_FILES))

.PHONY: status_sources status_cases status_synth status_bench

# The frozen sources with the change's patches, and the bench cases
# regenerated from the patched model
status_sources: ## copy of the sources with the patches in eco/, cases regenerated
	@scripts/stage.sh $(STATUS_SRC).stamp rtl model tests/cases design.json scripts/status_design.py $(STATUS_PATCHES) -- \
	    sh -c 'rm -rf $(STATUS_SRC) && mkdir -p $(STATUS_SRC)/tests && \
	        cp -r rtl model design.json $(STATUS_SRC)/ && cp -r tests/cases $(STATUS_SRC)/tests/ && \
	        for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < $$patch || exit 1; done && \
	        find $(STATUS_SRC) -name "*.orig" -delete && \
	        rm -rf $(STATUS_SRC)/tests/cases && mkdir -p $(STATUS_SRC)/tests/cases && \
	        python3 $(STATUS_SRC)/model/gen_cases.py --out $(STATUS_SRC)/tests/cases && \
	        python3 scripts/status_design.py design.json $(STATUS_SRC)'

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

# The change on release 2.0's routed database, as make rebuilds it
STATUS_LAYOUT_DIR ?= $(STATUS_DIR)/layout
STATUS_ECO_INPUTS := eco/status_flags.tcl scripts/status_query.py scripts/status_m7_keepout.py flow/common.tcl \
    flow/settings.tcl $(LAYOUT_DIR)/10_eco.odb $(LAYOUT_DIR)/10_eco.def $(LAYOUT_DIR)/final.v
# the window of M7 keep-outs (um), around the register block and the spare groups that the change uses
STATUS_M7_WINDOW := 0 0 45 125

.PHONY: status_flags

status_flags: gds ## release 2.1: the STATUS flags in metal alone on release 2.0's layout, in build/status/layout
	@scripts/stage.sh $(STATUS_LAYOUT_DIR)/eco.stamp $(STATUS_ECO_INPUTS) -- sh -c '\
	    mkdir -p $(STATUS_LAYOUT_DIR) && \
	    python3 scripts/status_query.py --netlist $(LAYOUT_DIR)/final.v --liberty $(PLATFORM_DIR)/lib \
	        --out $(STATUS_LAYOUT_DIR)/nets.tcl > $(STATUS_LAYOUT_DIR)/query.log && \
	    python3 scripts/status_m7_keepout.py $(LAYOUT_DIR)/10_eco.def $(STATUS_M7_WINDOW) \
	        $(STATUS_LAYOUT_DIR)/keepouts.tcl >> $(STATUS_LAYOUT_DIR)/query.log && \
	    STATUS_LAYOUT_DIR=$(STATUS_LAYOUT_DIR) STATUS_NETS=$(STATUS_LAYOUT_DIR)/nets.tcl \
	        STATUS_KEEPOUTS=$(STATUS_LAYOUT_DIR)/keepouts.tcl \
	        $(PNR) eco/status_flags.tcl > $(STATUS_LAYOUT_DIR)/eco.log 2>&1 || { tail -30 $(STATUS_LAYOUT_DIR)/eco.log; exit 1; }'
	@scripts/stage.sh $(STATUS_LAYOUT_DIR)/views.stamp $(STATUS_LAYOUT_DIR)/eco.stamp scripts/status_chains.py \
	    scripts/merge_gds.py flow/extract.tcl -- sh -c '\
	    python3 scripts/status_chains.py $(LAYOUT_DIR)/scan_chains.txt $(STATUS_LAYOUT_DIR)/scan_joins.txt \
	        $(STATUS_LAYOUT_DIR)/scan_chains.txt && \
	    DEF=$(STATUS_LAYOUT_DIR)/final.def SPEF=$(STATUS_LAYOUT_DIR)/final.spef \
	        $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(STATUS_LAYOUT_DIR)/extract.log 2>&1 && \
	    python3 scripts/merge_gds.py --platform $(PLATFORM_DIR) --def $(STATUS_LAYOUT_DIR)/final.def \
	        --out $(STATUS_LAYOUT_DIR)/final.gds'
	@cp $(STATUS_LAYOUT_DIR)/views.stamp $(STATUS_LAYOUT_DIR)/finish.stamp
	@cp $(STATUS_LAYOUT_DIR)/views.stamp $(STATUS_LAYOUT_DIR)/gds.stamp

# Hand-off views of the ECO's layout, read back, and held to release 1.3's pins.
# The views' steps take the ECO's stamps for the flow's finish and GDS stamps.
STATUS_HANDOFF_DIR ?= $(STATUS_DIR)/handoff

.PHONY: status_handoff
status_handoff: status_flags ## hand-off views of release 2.1 in build/status/handoff, read back, LEF held to release 1.3's pins
	$(MAKE) --no-print-directory handoff_pins LAYOUT_DIR=$(STATUS_LAYOUT_DIR) HANDOFF_DIR=$(STATUS_HANDOFF_DIR)

# Own checks on the ECO's layout, as release 2.0's own checks run on its own
STATUS_OWN ?= $(STATUS_DIR)/own_checks
STATUS_XCHECK_BENCH := $(STATUS_DIR)/xcheck.sv
# Release 2.1's target: setup at SS with the reserved-track coupling counted twice
STATUS_RESERVED_MIN_SETUP ?= 10.0

.PHONY: status_xcheck status_own_checks status_reserved_timing status_overflow

# The four-state run also holds the event flags known after reset.
status_xcheck: status_sources ## four-state reset run of the patched RTL, flags included
	mkdir -p $(STATUS_DIR)
	sed -e 's/\^dut.u_regs.config_ant_mute}/^dut.u_regs.config_ant_mute, ^dut.u_regs.status_flags}/' \
	    -e 's/"ANT_MUTE"}/"ANT_MUTE", "FLAGS"}/' -e 's/localparam int OUTPUTS = 7;/localparam int OUTPUTS = 8;/' \
	    scripts/xcheck.sv > $(STATUS_XCHECK_BENCH)
	test $$(grep -c 'status_flags\|"FLAGS"\|OUTPUTS = 8' $(STATUS_XCHECK_BENCH)) -eq 3
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(STATUS_RTL_FILES)" XCHECK_BENCH=$(STATUS_XCHECK_BENCH) \
	    OWN_CHECKS=$(STATUS_OWN)

status_overflow: status_flags ## overflowed gcell edges of the ECO's incremental global route
	$(PYTHON) scripts/route_overflow.py --eco --max $(ROUTE_OVERFLOW_MAX) $(STATUS_LAYOUT_DIR)/eco.log

status_reserved_timing: status_sources status_synth status_flags ## the ECO's layout timed with the reserved M7 tracks filled, coupling counted twice
	$(MAKE) --no-print-directory reserved_timing_run LAYOUT_DIR=$(STATUS_LAYOUT_DIR) \
	    SIGNOFF_CONFIG=signoff/bfw_status.toml RESERVED_DIR=$(STATUS_DIR)/reserved \
	    RESERVED_OUT=$(STATUS_DIR)/signoff_reserved RESERVED_MIN_SETUP=$(STATUS_RESERVED_MIN_SETUP)

status_own_checks: status_flags status_xcheck status_overflow ## every own check on the ECO's layout
	status=0; \
	DEF=$(STATUS_LAYOUT_DIR)/final.def FLOORPLAN_USED_SPARES=$(STATUS_LAYOUT_DIR)/used_spares.txt \
	    $(MAKE) --no-print-directory check_floorplan || status=1; \
	$(MAKE) --no-print-directory scan_shift check_cells check_gds track_use sram_clocks \
	    LAYOUT_DIR=$(STATUS_LAYOUT_DIR) OWN_CHECKS=$(STATUS_OWN) || status=1; \
	$(MAKE) --no-print-directory check_spares SPARES_FINAL=$(STATUS_LAYOUT_DIR)/final.def \
	    SPARES_USED=$(STATUS_LAYOUT_DIR)/used_spares.txt || status=1; \
	exit $$status

# Sign-off's checks of the ECO's configuration that need only the sources
.PHONY: status_function status_ci status_signoff
status_function: platform status_sources ## sign-off's source checks of release 2.1: lock, design, bench, coverage, mutants
	signoff run signoff/bfw_status.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff_status_function

# What continuous integration runs of release 2.1, on the layout that it routes
status_ci: status_cases status_compare status_function status_flags status_equiv ## release 2.1's part of CI
	$(MAKE) --no-print-directory check_spares SPARES_FINAL=$(STATUS_LAYOUT_DIR)/final.def \
	    SPARES_USED=$(STATUS_LAYOUT_DIR)/used_spares.txt

# Release 2.1's whole sign-off, with its own checks and the property check
status_signoff: status_sources status_synth status_flags status_handoff ## sign-off of release 2.1's configuration, its reserved-track timing and own checks
	status=0; \
	signoff run signoff/bfw_status.toml --out $(BUILD)/signoff/bfw_status || status=1; \
	$(MAKE) --no-print-directory status_reserved_timing status_own_checks status_formal status_formal_faults \
	    || status=1; \
	exit $$status
