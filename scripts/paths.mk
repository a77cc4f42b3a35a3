# Path studies from a sign-off run

BUILD ?= build
PYTHON ?= python3
HOLD_RUN ?= $(BUILD)/signoff/bfw
PATHS_DIR ?= $(BUILD)/paths

.PHONY: hold_on_setup

hold_on_setup: ## hold cells on the 100 worst setup paths at SS of HOLD_RUN, with the FF hold checks they serve
	$(PYTHON) scripts/hold_on_setup.py $(HOLD_RUN) --out $(PATHS_DIR)/hold_on_setup.rst
