# Equivalence of the layout netlist and the RTL

LAYOUT_DIR ?= $(BUILD)/layout

# The routed netlist once it exists, the placed one before
EQUIV_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(EQUIV_DIR)/6_detailed_place.v)

.PHONY: equiv

equiv: $(EQUIV_NETLIST) ## prove EQUIV_NETLIST equal to the RTL
	$(EQUIV_RUN) $(EQUIV_NETLIST)

$(EQUIV_DIR)/6_detailed_place.v: $(LAYOUT_DIR)/6_detailed_place.odb tools/equiv_netlist.tcl
	mkdir -p $(EQUIV_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_DB=$< EQUIV_NETLIST_OUT=$@ \
	    $(EQUIV_WRITE_NETLIST) > $(EQUIV_DIR)/6_detailed_place.log 2>&1 || { tail -20 $(EQUIV_DIR)/6_detailed_place.log; exit 1; }

# Release 2.1: the ECO's netlist against the patched RTL, in two proofs. The
# ECO's netlist keeps release 2.0's cells and names, which fit neither
# synthesis run's hints against the patched RTL, so the patched RTL's own
# synthesis is proved against it with its hints, and the ECO's netlist
# against that synthesis. In a copy of the ECO's netlist the spare
# flip-flops that hold the flags take their registers' names, after the
# ECO's own record; without them the second proof found no relation.
# Its prerequisites stand in eco/status.mk, which the
# Makefile no longer includes; it ran at commit 1f5b49d.
.PHONY: status_equiv
status_equiv: EQUIV_DIR = $(STATUS_DIR)/equiv
status_equiv: status_synth status_flags # prove the STATUS flag ECO's netlist equal to the patched RTL
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(STATUS_DIR)/synth/bfw.v EQUIV_DIR=$(STATUS_DIR)/equiv_synth \
	    SYNTH_DIR=$(STATUS_DIR)/synth RTL_FILES="$(STATUS_RTL_FILES)"
	python3 scripts/rename_registers.py $(STATUS_LAYOUT_DIR)/flag_registers.txt $(STATUS_LAYOUT_DIR)/final.v \
	    $(STATUS_DIR)/final_named.v
	$(EQUIV_NETLISTS_RUN) $(STATUS_DIR)/synth/bfw.v $(STATUS_DIR)/final_named.v
