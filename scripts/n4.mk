# Four-column derivative bfw_n4: release 2.1's sources at N_ANT = 4 in a layout of its own

N4_DIR ?= $(BUILD)/n4
# The derivative's layouts repeat at this thread count, beside the block's 8
N4_THREADS ?= 6
N4_WRAPPER ?= $(REPAIR_SRC)/rtl/bfw_n4.sv
N4_RTL_FILES = $(REPAIR_RTL_FILES) $(N4_WRAPPER)
N4_SYNTH_DIR := $(N4_DIR)/synth
N4_NETLIST := $(N4_SYNTH_DIR)/bfw_n4.v
N4_LAYOUT_DIR := $(N4_DIR)/layout

N4_MAKE = $(MAKE) --no-print-directory TOP=bfw_n4 SYNTH_DIR=$(N4_SYNTH_DIR) RTL_FILES="$(N4_RTL_FILES)" \
    NETLIST=$(N4_NETLIST) LAYOUT_DIR=$(N4_LAYOUT_DIR) THREADS=$(N4_THREADS) \
    PRODUCT_SETTINGS=flow/n4/settings.tcl PRODUCT_STAGES=flow/n4

.PHONY: n4_synth n4_place n4_route n4_gds

n4_synth: repair_sources platform ## gate netlist of the four-column derivative in build/n4/synth
	$(N4_MAKE) synth

n4_place: n4_synth ## the derivative's floorplan to legal placement in build/n4/layout
	$(N4_MAKE) place

n4_route: n4_synth ## the derivative through detailed routing
	$(N4_MAKE) route

n4_gds: n4_synth ## the derivative's final layout and GDS
	$(N4_MAKE) gds

# Sign-off's early check, its layout and timing checks, and the equivalence
# proof of the routed netlist, as the block's CI runs them
.PHONY: n4_early n4_layout_checks n4_equiv_routed n4_signoff n4_ci

n4_early: n4_place ## sign-off's early check of the derivative's placed layout
	signoff run signoff/bfw_n4.toml --early $(N4_LAYOUT_DIR)/6_detailed_place.def --out $(BUILD)/signoff_n4_early

n4_layout_checks: n4_gds ## sign-off's layout and timing checks on the derivative's routed layout
	signoff run signoff/bfw_n4.toml --only $(SIGNOFF_LAYOUT) --out $(BUILD)/signoff_n4_layout

n4_equiv_routed: n4_gds ## prove the derivative's routed netlist equal to its RTL
	$(N4_MAKE) equiv EQUIV_NETLIST=$(N4_LAYOUT_DIR)/final.v EQUIV_DIR=$(N4_DIR)/equiv

# What continuous integration runs of the derivative, beside the block's chain
n4_ci: n4_cases n4_function n4_gds n4_early n4_check_floorplan n4_equiv_routed n4_layout_checks ## the derivative's part of CI

# Every check of the derivative's configuration, both modes, and its own checks
n4_signoff: n4_gds ## sign-off of the derivative and its own checks
	status=0; \
	signoff run signoff/bfw_n4.toml --out $(BUILD)/signoff/bfw_n4 || status=1; \
	$(MAKE) --no-print-directory n4_own_checks || status=1; \
	exit $$status
