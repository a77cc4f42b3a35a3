# Release 2.1's metal-only change on release 2.0's routed layout: the ECO, its
# views, checks, pictures and sign-off. The Makefile does not include this
# file, since the block is now built from the repaired sources and its layout
# is no longer release 2.0's. At commit 1f5b49d, where it stood as
# scripts/status.mk, scripts/status_cases.mk and part of scripts/pictures.mk,
# make status_signoff rebuilt and signed off release 2.1 (the proof of its
# netlist is tools/equiv.mk's status_equiv there).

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

# Release 2.1: the regenerated bench cases against release 2.0's

.PHONY: status_compare

# The workload may gain register accesses only, so that its throughput window stays
status_compare: status_sources ## release 2.0's cases kept in the regenerated ones, reads changed at ID and STATUS only
	python3 scripts/compare_cases.py --same-traffic workload tests/cases $(STATUS_SRC)/tests/cases

# Release 2.1's layout, with the spare cells that its ECO connected in red. The routed
# picture is cut to 720 pixels and 64 colours, which leaves about a tenth of its size.
OPENROAD ?= openroad
STATUS_PICTURES ?= $(PICTURES)/status
STATUS_DEF ?= $(STATUS_LAYOUT_DIR)/final.def
STATUS_SPARES ?= $(STATUS_LAYOUT_DIR)/used_spares.txt
# zoom window of the register block and the used spare groups in um: x1 y1 x2 y2
STATUS_WEST ?= 0 0 45 80
STATUS_MARK = --mark $(STATUS_SPARES) --mark-label "spare cells used by release 2.1"

status_pictures: ## release 2.1's routed layout, and its placement with the used spares in red, whole and west, in PICTURES/status
	@test -f $(STATUS_DEF) -a -f $(STATUS_SPARES) \
	    || { echo "status_pictures: no $(STATUS_DEF) or $(STATUS_SPARES), run make status_flags first"; exit 1; }
	mkdir -p $(STATUS_PICTURES)
	$(PYTHON) scripts/unit_picture.py $(STATUS_DEF) --lef $(PLATFORM_LEFS) $(STATUS_MARK) \
	    --title "bfw release 2.1 units, $(notdir $(STATUS_DEF))" --out $(STATUS_PICTURES)/placement_units.png
	$(PYTHON) scripts/unit_picture.py $(STATUS_DEF) --lef $(PLATFORM_LEFS) $(STATUS_MARK) --window $(STATUS_WEST) \
	    --title "bfw release 2.1, x $(word 1,$(STATUS_WEST)) to $(word 3,$(STATUS_WEST)) um, y $(word 2,$(STATUS_WEST)) to $(word 4,$(STATUS_WEST)) um" \
	    --out $(STATUS_PICTURES)/spares_west.png
	DEF=$(STATUS_DEF) PICTURE=$(STATUS_PICTURES)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/save_picture.tcl > $(STATUS_PICTURES)/layout.log 2>&1 \
	    || { tail -20 $(STATUS_PICTURES)/layout.log; exit 1; }
	convert $(STATUS_PICTURES)/layout.png -resize 720x -colors 64 $(STATUS_PICTURES)/layout.png
