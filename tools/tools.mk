# ==============================================================================
# tools.mk : tool names and command lines
# ==============================================================================

# ==============================================================================
# Tools
# ==============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck
THREADS    := 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ==============================================================================
# Synthesis
# ==============================================================================

# Flavours of the kit's cells that synthesis may choose from (R, L, SL)
SYNTH_FLAVOURS ?= R L SL

# $(call synth_run,BUILD_DIR,QUEUE_DEPTH,FILES). An SDC file in gatesyn reads
# only below its own folder and DESIGN_HOME, and the constraints read the
# grade's design file at the top of the repository.
synth_run = DESIGN_HOME=$(CURDIR) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) "$(SYNTH_FLAVOURS)" $(3)

# $(call synth_summary,LOG): cells, area, estimated slack and the self-check
synth_summary = grep -E "FLOW-04[0-2]|PROOF-001" $(1)

# $(call synth_sdc_failures,LOG): constraint lines that gatesyn could not run,
# which it reports as warnings only; grep's status is 0 when there are any
synth_sdc_failures = grep -E "SDC-002\] constraints/" $(1)

SYNTH_LIBS = $(foreach flavour,$(SYNTH_FLAVOURS), \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ==============================================================================
# Equivalence
# ==============================================================================

# $(call reference_run,OUT,QUEUE_DEPTH,FILES,REMOVED_PORTS): the RTL as the
# golden design, less the outputs that the netlist lacks
reference_run = $(SYNTH_TOOL) ref --top cfu -G QUEUE_DEPTH=$(2) \
    $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
    $(foreach port,$(4),--remove-port $(port)) \
    --findings $(1).findings -o $(1) $(3)

empty :=
space := $(empty) $(empty)
comma := ,

# $(call equiv_job,DIR,JOB): the job, completed with this build's Liberty files
equiv_job = cp $(or $(2),tools/equiv.yaml) $(1)/job.yaml && \
    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]" >> $(1)/job.yaml

# $(call equiv_run,DIR): from the job's own folder; only exit 0 is a pass
equiv_run = cd $(1) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1

# ==============================================================================
# Simulation
# ==============================================================================

# The kit's cell models, for the cells that the RTL's wrappers instantiate
SIM_CELLS = $(foreach group,AO INVBUF OA SEQ SIMPLE, \
    -v $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

# $(call sim_run,TOP,FILES,PLUSARGS,SEED,TIMESCALE)
sim_run = $(SIM_TOOL) sim --threads $(THREADS) --top $(1) --seed $(4) -nospecify \
    $(if $(5),--timescale $(5)) $(SIM_CELLS) $(2) $(3)

# Netlist cells, all flavours, from the cell folder that the Makefile fills
NETLIST_CELLS = $(foreach model,$(sort $(wildcard $(CELL_DIR)/*.v)),-v $(model))

# $(call gate_sim_run,TOP,FILES,PLUSARGS): a netlist in four states, from unknown
gate_sim_run = $(SIM_TOOL) sim --threads $(THREADS) --top $(1) --seed 1 -nospecify \
    --timescale 1ns/1ps $(NETLIST_CELLS) $(2) $(3)

# ==============================================================================
# Layout
# ==============================================================================

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# $(call pnr_unmatched,LOG): the timer's warnings of SDC names that match
# nothing; grep's status is 0 when there are any
pnr_unmatched = grep -E "STA-0366|STA-0363|STA-0471|not found\." $(1)
