# Tool commands for the flow, one variable per step

THREADS ?= 8

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
TOP ?= bfw
SYNTH = gatesyn tools/synth.tcl
SYNTH_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) SDC_FUNC=$(SDC_FUNC) \
            RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" THREADS=$(THREADS)
SYNTH_RUN = sh -c 'mkdir -p $(SYNTH_DIR) && rm -rf $(SYNTH_DIR)/stages && \
            if ! $(SYNTH_ENV) $(SYNTH) > $(SYNTH_DIR)/$(TOP).log 2>&1; then tail -20 $(SYNTH_DIR)/$(TOP).log; exit 1; fi; \
            grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/$(TOP).log >> $(SYNTH_DIR)/$(TOP).summary; cat $(SYNTH_DIR)/$(TOP).summary'

# floorplan to route, with OpenROAD's Tcl
PNR = laypnr -no_splash -threads $(THREADS) -exit

# simulation
SIM = poppy sim
SIM_VERILATE = poppy verilate

# equivalence; the job file sets its own thread count
EQUIV_REF = gatesyn ref --top $(TOP) --threads $(THREADS) \
            --lib $(PLATFORM_DIR)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(PLATFORM_DIR)/lib/fakeram_256x128.lib
EQUIV = eqcheck --config
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET ?= 300
EQUIV_ENV = TOP=$(TOP) EQUIV_DIR=$(EQUIV_DIR) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_REF="$(EQUIV_REF)" EQUIV="$(EQUIV)" \
            PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
            RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)"
EQUIV_RUN = $(EQUIV_ENV) tools/equiv.sh
EQUIV_NETLISTS_RUN = $(EQUIV_ENV) tools/equiv_netlists.sh
EQUIV_WRITE_NETLIST = $(PNR) tools/equiv_netlist.tcl
