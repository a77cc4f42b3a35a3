# Antenna mute (release 1.3): a functional ECO on the routed database of release 1.2
#
# The frozen sources build release 1.2 in $(LAYOUT_DIR). The RTL, model and
# bench changes are patches in eco/ant_mute, applied to a copy of the sources
# in $(ANT_MUTE_SRC), and the layout change is a script on release 1.2's
# routed database, whose stages write to $(ANT_MUTE_LAYOUT).

ANT_MUTE_DIR    := $(BUILD)/ant_mute
ANT_MUTE_SRC    := $(ANT_MUTE_DIR)/src
ANT_MUTE_LAYOUT := $(ANT_MUTE_DIR)/layout
ANT_MUTE_SYNTH  := $(ANT_MUTE_DIR)/synth
ANT_MUTE_PATCHES := eco/ant_mute/rtl.patch eco/ant_mute/model.patch eco/ant_mute/design.patch \
                    eco/ant_mute/xcheck.patch
ANT_MUTE_RTL     = $(addprefix $(ANT_MUTE_SRC)/,$(RTL_FILES))

.PHONY: ant_mute_sources ant_mute_cases ant_mute_synth ant_mute_edit ant_mute_repair ant_mute_finish \
        ant_mute ant_mute_equiv ant_mute_equiv_netlists

# patched copy
ant_mute_sources: ## patched copy of the RTL, model and design description, and its bench cases
	@scripts/stage.sh $(ANT_MUTE_DIR)/sources.stamp $(ANT_MUTE_PATCHES) $(RTL_FILES) model design.json scripts/xcheck.sv -- \
	    sh -c 'rm -rf $(ANT_MUTE_SRC) && mkdir -p $(ANT_MUTE_SRC)/tests $(ANT_MUTE_SRC)/scripts && \
	        cp -r rtl model design.json $(ANT_MUTE_SRC)/ && cp scripts/xcheck.sv $(ANT_MUTE_SRC)/scripts/ && rm -rf $(ANT_MUTE_SRC)/model/__pycache__ && \
	        for patch in $(ANT_MUTE_PATCHES); do patch -s -p1 -d $(ANT_MUTE_SRC) < $$patch || exit 1; done && \
	        python3 $(ANT_MUTE_SRC)/model/gen_cases.py --out $(ANT_MUTE_SRC)/tests/cases'

# The cases of the register and reset runs differ from release 1.2's only
# where they read ID or probe 0x0005.
ant_mute_cases: ant_mute_sources ## model tests of the copy, and its register and reset cases against release 1.2's
	cd $(ANT_MUTE_SRC) && python3 -m unittest discover -s model
	python3 scripts/ant_mute_cases.py tests/cases $(ANT_MUTE_SRC)/tests/cases

# synthesis of the patched RTL by the frozen script, for sign-off's equivalence
ant_mute_synth: ant_mute_sources platform ## the patched RTL synthesized as release 1.2 was
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ANT_MUTE_SYNTH) RTL_FILES="$(ANT_MUTE_RTL)"

# ECO stages on release 1.2's routed database
ant_mute_stage = scripts/stage.sh $(ANT_MUTE_LAYOUT)/$(1).stamp eco/ant_mute/$(1).tcl eco/ant_mute/common.tcl \
        flow/common.tcl flow/settings.tcl $(2) -- \
        sh -c 'mkdir -p $(ANT_MUTE_LAYOUT) && LAYOUT_DIR=$(ANT_MUTE_LAYOUT) START_DIR=$(LAYOUT_DIR) \
            $(PNR) eco/ant_mute/$(1).tcl > $(ANT_MUTE_LAYOUT)/$(1).log 2>&1 || { tail -30 $(ANT_MUTE_LAYOUT)/$(1).log; exit 1; }'

ant_mute_edit: finish ## new cells and connections in free sites, scan and clocks, incremental routing
	@$(call ant_mute_stage,edit,$(LAYOUT_DIR)/finish.stamp $(LAYOUT_DIR)/scan_chains.txt)

ant_mute_repair: ant_mute_edit ## timing of the touched paths on extracted wires, hold repair on them alone
	@$(call ant_mute_stage,repair,$(ANT_MUTE_LAYOUT)/edit.stamp flow/extract.tcl)

ant_mute_finish: ant_mute_repair ## fill, final DEF and netlist, timing and a picture
	@$(call ant_mute_stage,finish,$(ANT_MUTE_LAYOUT)/repair.stamp flow/extract.tcl scripts/save_picture.tcl)

ant_mute: ant_mute_finish ## the ECO's GDS
	@scripts/stage.sh $(ANT_MUTE_LAYOUT)/gds.stamp scripts/merge_gds.py $(ANT_MUTE_LAYOUT)/finish.stamp -- \
	    python3 scripts/merge_gds.py --platform $(PLATFORM_DIR) --def $(ANT_MUTE_LAYOUT)/final.def \
	        --out $(ANT_MUTE_LAYOUT)/final.gds

# The ECO's netlist keeps release 1.2's synthesized cells and names, and a
# direct proof against the patched RTL found no relation between the
# registers within 15 minutes. The patched RTL is proved equal to its own
# synthesis, with that run's hints, and the ECO's netlist to that synthesis.
ant_mute_equiv: ant_mute ant_mute_synth ## prove the ECO's netlist equal to the patched RTL, through its synthesis
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ANT_MUTE_SYNTH)/bfw.v EQUIV_DIR=$(ANT_MUTE_DIR)/equiv_synth \
	    SYNTH_DIR=$(ANT_MUTE_SYNTH) RTL_FILES="$(ANT_MUTE_RTL)"
	@$(MAKE) --no-print-directory ant_mute_equiv_netlists

