# Own checks of the four-column derivative, as the block's run on its layout

N4_OWN ?= $(N4_DIR)/own_checks
N4_FLOORPLAN_DEF ?= $(N4_LAYOUT_DIR)/6_detailed_place.def
N4_SPARES_PLACED ?= $(N4_LAYOUT_DIR)/6_detailed_place.def
N4_SPARES_FINAL ?= $(N4_LAYOUT_DIR)/final.def
N4_SCAN_BENCH := $(N4_DIR)/scan_shift.sv
N4_XCHECK_BENCH := $(N4_DIR)/xcheck.sv
N4_ROUTE_OVERFLOW_MAX ?= $(ROUTE_OVERFLOW_MAX)
# The block's release 2.1 target: setup at SS with the reserved-track coupling counted twice
N4_RESERVED_MIN_SETUP ?= 10.0

N4_OWN_CHECKS := n4_route_overflow n4_check_floorplan n4_scan_shift n4_xcheck n4_check_cells n4_check_gds \
    n4_track_use n4_sram_clocks n4_check_spares n4_reserved_timing

.PHONY: $(N4_OWN_CHECKS) n4_own_checks

# The pair channels' fences hold other units' registers out; the check fails on
# any stranger. Known exceptions, if a layout has any, are listed here and the
# check fails when one of them leaves; the derivative's layout has none.
N4_FLOORPLAN_KNOWN :=

n4_check_floorplan: ## the derivative's placed layout (or N4_FLOORPLAN_DEF) held to its floorplan and scan targets
	DEF=$(N4_FLOORPLAN_DEF) FLOORPLAN_KNOWN='$(N4_FLOORPLAN_KNOWN)' $(N4_MAKE) check_floorplan

n4_route_overflow: ## overflowed gcell edges of the derivative's global route, against the block's target
	$(PYTHON) scripts/route_overflow.py $(N4_LAYOUT_DIR)/global_route.log --max $(N4_ROUTE_OVERFLOW_MAX)

# The benches instantiate bfw, so the derivative's copies take bfw_n4 and
# its 128-bit antenna stream.
n4_scan_shift: ## shift a pattern through every scan chain of the derivative's layout
	mkdir -p $(N4_DIR)
	sed 's/^    bfw dut (/    bfw_n4 dut (/' scripts/scan_shift.sv > $(N4_SCAN_BENCH)
	test $$(grep -c '^    bfw_n4 dut ($$' $(N4_SCAN_BENCH)) -eq 1
	SCAN_BENCH=$(N4_SCAN_BENCH) $(N4_MAKE) scan_shift OWN_CHECKS=$(N4_OWN)

n4_xcheck: repair_sources ## four-state reset run of the derivative's RTL, release 2.1's flags included
	mkdir -p $(N4_DIR)
	sed -e 's/^    bfw dut (/    bfw_n4 dut (/' -e 's/logic \[255:0\] ant_data;/logic [127:0] ant_data;/' \
	    -e 's/\^dut\.u_regs\.config_ant_mute}/^dut.u_bfw.u_regs.config_ant_mute, ^dut.u_bfw.u_regs.status_flags}/' \
	    -e 's/"ANT_MUTE"}/"ANT_MUTE", "FLAGS"}/' -e 's/localparam int OUTPUTS = 7;/localparam int OUTPUTS = 8;/' \
	    scripts/xcheck.sv > $(N4_XCHECK_BENCH)
	test $$(grep -c '^    bfw_n4 dut ($$\|\[127:0\] ant_data\|u_bfw\.u_regs\.status_flags\|"FLAGS"\|OUTPUTS = 8' \
	    $(N4_XCHECK_BENCH)) -eq 5
	test $$(grep -c 'dut\.u_regs' $(N4_XCHECK_BENCH)) -eq 0
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(N4_RTL_FILES)" XCHECK_BENCH=$(N4_XCHECK_BENCH) OWN_CHECKS=$(N4_OWN)

n4_check_cells: ## SLVT share of the standard cells in the derivative's routed layout
	$(N4_MAKE) check_cells

n4_check_gds: ## nothing above M7 and no block shape on the reserved M7 tracks in the derivative's GDS
	$(N4_MAKE) check_gds

n4_track_use: ## power, reserved and signal shares of the M5 to M7 tracks in the derivative's layout
	$(N4_MAKE) track_use

n4_sram_clocks: ## lead of every SRAM clock pin of the derivative at SS and FF, against the plan's window
	$(N4_MAKE) sram_clocks OWN_CHECKS=$(N4_OWN)

n4_check_spares: ## the derivative's spare cells against its own pattern, none changed since placement
	$(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --settings flow/n4/settings.tcl \
	    --lef-dir $(PLATFORM_DIR)/lef $(N4_SPARES_PLACED) $(N4_SPARES_FINAL)

n4_reserved_timing: ## the derivative timed with the reserved M7 tracks filled, coupling counted twice
	$(MAKE) --no-print-directory reserved_timing_run LAYOUT_DIR=$(N4_LAYOUT_DIR) SIGNOFF_CONFIG=signoff/bfw_n4.toml \
	    RESERVED_DIR=$(N4_DIR)/reserved RESERVED_OUT=$(N4_DIR)/signoff_reserved \
	    RESERVED_MIN_SETUP=$(N4_RESERVED_MIN_SETUP)

n4_own_checks: ## every own check on the derivative's layout, each failure counted
	@failed=""; \
	for check in $(N4_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "n4_own_checks: $$(echo $$failed | wc -w) of $(words $(N4_OWN_CHECKS)) failed$${failed:+:$$failed}"; \
	test -z "$$failed"
