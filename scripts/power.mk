# Power by cell group and clock-gating coverage from a sign-off run

BUILD ?= build
PLATFORM_DIR ?= $(BUILD)/platform
PYTHON ?= python3
SIGNOFF_DIR ?= $(BUILD)/signoff/bfw
POWER_DIR ?= $(BUILD)/power

# The run's own copy of the netlist matches its power table even after the layout moves on
POWER_NETLIST ?= $(SIGNOFF_DIR)/layout/final.v

.PHONY: power_table clock_gating

power_table: ## power and area by cell group from SIGNOFF_DIR, in POWER_DIR/power_table.rst
	$(PYTHON) scripts/power_table.py $(SIGNOFF_DIR) --netlist $(POWER_NETLIST) --lef $(PLATFORM_DIR)/lef \
	    --out $(POWER_DIR)/power_table.rst

clock_gating: ## flops behind clock gates and the gates' on-share, in POWER_DIR/clock_gating.rst
	$(PYTHON) scripts/clock_gating.py $(SIGNOFF_DIR) --netlist $(POWER_NETLIST) --lef $(PLATFORM_DIR)/lef \
	    --out $(POWER_DIR)/clock_gating.rst
