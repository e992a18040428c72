# ==============================================================================
# Makefile : build, check and sign off the channel fan-out unit
# ==============================================================================

include tools/tools.mk

QUEUE_DEPTH ?= 6

design_list  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
design_value = $(shell python3 -c 'import json; print(json.load(open("design.json"))$(1) or "")')

RTL_FILES      := $(call design_list,["files"])
MODEL_FILES    := $(wildcard models/*.sv)
BENCH_FILES    := $(call design_list,["bench"]["files"])
BENCH_TOP      := $(call design_value,["bench"]["top"])
BENCH_WORKLOAD := $(call design_value,["bench"]["plusargs"][0])
BENCH_TIME     := $(call design_value,["bench"].get("timescale"))

SYNTH_DIR  := build/synth
SYNTH_NET  := $(SYNTH_DIR)/cfu_synth.v
LAYOUT_DIR := build/pnr

.PHONY: all synth early bench signoff-ci signoff equiv model \
        floorplan place cts route FORCE

all: synth

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(SYNTH_NET)

# The file list and depth, rewritten only when they change
SYNTH_INPUTS := $(SYNTH_DIR).inputs

$(SYNTH_INPUTS): FORCE
	mkdir -p $(dir $@)
	echo "$(QUEUE_DEPTH) $(RTL_FILES)" | cmp -s - $@ || echo "$(QUEUE_DEPTH) $(RTL_FILES)" > $@

$(SYNTH_NET): $(SYNTH_INPUTS) $(RTL_FILES) constraints/cfu_func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	echo $(QUEUE_DEPTH) > $(SYNTH_DIR)/queue_depth
	$(call synth_run,$(SYNTH_DIR),$(QUEUE_DEPTH),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(call synth_summary,$(SYNTH_DIR)/synth.log)

# Constraints before routing, on the placed layout once there is one. On the
# synthesized netlist the functional bound on scan_out finds no path, since
# the chains are stitched only after placement.
EARLY_INPUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/4_place.def) $(SYNTH_NET))

early: $(EARLY_INPUT)
	signoff run signoff/cfu.toml --early $(EARLY_INPUT)

# ==============================================================================
# Simulation
# ==============================================================================

BENCH_SEED ?= 1

# The workload run, the first of the bench's runs
bench:
	mkdir -p build/bench
	$(call sim_run,$(BENCH_TOP),$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES),$(BENCH_WORKLOAD),$(BENCH_SEED),$(BENCH_TIME)) \
	    > build/bench/workload.log 2>&1 || (tail -20 build/bench/workload.log; exit 1)
	grep "^FIGURE" build/bench/workload.log || true
	tail -1 build/bench/workload.log | grep -q "^BENCH PASS"

model:
	$(MAKE) -C model

# ==============================================================================
# Equivalence
# ==============================================================================

# The checker refuses links in its paths and inputs in its working folder, so
# it runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(realpath build)/equiv

equiv: $(SYNTH_NET)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call reference_run,$(EQUIV_DIR)/in/ref.v,$$(cat $(SYNTH_DIR)/queue_depth),$(RTL_FILES)) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	cp $(SYNTH_NET) $(EQUIV_DIR)/in/cfu.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR))
	$(call equiv_run,$(EQUIV_DIR)) || (tail -30 $(EQUIV_DIR)/equivalence.log; exit 1)
	tail -1 $(EQUIV_DIR)/equivalence.log

# ==============================================================================
# Layout
# ==============================================================================

floorplan: $(SYNTH_NET)
	mkdir -p $(LAYOUT_DIR)
	$(call pnr_run,flow/floorplan.tcl,$(LAYOUT_DIR)/floorplan.run.log)

place: floorplan
	$(call pnr_run,flow/place.tcl,$(LAYOUT_DIR)/place.run.log)

cts: place
	$(call pnr_run,flow/cts.tcl,$(LAYOUT_DIR)/cts.run.log)

route: cts
	$(call pnr_run,flow/route.tcl,$(LAYOUT_DIR)/route.run.log)

# ==============================================================================
# Sign-off
# ==============================================================================

signoff-ci:
	signoff run signoff/cfu.toml --only lock,design,bench

signoff: route
	signoff run signoff/cfu.toml
