# Hand-off views of the routed block in build/handoff

HANDOFF_DIR ?= $(BUILD)/handoff
FLOW_HOME ?= /opt/orfs/flow
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns_m7.rules
SDC_HELPER ?= /opt/signoff/sdc.tcl
STA ?= sta -no_splash -threads $(THREADS) -exit

export HANDOFF_DIR RCX_RULES PNR STA

# handoff_step: the step, its inputs; each step reruns only when an input's content changed
HANDOFF_WORK = $(HANDOFF_DIR)/work
handoff_step = scripts/stage.sh $(HANDOFF_WORK)/$(1).stamp scripts/handoff/run.sh $(2) -- scripts/handoff/run.sh $(1)

.PHONY: handoff handoff_views handoff_check handoff_pins

handoff: handoff_check ## hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff, read back

# The layout is built by make gds, and only when it has never been built.
$(LAYOUT_DIR)/gds.stamp:
	$(MAKE) gds

handoff_views: $(LAYOUT_DIR)/gds.stamp
	@$(call handoff_step,extract,$(LAYOUT_DIR)/finish.stamp $(PLATFORM_DIR)/platform.stamp $(RCX_RULES) \
	    scripts/handoff/extract.tcl scripts/handoff/load.tcl flow/extract.tcl)
	@$(call handoff_step,arrivals,$(HANDOFF_WORK)/extract.stamp $(SDC_FUNC) $(SDC_SHIFT) $(SDC_HELPER) \
	    scripts/handoff/arrivals.tcl scripts/handoff/ports.tcl)
	@$(call handoff_step,sdc,$(HANDOFF_WORK)/arrivals.stamp scripts/handoff/standalone_sdc.py)
	@$(call handoff_step,models,$(HANDOFF_WORK)/sdc.stamp scripts/handoff/model.tcl scripts/handoff/finish_lib.py)
	@$(call handoff_step,copies,$(LAYOUT_DIR)/gds.stamp $(HANDOFF_WORK)/extract.stamp scripts/handoff/readme.py)
	@$(call handoff_step,abstract,$(HANDOFF_WORK)/copies.stamp $(PLATFORM_DIR)/platform.stamp flow/settings.tcl scripts/handoff/abstract.tcl \
	    scripts/handoff/abstract.py)

handoff_check: handoff_views ## read every hand-off view back and hold the Liberty model to the flat block
	@$(call handoff_step,check,$(HANDOFF_WORK)/copies.stamp $(HANDOFF_WORK)/abstract.stamp \
	    $(HANDOFF_WORK)/models.stamp scripts/handoff/place_test.tcl scripts/handoff/port_slacks.tcl \
	    scripts/handoff/wrapper.py scripts/handoff/compare.py)

# Release 2.0 keeps release 1.3's outline, pins, pin shapes and pin order.
PIN_TABLE ?= runs/pins-release-1.3.csv

handoff_pins: handoff ## hold the hand-off LEF to release 1.3's pin table
	python3 scripts/compare_lef_pins.py --table $(PIN_TABLE) $(HANDOFF_DIR)/bfw.lef
