# The event flags' patches in eco/ on the sources in rtl/, the first link of the
# patch chain that the block is built from (the port repair's patches follow in
# scripts/repair.mk)

STATUS_DIR ?= $(BUILD)/status
STATUS_SRC := $(STATUS_DIR)/src
STATUS_PATCHES := $(sort $(wildcard eco/*.patch))
STATUS_RTL_FILES := $(addprefix $(STATUS_SRC)/,$(SOURCE_FILES))

.PHONY: status_sources status_cases

# The sources with the event flags' patches, and the bench cases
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
