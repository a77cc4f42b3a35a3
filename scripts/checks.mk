# Own checks of what sign-off does not measure

BUILD ?= build
PLATFORM_DIR ?= $(BUILD)/platform
LAYOUT_DIR ?= $(BUILD)/layout
OWN_CHECKS ?= $(BUILD)/own_checks
PYTHON ?= python3

# The routed design once it exists, the placed one before
LAYOUT_DEF := $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/6_detailed_place.def)

SCAN_INPUT ?= $(LAYOUT_DEF)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
XCHECK_RTL ?= $(RTL_FILES)
# The block's four-state bench is scripts/xcheck.sv with the STATUS event flags
# among the outputs held known; another bench may be named instead
XCHECK_BENCH ?=
XCHECK_FLAGS_BENCH = $(OWN_CHECKS)/xcheck_flags.sv
CELLS_INPUT ?= $(LAYOUT_DEF)
GDS_INPUT ?= $(LAYOUT_DIR)/final.gds
TRACK_INPUT ?= $(LAYOUT_DEF)

.PHONY: scan_shift xcheck check_cells check_gds track_use sram_clocks clock_report check_spares route_overflow own_checks

scan_shift: ## shift a pattern through every scan chain of SCAN_INPUT (DEF or netlist)
	SIM="$(SIM)" PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(OWN_CHECKS)/scan_shift \
	    scripts/scan_shift.sh $(SCAN_INPUT) $(SCAN_CHAINS)

xcheck: ## no control output unknown after reset, four-state RTL run
ifeq ($(strip $(XCHECK_BENCH)),)
	mkdir -p $(OWN_CHECKS)
	sed -e 's/\^dut.u_regs.config_ant_mute}/^dut.u_regs.config_ant_mute, ^dut.u_regs.status_flags}/' \
	    -e 's/"ANT_MUTE"}/"ANT_MUTE", "FLAGS"}/' -e 's/localparam int OUTPUTS = 7;/localparam int OUTPUTS = 8;/' \
	    scripts/xcheck.sv > $(XCHECK_FLAGS_BENCH)
	test $$(grep -c 'status_flags\|"FLAGS"\|OUTPUTS = 8' $(XCHECK_FLAGS_BENCH)) -eq 3
endif
	SIM="$(SIM)" OUT=$(OWN_CHECKS)/xcheck XCHECK_BENCH=$(or $(strip $(XCHECK_BENCH)),$(XCHECK_FLAGS_BENCH)) \
	    scripts/xcheck.sh $(XCHECK_RTL)

check_cells: ## SLVT share of the standard cells in CELLS_INPUT
	$(PYTHON) scripts/check_cells.py $(CELLS_INPUT)

check_gds: ## nothing above M7 and no block shape on the reserved M7 tracks in GDS_INPUT
	$(PYTHON) scripts/check_gds.py $(GDS_INPUT)

track_use: ## power, reserved and signal shares of the M5 to M7 tracks in TRACK_INPUT
	$(PYTHON) scripts/track_use.py --platform $(PLATFORM_DIR) $(TRACK_INPUT)

sram_clocks: ## lead of every SRAM clock pin at SS and FF on the routed layout, against the plan's window
	mkdir -p $(OWN_CHECKS)
	STAGE=final $(PNR) scripts/sram_clocks.tcl > $(OWN_CHECKS)/sram_clocks.log 2>&1; status=$$?; \
	    grep -v '^\[\|^read ' $(OWN_CHECKS)/sram_clocks.log; exit $$status

clock_report: ## clk_core insertion delay, skew and slew at SS, TT and FF on the routed layout
	mkdir -p $(OWN_CHECKS)
	for corner in SS TT FF; do \
	    CORNER=$$corner STAGE=final $(PNR) scripts/clock_report.tcl > $(OWN_CHECKS)/clock_$$corner.log 2>&1 || exit 1; \
	    grep '^clock_report:' $(OWN_CHECKS)/clock_$$corner.log; \
	done

# Spare cells of the final layout against the plan, and against the placed
# layout's list of them
SPARES_PLACED ?= $(LAYOUT_DIR)/6_detailed_place.def
SPARES_FINAL ?= $(LAYOUT_DIR)/final.def
# The spares that a metal-only change connected, one a line, when it has any
SPARES_USED ?=

check_spares: ## spare cells of SPARES_FINAL: count, mix, places, ties, clocks, reach, none changed since placement
	$(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) $(SPARES_PLACED) $(SPARES_FINAL)

# Release 2.0's target: at most 3 overflowed gcell edges in the stage's global
# route, counted as release 1.2's 3 were, after the repair's reroute
ROUTE_OVERFLOW_MAX ?= 3

route_overflow: ## overflowed gcell edges of the global route that detailed routing follows, against the target
	$(PYTHON) scripts/route_overflow.py $(LAYOUT_DIR)/global_route.log --max $(ROUTE_OVERFLOW_MAX)

own_checks: route_overflow scan_shift xcheck check_cells check_gds track_use sram_clocks check_floorplan check_spares ## every own check
