# Property check of the STATUS event flags on the block's register block (the repaired copy), outside CI

FORMAL_DIR = $(BUILD)/formal
FORMAL_RTL = $(REPAIR_SRC)/rtl
FORMAL_SBY := formal/status_flags.sby
SBY ?= sby

FORMAL_FLAGS := flag_late flag_missing flag_drop flag_reset
every_flag = $(addsuffix .$(1),$(FORMAL_FLAGS))
FORMAL_PROPERTIES := status_read $(foreach check,set_by_event set_when_saturated set_when_counter_cleared \
    set_despite_clear kept_by_zero_write cleared_by_reset cleared_by_write kept_when_idle,$(call every_flag,$(check)))

.PHONY: status_formal status_formal_faults

# formal_run SOURCE,WORK proves the block in SOURCE and lists NAME STATUS SECONDS per property in WORK.csv.
# The base case and the induction run side by side, on one thread each.
formal_run = rm -rf $(2) $(2).csv; \
    STATUS_RTL=$(FORMAL_RTL) STATUS_REGS=$(1) $(SBY) -f -j 2 -d $(2) $(FORMAL_SBY) > $(2).log 2>&1; \
    sby_status=$$?; \
    $(SBY) --statusfmt csv --latest $(2) 2> /dev/null \
        | awk -F, 'NR > 1 { name = $$5; sub(/^status_flags_check\./, "", name); gsub(/\\/, "", name); \
                            print name, $$8, $$1 }' | sort > $(2).csv

status_formal: repair_sources ## prove the STATUS event flag properties on the block's register block
	@mkdir -p $(FORMAL_DIR)
	@$(call formal_run,$(FORMAL_RTL)/bfw_regs.sv,$(FORMAL_DIR)/proof); \
	awk '{ printf "status_formal: %-7s %-40s %s s\n", $$2, $$1, $$3 }' $(FORMAL_DIR)/proof.csv; \
	total=$(words $(FORMAL_PROPERTIES)); passed=0; \
	for property in $(FORMAL_PROPERTIES); do \
	    grep -qx "$$property PASS .*" $(FORMAL_DIR)/proof.csv && passed=$$((passed + 1)); \
	done; \
	if [ $$sby_status -ne 0 ] || [ $$passed -ne $$total ] || [ $$(wc -l < $(FORMAL_DIR)/proof.csv) -ne $$total ]; then \
	    tail -5 $(FORMAL_DIR)/proof.log; \
	    echo "status_formal: FAIL, $$passed of $$total properties proved, see $(FORMAL_DIR)/proof.log"; \
	    exit 1; \
	fi; \
	echo "status_formal: PASS, $$total of $$total properties proved"

# Faults planted in copies of the patched block. Each is a sed edit and the
# properties that must fail on it.
FORMAL_FAULTS := clear_wins saturated_quiet write_cycle_quiet late_low_bit mask_ignored clear_misdecoded \
                 reset_keeps not_sticky read_drops_flags

clear_wins.edit := s/flag_events | (status_flags & ~flag_clears)/(flag_events | status_flags) \& ~flag_clears/
clear_wins.catch := $(call every_flag,set_despite_clear)

saturated_quiet.edit := s/assign flag_events = \(.*\);/assign flag_events = ~{\&reset_count, \&drop_count, \&missing_count, \&late_count} \& \1;/
saturated_quiet.catch := $(call every_flag,set_when_saturated)

write_cycle_quiet.edit := s/assign flag_events = \(.*\);/assign flag_events = {4{!register_write}} \& \1;/
write_cycle_quiet.catch := $(call every_flag,set_when_counter_cleared)

late_low_bit.edit := s/|late_increment}/late_increment[0]}/
late_low_bit.catch := flag_late.set_by_event

mask_ignored.edit := s/? access_data\[4:1\] :/? {4{|access_data[4:1]}} :/
mask_ignored.catch := $(call every_flag,kept_by_zero_write)

clear_misdecoded.edit := s/access_address == ADDRESS_STATUS) ? access_data/access_address == ADDRESS_ID) ? access_data/
clear_misdecoded.catch := $(call every_flag,cleared_by_write)

reset_keeps.edit := s/status_flags <= .0;/status_flags <= status_flags;/
reset_keeps.catch := $(call every_flag,cleared_by_reset)

not_sticky.edit := s/status_flags <= flag_events | (status_flags & ~flag_clears);/status_flags <= flag_events;/
not_sticky.catch := $(call every_flag,kept_when_idle)

read_drops_flags.edit := s/{27\(.d0\), status_flags, status_refused}/{31\1, status_refused}/
read_drops_flags.catch := status_read

# formal_fault NAME: plant the fault, prove, and require its properties to fail
define formal_fault
	@dir=$(FORMAL_DIR)/faults/$(1); rm -rf $$dir; mkdir -p $$dir; \
	sed -e '$($(1).edit)' $(FORMAL_RTL)/bfw_regs.sv > $$dir/bfw_regs.sv; \
	if cmp -s $(FORMAL_RTL)/bfw_regs.sv $$dir/bfw_regs.sv; then \
	    echo "status_formal_faults: FAIL, fault $(1) changed nothing"; exit 1; \
	fi; \
	$(call formal_run,$$dir/bfw_regs.sv,$$dir/run); \
	failed=$$(awk '$$2 == "FAIL" { print $$1 }' $$dir/run.csv); \
	missed=""; \
	for property in $($(1).catch); do \
	    echo "$$failed" | grep -qx "$$property" || missed="$$missed $$property"; \
	done; \
	echo "status_formal_faults: $(1) failed $$(echo $$failed | wc -w) properties:" $$failed; \
	if [ $$sby_status -eq 0 ] || [ -n "$$missed" ]; then \
	    echo "status_formal_faults: FAIL, fault $(1) not caught by$$missed"; exit 1; \
	fi

endef

status_formal_faults: repair_sources ## each planted fault of the event flags fails its properties, and every property fails once
	@mkdir -p $(FORMAL_DIR)/faults
	$(foreach fault,$(FORMAL_FAULTS),$(call formal_fault,$(fault)))
	@cat $(foreach fault,$(FORMAL_FAULTS),$(FORMAL_DIR)/faults/$(fault)/run.csv) > $(FORMAL_DIR)/faults/all.csv; \
	never=""; \
	for property in $(FORMAL_PROPERTIES); do \
	    grep -qx "$$property FAIL .*" $(FORMAL_DIR)/faults/all.csv || never="$$never $$property"; \
	done; \
	if [ -n "$$never" ]; then \
	    echo "status_formal_faults: FAIL, never failed:$$never"; exit 1; \
	fi; \
	echo "status_formal_faults: PASS, $(words $(FORMAL_FAULTS)) faults caught, each of the" \
	    "$(words $(FORMAL_PROPERTIES)) properties failed at least once"