ant_mute_equiv_netlists: EQUIV_DIR = $(ANT_MUTE_DIR)/equiv_layout
ant_mute_equiv_netlists:
	$(EQUIV_NETLISTS_RUN) $(ANT_MUTE_SYNTH)/bfw.v $(ANT_MUTE_LAYOUT)/final.v

# own checks on the ECO's layout and the patched RTL
ANT_MUTE_CHECKS = LAYOUT_DIR=$(ANT_MUTE_LAYOUT) OWN_CHECKS=$(ANT_MUTE_DIR)/own_checks
.PHONY: ant_mute_scan_shift ant_mute_xcheck ant_mute_check_cells ant_mute_check_gds ant_mute_track_use \
        ant_mute_sram_clocks ant_mute_clock_report ant_mute_own_checks ant_mute_check_floorplan

ant_mute_scan_shift: ## scan shift through every chain of the ECO's layout
	@$(MAKE) --no-print-directory scan_shift $(ANT_MUTE_CHECKS)

ant_mute_xcheck: ## four-state reset run of the patched RTL, ANT_MUTE included
	@$(MAKE) --no-print-directory xcheck $(ANT_MUTE_CHECKS) XCHECK_RTL="$(ANT_MUTE_RTL)" \
	    XCHECK_BENCH=$(ANT_MUTE_SRC)/scripts/xcheck.sv

ant_mute_check_cells: ## SLVT share of the ECO's layout
	@$(MAKE) --no-print-directory check_cells $(ANT_MUTE_CHECKS)

ant_mute_check_gds: ## layers and reserved tracks of the ECO's GDS
	@$(MAKE) --no-print-directory check_gds $(ANT_MUTE_CHECKS)

ant_mute_track_use: ## M5 to M7 track shares of the ECO's layout
	@$(MAKE) --no-print-directory track_use $(ANT_MUTE_CHECKS)

ant_mute_sram_clocks: ## SRAM clock leads of the ECO's layout
	@$(MAKE) --no-print-directory sram_clocks $(ANT_MUTE_CHECKS)

ant_mute_clock_report: ## clk_core insertion delay, skew and slew of the ECO's layout
	@$(MAKE) --no-print-directory clock_report $(ANT_MUTE_CHECKS)

# The floorplan check reads the ECO's layout before fill. Two cells of the
# routed layout stand in pair channels: the apply unit's line clock gate,
# which release 1.2's clock tree stage moved there, and the new delay-line
# bit 43 of stage 4, placed beside its neighbour bit 35, release 1.2's known
# exception.
ant_mute_check_floorplan: ## the ECO's layout against the floorplan and scan targets
	LAYOUT_DIR=$(ANT_MUTE_LAYOUT) DEF=$(ANT_MUTE_LAYOUT)/3_repair.def \
	    FLOORPLAN_KNOWN='u_apply.u_line_gate.u_icg u_apply.delay_line[4][43]$$_DFF_P_' \
	    $(PNR) scripts/check_floorplan.tcl

ant_mute_own_checks: ant_mute_scan_shift ant_mute_xcheck ant_mute_check_cells ant_mute_check_gds \
        ant_mute_track_use ant_mute_sram_clocks ant_mute_check_floorplan ## every own check on the ECO

# hand-off views and reserved-track timing of the ECO's layout
.PHONY: ant_mute_handoff ant_mute_reserved_timing ant_mute_function ant_mute_layout_checks ant_mute_ci

ant_mute_handoff: ant_mute handoff ## hand-off views of the ECO in build/ant_mute/handoff, read back, pins held to release 1.2's
	@$(MAKE) --no-print-directory handoff LAYOUT_DIR=$(ANT_MUTE_LAYOUT) HANDOFF_DIR=$(ANT_MUTE_DIR)/handoff
	python3 scripts/compare_lef_pins.py $(HANDOFF_DIR)/bfw.lef $(ANT_MUTE_DIR)/handoff/bfw.lef

ant_mute_reserved_timing: ant_mute ## the ECO timed with the chip's reserved M7 tracks filled
	@$(MAKE) --no-print-directory reserved_timing_run LAYOUT_DIR=$(ANT_MUTE_LAYOUT) SIGNOFF_CONFIG=signoff/bfw_mute.toml \
	    RESERVED_DIR=$(ANT_MUTE_DIR)/reserved RESERVED_OUT=$(BUILD)/signoff_mute_reserved

# continuous integration of the shipped design
ant_mute_function: ant_mute_sources platform ## sign-off's source checks of the ECO's configuration, mutants and coverage included
	signoff run signoff/bfw_mute.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff_mute_function

ant_mute_layout_checks: ant_mute ant_mute_synth ## sign-off's layout and timing checks on the ECO's layout
	signoff run signoff/bfw_mute.toml --only $(SIGNOFF_LAYOUT) --out $(BUILD)/signoff_mute_layout

ant_mute_ci: ant_mute_cases ant_mute_function ant_mute_equiv ant_mute_layout_checks ant_mute_sram_clocks \
        ant_mute_check_floorplan ## what CI runs of the ECO
