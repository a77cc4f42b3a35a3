# Four-column derivative bfw_n4: release 2.1's sources at N_ANT = 4 in a layout of its own

N4_DIR ?= $(BUILD)/n4
# The derivative's layouts repeat at this thread count, beside the block's 8
N4_THREADS ?= 6
N4_WRAPPER ?= $(STATUS_SRC)/rtl/bfw_n4.sv
N4_RTL_FILES = $(STATUS_RTL_FILES) $(N4_WRAPPER)
N4_SYNTH_DIR := $(N4_DIR)/synth
N4_NETLIST := $(N4_SYNTH_DIR)/bfw_n4.v
N4_LAYOUT_DIR := $(N4_DIR)/layout

N4_MAKE = $(MAKE) --no-print-directory TOP=bfw_n4 SYNTH_DIR=$(N4_SYNTH_DIR) RTL_FILES="$(N4_RTL_FILES)" \
    NETLIST=$(N4_NETLIST) LAYOUT_DIR=$(N4_LAYOUT_DIR) THREADS=$(N4_THREADS) \
    PRODUCT_SETTINGS=flow/n4/settings.tcl PRODUCT_STAGES=flow/n4

.PHONY: n4_synth n4_place n4_route n4_gds

n4_synth: status_sources platform ## gate netlist of the four-column derivative in build/n4/synth
	$(N4_MAKE) synth

n4_place: n4_synth ## the derivative's floorplan to legal placement in build/n4/layout
	$(N4_MAKE) place

n4_route: n4_synth ## the derivative through detailed routing
	$(N4_MAKE) route

n4_gds: n4_synth ## the derivative's final layout and GDS
	$(N4_MAKE) gds
