# ==============================================================================
# Makefile : build, check and sign off the channel fan-out unit
# ==============================================================================

include tools/tools.mk

QUEUE_DEPTH ?= 6

# ==============================================================================
# Speed grades
# ==============================================================================

# GRADE selects the speed grade: 1125 (clk_core at 1.125 GHz, release 1.0,
# the default) or 1250 (1.25 GHz). A grade has its own design file, sign-off
# configuration, offset schedule and build folder; the 1.125 GHz grade keeps
# the paths of release 1.0. The grade's clk_core period is its design file's,
# which the constraints read through CFU_DESIGN, and the 1.25 GHz design file
# is written from design.json at the period below (make design-files).
GRADE  ?= 1125
GRADES := 1125 1250
GRADE_PERIOD_NS_1250 := 0.800
GRADE_NAME_1250      := 1.25 GHz

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not a speed grade; the grades are $(GRADES))
endif

ifeq ($(GRADE),1125)
DESIGN_FILE    := design.json
SIGNOFF_CONFIG := signoff/cfu.toml
SIGNOFF_NAME   := cfu
GRADE_BUILD    := build
GRADE_SUFFIX   :=
GRADE_NAME     :=
else
DESIGN_FILE    := design_$(GRADE).json
SIGNOFF_CONFIG := signoff/cfu_$(GRADE).toml
SIGNOFF_NAME   := cfu_$(GRADE)
GRADE_BUILD    := build/$(GRADE)
GRADE_SUFFIX   := _$(GRADE)
GRADE_NAME     := $(GRADE_NAME_$(GRADE))
endif

# Layout settings that only a grade needs, which flow/settings.tcl sources
GRADE_SETTINGS := $(wildcard flow/grade_$(GRADE).tcl)

# The grade's locked limits, which its ECOs keep
LIMITS_FILE := signoff/$(SIGNOFF_NAME).limits.toml

# ==============================================================================
# ECOs
# ==============================================================================

# ECO=1 selects ECO 1 (channel enable) on the grade's released layout. Its RTL
# is the frozen RTL with the ECO's patch applied to a copy in ECO_SOURCE, and
# it has its own design file, sign-off configuration and build folder below
# the grade's. The released layout is built first, with ECO unset, and the
# ECO's stages start from its final database.
#
# ECO=2 selects ECO 2 (fail-safe channel enable), a metal-only change of ECO
# 1's final layout (release 1.2). Its RTL is a copy of its own, with ECO 1's
# patch and then its own applied, so that ECO 1's copy only ever holds ECO 1.
#
# ECO=3 selects ECO 3 (register-block handshakes that either reset returns
# to idle). It runs ECO 1's three stages again on the grade's released layout
# (release 1.0 or 1.1), with the RTL of all three patches, so that its layout
# holds ECO 1, ECO 2 and ECO 3 as one netlist change; its stage files keep
# the names that ECO 1's scripts give them. It needs neither ECO 1's nor
# ECO 2's layout.
ECO ?=
ECOS := 1 2 3
ECO_SOURCE := build/eco$(or $(ECO),1)_src

ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO=$(ECO) is not an ECO; the ECOs are $(ECOS))
endif
ifeq ($(ECO),1)
ECO_PATCH           := eco/eco1_channel_enable.patch
RELEASED_BUILD      := $(GRADE_BUILD)
RELEASED_LAYOUT_DIR := $(GRADE_BUILD)/pnr
RELEASED_SYNTH_NET  := $(GRADE_BUILD)/synth/cfu_synth.v
else ifeq ($(ECO),2)
ECO_PATCH           := eco/eco1_channel_enable.patch eco/eco2_failsafe_enable.patch
RELEASED_BUILD      := $(GRADE_BUILD)/eco1
RELEASED_LAYOUT_DIR := $(GRADE_BUILD)/eco1/pnr
RELEASED_SYNTH_NET  := $(GRADE_BUILD)/eco1/synth/cfu_synth.v
else
ECO_PATCH           := eco/eco1_channel_enable.patch eco/eco2_failsafe_enable.patch eco/eco3_reset_handshakes.patch
RELEASED_BUILD      := $(GRADE_BUILD)
RELEASED_LAYOUT_DIR := $(GRADE_BUILD)/pnr
RELEASED_SYNTH_NET  := $(GRADE_BUILD)/synth/cfu_synth.v
endif
DESIGN_FILE         := $(basename $(DESIGN_FILE))_eco$(ECO).json
SIGNOFF_NAME        := $(SIGNOFF_NAME)_eco$(ECO)
SIGNOFF_CONFIG      := signoff/$(SIGNOFF_NAME).toml
BASE_LAYOUT_DIR     := $(GRADE_BUILD)/pnr
GRADE_BUILD         := $(GRADE_BUILD)/eco$(ECO)
endif

export GRADE
export CFU_DESIGN := $(abspath $(DESIGN_FILE))

design_list  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))$(1)))')
design_value = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))$(1) or "")')

RTL_FILES      := $(call design_list,["files"])
MODEL_FILES    := $(wildcard models/*.sv)
BENCH_FILES    := $(call design_list,["bench"]["files"])
BENCH_TOP      := $(call design_value,["bench"]["top"])
BENCH_WORKLOAD := $(call design_value,["bench"]["plusargs"][0])
BENCH_TIME     := $(call design_value,["bench"].get("timescale"))

SYNTH_DIR       ?= $(GRADE_BUILD)/synth
SYNTH_NET       := $(SYNTH_DIR)/cfu_synth.v
LAYOUT_DIR      ?= $(GRADE_BUILD)/pnr
SDC_FUNC        ?= constraints/cfu_func.sdc
SDC_SHIFT       ?= constraints/cfu_shift.sdc
OFFSET_SCHEDULE ?= doc/clock_offsets$(GRADE_SUFFIX).csv

# The grade's build folder with the links resolved
BUILD_REAL := $(shell mkdir -p $(GRADE_BUILD) && cd $(GRADE_BUILD) && pwd -P)

SIGNOFF_JOBS ?= 8
EARLY_JOBS   ?= 4

.PHONY: all synth early bench signoff-ci signoff signoff-run equiv equiv-place model \
        xcheck scan-sim ci check-place check-floorplan netlist floorplan scan-swap pdn \
        place cts-trial groute cts route eco final gds views FORCE

.DELETE_ON_ERROR:

all: synth

# $(call refresh_stamp,STAMP,FILES,TEXT): the text and the files' digests,
# rewritten only when they differ, so that a step follows content, not dates
refresh_stamp = mkdir -p $(dir $(1)) && \
    { echo "$(3)"; sha256sum $(2); } > $(1).new && \
    { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# $(call run_steps,TARGETS,KEEP_GOING): each target in turn, with its time
run_steps = passed=0; failed=0; \
    for step in $(1); do \
        start=$$(date +%s); \
        if $(MAKE) --no-print-directory $$step; then \
            passed=$$((passed + 1)); verdict=passed; \
        else \
            failed=$$((failed + 1)); verdict=FAILED; \
        fi; \
        echo "step $$step $$verdict in $$(($$(date +%s) - start)) s"; \
        if [ $$failed -gt 0 ] && [ -z "$(2)" ]; then break; fi; \
    done; \
    echo "$$passed passed, $$failed failed"; \
    test $$failed -eq 0

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_STEPS := check-design-files ci-flow ci-early ci-eco

ci:
	@$(call run_steps,$(CI_STEPS),)

# The sign-off command's bench checks beside synthesis and placement, and
# then the early run of this grade beside the other grades' checks, since
# each early run is mostly single-threaded timing sessions
CI_FLOW := synth place check-released-place check-place check-floorplan equiv-place

ci-flow:
	$(MAKE) --no-print-directory -j 2 signoff-ci ci-flow-steps

ci-flow-steps:
	@$(call run_steps,$(CI_FLOW),)

ci-early:
	$(MAKE) --no-print-directory -j 2 early ci-grades

# The faster grades' configurations: lock and design, then the early run on
# the grade's synthesized netlist, which needs no layout, and placement with
# its checks, the release digests among them
ci-grades:
	@for grade in $(filter-out 1125,$(GRADES)); do \
	    $(MAKE) --no-print-directory GRADE=$$grade ci-grade || exit 1; \
	done

ci-grade:
	signoff run $(SIGNOFF_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI_OUT)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory early EARLY_INPUT=$(SYNTH_NET)
	$(MAKE) --no-print-directory place check-released-place check-place check-floorplan equiv-place

# ECO 3 on its patched RTL: the bench, coverage, mutants and faults once, and
# lock and design for each grade's configuration. ECO 1's and ECO 2's own
# configurations and ECO 2's metal-change stages are left out, since ECO 3's
# layout starts from the released layouts and holds both.
ci-eco:
	$(MAKE) --no-print-directory ECO=3 signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench,coverage,mutants,faults
	@for grade in $(filter-out 1125,$(GRADES)); do \
	    $(MAKE) --no-print-directory ECO=3 GRADE=$$grade signoff-ci SIGNOFF_CI_CHECKS=lock,design || exit 1; \
	done

# The faster grades' design files, written from design.json
design-files:
	$(foreach grade,$(filter-out 1125,$(GRADES)),python3 scripts/grade_design.py --base design.json \
	    --period-ns $(GRADE_PERIOD_NS_$(grade)) --out design_$(grade).json &&) true
	$(foreach eco,$(ECOS),$(foreach grade,$(filter-out 1125,$(GRADES)),python3 scripts/grade_design.py \
	    --base design_eco$(eco).json --period-ns $(GRADE_PERIOD_NS_$(grade)) --out design_$(grade)_eco$(eco).json &&)) true

check-design-files:
	$(foreach grade,$(filter-out 1125,$(GRADES)),python3 scripts/grade_design.py --base design.json \
	    --period-ns $(GRADE_PERIOD_NS_$(grade)) --out design_$(grade).json --check &&) true
	$(foreach eco,$(ECOS),$(foreach grade,$(filter-out 1125,$(GRADES)),python3 scripts/grade_design.py \
	    --base design_eco$(eco).json --period-ns $(GRADE_PERIOD_NS_$(grade)) --out design_$(grade)_eco$(eco).json --check &&)) true

.PHONY: ci-flow ci-flow-steps ci-early ci-grades ci-grade ci-eco design-files check-design-files

SIGNOFF_CI_OUT    ?= build/signoff/ci$(GRADE_SUFFIX)$(if $(ECO),_eco$(ECO))
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI_OUT)

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(SYNTH_NET)

SYNTH_INPUTS := $(SYNTH_DIR).inputs

$(SYNTH_INPUTS): FORCE $(RTL_FILES)
	@$(call refresh_stamp,$@,$(RTL_FILES) $(DESIGN_FILE) constraints/cfu_func.sdc tools/synth.tcl,$(QUEUE_DEPTH) $(SYNTH_FLAVOURS))

$(SYNTH_NET): $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	echo $(QUEUE_DEPTH) > $(SYNTH_DIR)/queue_depth
	$(call synth_run,$(SYNTH_DIR),$(QUEUE_DEPTH),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@if $(call synth_sdc_failures,$(SYNTH_DIR)/synth.log); then \
	    echo "FAIL: synthesis could not apply these constraint lines"; rm -f $@; exit 1; fi
	$(call synth_summary,$(SYNTH_DIR)/synth.log)

# The ECO's RTL: a copy of the frozen RTL with the ECO's patches applied
ifneq ($(ECO),)
$(RTL_FILES) &: $(ECO_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCH); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $(RTL_FILES)
endif

eco-rtl: $(RTL_FILES)

.PHONY: eco-rtl

# ==============================================================================
# Simulation
# ==============================================================================

BENCH_SEED ?= 1

# The workload run, the first of the bench's runs
bench: $(RTL_FILES)
	mkdir -p $(GRADE_BUILD)/bench
	$(call sim_run,$(BENCH_TOP),$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES),$(BENCH_WORKLOAD),$(BENCH_SEED),$(BENCH_TIME)) \
	    > $(GRADE_BUILD)/bench/workload.log 2>&1 || (tail -20 $(GRADE_BUILD)/bench/workload.log; exit 1)
	grep "^FIGURE" $(GRADE_BUILD)/bench/workload.log || true
	tail -1 $(GRADE_BUILD)/bench/workload.log | grep -q "^BENCH PASS"

model:
	$(MAKE) -C model

# ==============================================================================
# Layout
# ==============================================================================

LAYOUT_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(SYNTH_NET)) \
    SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
    CLOCK_OFFSETS=$(abspath $(OFFSET_SCHEDULE))

# Stage scripts
1_floorplan.script := flow/floorplan.tcl
2_scan_swap.script := flow/scan_swap.tcl
3_pdn.script       := flow/pdn.tcl
4_place.script     := flow/place.tcl
5_cts_trial.script := flow/cts_trial.tcl
6_groute.script    := flow/groute.tcl
7_cts.script       := flow/cts.tcl
8_route.script     := flow/route.tcl
9_eco.script       := flow/eco.tcl
10_final.script    := flow/finish.tcl

# Stage whose database each stage reads
2_scan_swap.reads  := 1_floorplan
3_pdn.reads        := 2_scan_swap
4_place.reads      := 3_pdn
5_cts_trial.reads  := 4_place
6_groute.reads     := 5_cts_trial
7_cts.reads        := 4_place
8_route.reads      := 7_cts
9_eco.reads        := 8_route
10_final.reads     := 9_eco

# Further files that a stage sources or reads
CLOSING_FILES      := flow/closing.tcl $(SDC_SHIFT) $(OFFSET_SCHEDULE)
4_place.extra      := flow/scan_stitch.tcl
7_cts.extra        := $(CLOSING_FILES)
8_route.extra      := $(CLOSING_FILES)
9_eco.extra        := $(CLOSING_FILES)
10_final.extra     := $(CLOSING_FILES)

# Files that a stage writes beside its database and DEF
4_place.products   := chains
10_final.products  := v spef

# The stages from clock tree synthesis on are wired once their scripts exist.
STAGES        := 1_floorplan 2_scan_swap 3_pdn 4_place 5_cts_trial 6_groute
LATER_STAGES  := 7_cts 8_route 9_eco 10_final
FINAL_STAGE   := 10_final

# An ECO's stages replace the released ones. The first reads the released
# layout's final database and netlist, which a make call without ECO builds.
# ECO 3 runs the same stages.
ifneq ($(filter 1 3,$(ECO)),)
11_eco1_netlist.script   := flow/eco1_netlist.tcl
12_eco1_route.script     := flow/eco1_route.tcl
13_eco1_final.script     := flow/eco1_finish.tcl

12_eco1_route.reads      := 11_eco1_netlist
13_eco1_final.reads      := 12_eco1_route

ECO_FILES                := flow/eco1_common.tcl $(CLOSING_FILES)
11_eco1_netlist.extra    := $(RELEASED_LAYOUT_DIR)/10_final.odb $(RELEASED_LAYOUT_DIR)/10_final.v $(RELEASED_LAYOUT_DIR)/4_place.chains \
    $(RELEASED_SYNTH_NET) $(wildcard scripts/eco_*.py) $(ECO_FILES)
12_eco1_route.extra      := $(ECO_FILES)
13_eco1_final.extra      := $(ECO_FILES)

11_eco1_netlist.products := chains spares.csv
13_eco1_final.products   := v spef

STAGES       :=
LATER_STAGES := 11_eco1_netlist 12_eco1_route 13_eco1_final
FINAL_STAGE  := 13_eco1_final

LAYOUT_ENV += RELEASED_LAYOUT_DIR=$(abspath $(RELEASED_LAYOUT_DIR)) RELEASED_NETLIST=$(abspath $(RELEASED_SYNTH_NET))

$(LAYOUT_DIR)/11_eco1_netlist.inputs: released-layout

released-layout:
	$(MAKE) --no-print-directory ECO= final

.PHONY: released-layout
endif

# ECO 2's stages read release 1.2's final database, ECO 1's final layout,
# which starts them only once its netlist, DEF and GDS equal the release's
# digests. They change connections and wires only.
ifeq ($(ECO),2)
ECO2_MAP                 := eco/eco2_connections_$(GRADE).csv

14_eco2_connect.script   := flow/eco2_connect.tcl
15_eco2_route.script     := flow/eco2_route.tcl
16_eco2_final.script     := flow/eco2_finish.tcl

15_eco2_route.reads      := 14_eco2_connect
16_eco2_final.reads      := 15_eco2_route

ECO_FILES                := flow/eco2_common.tcl flow/eco1_common.tcl $(CLOSING_FILES)
14_eco2_connect.extra    := $(RELEASED_LAYOUT_DIR)/13_eco1_final.odb $(ECO2_MAP) $(ECO_FILES)
15_eco2_route.extra      := $(ECO_FILES)
16_eco2_final.extra      := $(ECO_FILES)

14_eco2_connect.products := spares.csv used.csv
16_eco2_final.products   := v spef

STAGES       :=
LATER_STAGES := 14_eco2_connect 15_eco2_route 16_eco2_final
FINAL_STAGE  := 16_eco2_final

LAYOUT_ENV += RELEASED_LAYOUT_DIR=$(abspath $(RELEASED_LAYOUT_DIR)) RELEASED_NETLIST=$(abspath $(RELEASED_SYNTH_NET)) \
    ECO2_MAP=$(abspath $(ECO2_MAP))

$(LAYOUT_DIR)/14_eco2_connect.inputs: released-layout

released-layout:
	$(MAKE) --no-print-directory ECO=1 final gds
	$(MAKE) --no-print-directory ECO=1 check-eco-release

.PHONY: released-layout
endif

LAYOUT_STAGES := $(STAGES) $(foreach stage,$(LATER_STAGES),$(if $(wildcard $($(stage).script)),$(stage)))
LAYOUT_ENV    += FINAL_STAGE=$(FINAL_STAGE)

stage_database = $(if $(1),$(LAYOUT_DIR)/$(1).odb)
stage_inputs   = $(call stage_database,$($(1).reads)) $($(1).script) flow/settings.tcl \
    $(GRADE_SETTINGS) flow/common.tcl $($(1).extra) $(SYNTH_NET) $(SDC_FUNC) $(DESIGN_FILE)

define layout_stage
$(LAYOUT_DIR)/$(1).inputs: FORCE $(call stage_database,$($(1).reads)) $(SYNTH_NET)
	@$$(call refresh_stamp,$$@,$(call stage_inputs,$(1)))

$(foreach suffix,odb def $($(1).products),$(LAYOUT_DIR)/$(1).$(suffix)) &: $(LAYOUT_DIR)/$(1).inputs
	@echo "layout $(1): $($(1).script), log in $(LAYOUT_DIR)/$(1).log"
	@$$(LAYOUT_ENV) $$(call pnr_run,$($(1).script),$(LAYOUT_DIR)/$(1).log) > /dev/null \
	    || (tail -20 $(LAYOUT_DIR)/$(1).log; exit 1)
endef

define missing_stage
$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def:
	@echo "FAIL: stage $(1) needs $($(1).script), which is not written yet"; exit 1
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))
$(foreach stage,$(filter-out $(LAYOUT_STAGES),$(LATER_STAGES)),$(eval $(call missing_stage,$(stage))))

ifeq ($(ECO),)
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan-swap: $(LAYOUT_DIR)/2_scan_swap.odb
pdn:       $(LAYOUT_DIR)/3_pdn.odb
place:     $(LAYOUT_DIR)/4_place.odb
cts-trial: $(LAYOUT_DIR)/5_cts_trial.odb
groute:    $(LAYOUT_DIR)/6_groute.odb
cts:       $(LAYOUT_DIR)/7_cts.odb
route:     $(LAYOUT_DIR)/8_route.odb
eco:       $(LAYOUT_DIR)/9_eco.odb
else
floorplan scan-swap pdn place cts-trial groute cts route eco:
	@echo "FAIL: $@ is a stage of the released layout; an ECO starts from its final database"; exit 1

eco1-netlist: $(LAYOUT_DIR)/11_eco1_netlist.odb
eco1-route:   $(LAYOUT_DIR)/12_eco1_route.odb
eco2-connect: $(LAYOUT_DIR)/14_eco2_connect.odb
eco2-route:   $(LAYOUT_DIR)/15_eco2_route.odb

.PHONY: eco1-netlist eco1-route eco2-connect eco2-route
endif
final:     $(LAYOUT_DIR)/$(FINAL_STAGE).odb

# Netlist of a stage, and a copy without the ports that equivalence leaves out
netlist_inputs = $(LAYOUT_DIR)/$(1).odb flow/write_netlist.tcl flow/settings.tcl $(GRADE_SETTINGS) flow/common.tcl

define stage_netlist
$(LAYOUT_DIR)/$(1).netlist.inputs: FORCE $(LAYOUT_DIR)/$(1).odb
	@$$(call refresh_stamp,$$@,$(call netlist_inputs,$(1)),$$(EQUIV_REMOVED_PORTS))

$(LAYOUT_DIR)/$(1).v $(LAYOUT_DIR)/$(1).function.v &: $(LAYOUT_DIR)/$(1).netlist.inputs
	@echo "netlist of $(1): $(LAYOUT_DIR)/$(1).v"
	@NETLIST_STAGE=$(1) REMOVED_PORTS="$$(EQUIV_REMOVED_PORTS)" $$(LAYOUT_ENV) \
	    $$(call pnr_run,flow/write_netlist.tcl,$(LAYOUT_DIR)/$(1).netlist.log) > /dev/null \
	    || (tail -20 $(LAYOUT_DIR)/$(1).netlist.log; exit 1)
endef

$(foreach stage,$(STAGES),$(eval $(call stage_netlist,$(stage))))

netlist: $(LAYOUT_DIR)/4_place.v

# ==============================================================================
# Hand-off
# ==============================================================================

# The SRAMs have no GDS in the kit, so they are written as empty cells.
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS       := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_BLACK_BOXES := fakeram7_64x256 fakeregfile_128x64

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/$(FINAL_STAGE).odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(LAYOUT_DIR)/$(FINAL_STAGE).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --black-box ,$(GDS_BLACK_BOXES)) --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	    || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)

# Abstract, timing models, netlist, parasitics and constraints of the final
# layout in VIEWS_DIR, each read back by the tool that takes it. Each corner's
# model is written in a session of its own, and the constraints in one more.
VIEWS_DIR    ?= $(GRADE_BUILD)/views
VIEW_CORNERS ?= SS TT FF
VIEW_CHECKS  := $(VIEWS_DIR)/check
VIEW_ENV      = VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(LAYOUT_ENV)

views: gds
	@$(MAKE) --no-print-directory views-write
	@$(MAKE) --no-print-directory views-check

# $(call view_session,SCRIPT,LOG,SETTINGS)
view_session = $(3) $(VIEW_ENV) $(call pnr_run,$(1),$(2)) > /dev/null || { tail -20 $(2); exit 1; }

views-write:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	    $(call view_session,flow/views.tcl,$(LAYOUT_DIR)/views_$$corner.log,VIEW_CORNER=$$corner); \
	    cp -L $(LAYOUT_DIR)/$(FINAL_STAGE).$$corner.spef $(VIEWS_DIR)/cfu_$$corner.spef; \
	done
	$(call view_session,flow/views.tcl,$(LAYOUT_DIR)/views_constraints.log,VIEW_WRITES=constraints)
	rm -rf $(VIEWS_DIR)/work

# The router links the netlist and the abstract, and the timer reads the
# models, SPEF and SDC. The models' port arcs are compared with flat timing.
views-check:
	rm -rf $(VIEW_CHECKS) && mkdir -p $(VIEW_CHECKS)
	for corner in $(VIEW_CORNERS); do \
	    for reader in netlist model; do \
	        $(call view_session,scripts/read_views.tcl,$(VIEW_CHECKS)/read_$${reader}_$$corner.log,VIEW_CORNER=$$corner VIEW_READER=$$reader); \
	    done; \
	done
	@if $(call pnr_unmatched,$(VIEW_CHECKS)/read_*.log); then \
	    echo "FAIL: the hand-off SDC names objects that do not exist"; exit 1; fi
	python3 scripts/compare_views.py --report $(VIEWS_DIR)/readback.txt --final-log $(LAYOUT_DIR)/$(FINAL_STAGE).log \
	    --sdc $(VIEWS_DIR)/cfu_func.sdc --sdc $(VIEWS_DIR)/cfu_shift.sdc \
	    $(foreach corner,$(VIEW_CORNERS),--pair $(corner) $(VIEW_CHECKS)/flat_$(corner).csv $(VIEW_CHECKS)/model_$(corner).csv \
	        --timing $(VIEW_CHECKS)/timing_$(corner).csv \
	        --notes $(VIEW_CHECKS)/read_netlist_$(corner).txt --notes $(VIEW_CHECKS)/read_model_$(corner).txt) \
	    > /dev/null || { cat $(VIEWS_DIR)/readback.txt; exit 1; }
	tail -1 $(VIEWS_DIR)/readback.txt

.PHONY: views-write views-check

# Picture of the routed layout for the README and the plan: the SRAMs, the
# cells coloured by unit and the clk_core tree
PICTURE    := doc/images/cfu_floorplan$(GRADE_SUFFIX)$(if $(ECO),_eco$(ECO)).png
PYTHON_KIT ?= $(or $(PYTHON_EXE),python3)

picture: $(LAYOUT_DIR)/$(FINAL_STAGE).odb scripts/floorplan_picture.py
	mkdir -p $(dir $(PICTURE))
	$(PYTHON_KIT) scripts/floorplan_picture.py --def $(LAYOUT_DIR)/$(FINAL_STAGE).def --lef $(GDS_LEFS) \
	    $(addprefix --spares ,$(SPARE_LIST)) $(addprefix --used-spares ,$(USED_SPARES)) --png $(PICTURE) > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture.log; exit 1)

.PHONY: picture

# The spare cells of an ECO's layout with their places, kept in doc/ for the
# metal-only changes that may follow
SPARE_DOC := doc/spare_cells$(GRADE_SUFFIX)_eco$(ECO).csv

spares: $(LAYOUT_DIR)/$(FINAL_STAGE).odb scripts/spare_cells.py
	@test -n "$(ECO)" || { echo "FAIL: spare cells belong to an ECO; give ECO=1, 2 or 3"; exit 1; }
	python3 scripts/spare_cells.py --list $(SPARE_LIST) --def $(LAYOUT_DIR)/$(FINAL_STAGE).def --out $(SPARE_DOC) \
	    --title "Spare cells of ECO $(ECO)$(if $(GRADE_NAME), at $(GRADE_NAME)), at their places in the final layout; written by make spares" \
	    $(addprefix --used ,$(USED_SPARES))

.PHONY: spares

# ==============================================================================
# Equivalence
# ==============================================================================

# The checker refuses links in its paths and inputs in its working folder, so
# it runs in the real build folder with its inputs one level below.
EQUIV_DIR           ?= $(BUILD_REAL)/equiv
EQUIV_PLACE_DIR     ?= $(BUILD_REAL)/equiv_place
EQUIV_PLACE_NETLIST ?= $(LAYOUT_DIR)/4_place.function.v

# The chains end on scan_out, which the RTL ties low, so the placed netlist is
# compared without it.
EQUIV_REMOVED_PORTS := scan_out

# $(call equivalence,DIR,NETLIST,JOB,REMOVED_PORTS)
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(call reference_run,$(1)/in/ref.v,$$(cat $(SYNTH_DIR)/queue_depth),$(RTL_FILES),$(4)) \
    > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
cp $(2) $(1)/in/cfu.v
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
$(call equiv_job,$(1),$(3))
$(call equiv_run,$(1)) || (tail -30 $(1)/equivalence.log; exit 1)
tail -1 $(1)/equivalence.log
endef

equiv: $(SYNTH_NET)
	$(call equivalence,$(EQUIV_DIR),$(SYNTH_NET),,)

equiv-place: $(EQUIV_PLACE_NETLIST) $(SYNTH_NET)
	$(call equivalence,$(EQUIV_PLACE_DIR),$(EQUIV_PLACE_NETLIST),tools/equiv_place.yaml,$(EQUIV_REMOVED_PORTS))

# ==============================================================================
# Own checks
# ==============================================================================

# Constraints, endpoints, macros and supplies of the placed design. The timer
# only warns of SDC names that match nothing, so its log is searched for them.
CHECK_STAGE := $(if $(ECO),$(firstword $(LATER_STAGES)),4_place)

check-place: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	@CHECK_STAGE=$(CHECK_STAGE) SPARE_LIST=$(if $(SPARE_LIST),$(abspath $(SPARE_LIST))) $(LAYOUT_ENV) $(call pnr_run,flow/check_place.tcl,$(LAYOUT_DIR)/check_place.log) > /dev/null; \
	    status=$$?; \
	    grep -E "^(FAIL|PASS)" $(LAYOUT_DIR)/check_place.log; \
	    if $(call pnr_unmatched,$(LAYOUT_DIR)/check_place.log); then \
	        echo "FAIL: constraints name objects that do not exist ($(SDC_FUNC))"; status=1; \
	    fi; \
	    exit $$status

# Outline, macros, pins, chains and routing layers against the floorplan. An
# ECO's final layout is held to the released floorplan, with its spare
# flip-flops off the chains.
ifeq ($(ECO),)
FLOORPLAN_DEF := $(LAYOUT_DIR)/2_scan_swap.def
CHECKED_DEF   := $(LAYOUT_DIR)/4_place.def
SPARE_LIST    :=
USED_SPARES   :=
else ifneq ($(filter 1 3,$(ECO)),)
FLOORPLAN_DEF := $(RELEASED_LAYOUT_DIR)/2_scan_swap.def
CHECKED_DEF   := $(LAYOUT_DIR)/$(FINAL_STAGE).def
SPARE_LIST    := $(LAYOUT_DIR)/11_eco1_netlist.spares.csv
USED_SPARES   :=
else
FLOORPLAN_DEF := $(BASE_LAYOUT_DIR)/2_scan_swap.def
CHECKED_DEF   := $(LAYOUT_DIR)/$(FINAL_STAGE).def
SPARE_LIST    := $(LAYOUT_DIR)/14_eco2_connect.spares.csv
USED_SPARES   := $(LAYOUT_DIR)/14_eco2_connect.used.csv
endif

check-floorplan: $(FLOORPLAN_DEF) $(CHECKED_DEF) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) \
	    --placed $(CHECKED_DEF) $(addprefix --settings ,flow/settings.tcl $(GRADE_SETTINGS)) \
	    $(addprefix --spares ,$(SPARE_LIST)) --limits $(LIMITS_FILE) > $(LAYOUT_DIR)/check_floorplan.log \
	    || (grep -v "^pass" $(LAYOUT_DIR)/check_floorplan.log; exit 1)
	tail -1 $(LAYOUT_DIR)/check_floorplan.log

# The kit models its cells in RVT only. The LVT and SLVT cells have the same
# functions, so netlists are simulated with the RVT models under their names.
CELL_DIR    := build/cells
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(CELL_DIR)/done: $(CELL_MODELS)
	test -n "$(CELL_MODELS)"
	rm -rf $(CELL_DIR) && mkdir -p $(CELL_DIR)
	for model in $(CELL_MODELS); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(CELL_DIR)/$$name.v; \
	    for flavour in L SL; do \
	        sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1'$$flavour'/' $$model \
	            | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	            > $(CELL_DIR)/$${name}_$$flavour.v; \
	    done; \
	done
	touch $@

# An ECO's own runs, which sign-off takes only into coverage and mutants, on
# the patched RTL and on the ECO's final netlist, each with the grade's
# clk_core period as sign-off gives it
ECO_BENCH_DIR    := $(GRADE_BUILD)/bench
ECO_BENCH_PERIOD := +period_ns=$(call design_value,["clocks"][0]["period_ns"])

# $(call eco_bench_runs,NAME,RUN): each run of every extra bench block, failing
# on a run that does not end with BENCH PASS
define eco_bench_runs
@test -n "$(ECO)" || { echo "FAIL: the ECO's runs need ECO=1, 2 or 3"; exit 1; }
mkdir -p $(ECO_BENCH_DIR)
python3 -c 'import tomllib; print("\n".join(run for block in tomllib.load(open("signoff/cfu_eco$(ECO)_block.toml", "rb"))["extra_bench"] for run in block["plusargs"]))' \
    > $(ECO_BENCH_DIR)/$(1).runs
@test -s $(ECO_BENCH_DIR)/$(1).runs || { echo "FAIL: no ECO runs listed"; exit 1; }
@failed=0; index=0; \
while read -r plusargs; do \
    index=$$((index + 1)); log=$(ECO_BENCH_DIR)/$(1)_$$index.log; \
    if $(2) > $$log 2>&1 && tail -1 $$log | grep -q "^BENCH PASS"; then \
        echo "pass  $$plusargs"; \
    else \
        echo "FAIL  $$plusargs, see $$log"; failed=$$((failed + 1)); \
    fi; \
done < $(ECO_BENCH_DIR)/$(1).runs; \
echo "$(1): $$index runs, $$failed failed"; test $$failed -eq 0 -a $$index -gt 0
endef

eco-bench: $(RTL_FILES)
	$(call eco_bench_runs,rtl,$(call sim_run,$(BENCH_TOP),$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES),$$plusargs $(ECO_BENCH_PERIOD),$(BENCH_SEED),$(BENCH_TIME)))

eco-bench-netlist: $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(CELL_DIR)/done
	$(call eco_bench_runs,netlist,$(call gate_sim_run,$(BENCH_TOP),$(MODEL_FILES) $(LAYOUT_DIR)/$(FINAL_STAGE).v $(BENCH_FILES),$$plusargs $(ECO_BENCH_PERIOD)))

.PHONY: eco-bench eco-bench-netlist

# No control output may be unknown after reset, in the RTL or in the netlist.
XCHECK_DIR     := $(GRADE_BUILD)/xcheck
XCHECK_BENCH   := tests/cases/xcheck/cfu_xcheck_tb.sv
XCHECK_NETLIST ?= $(SYNTH_NET)

xcheck: $(XCHECK_NETLIST) $(CELL_DIR)/done
	mkdir -p $(XCHECK_DIR)
	$(call sim_run,cfu_xcheck_tb,$(RTL_FILES) $(MODEL_FILES) $(XCHECK_BENCH),,1,1ns/1ps) \
	    > $(XCHECK_DIR)/rtl.log 2>&1 || (tail -20 $(XCHECK_DIR)/rtl.log; exit 1)
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/rtl.log
	$(call gate_sim_run,cfu_xcheck_tb,$(MODEL_FILES) $(XCHECK_NETLIST) $(XCHECK_BENCH)) \
	    > $(XCHECK_DIR)/netlist.log 2>&1 || (tail -20 $(XCHECK_DIR)/netlist.log; exit 1)
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/netlist.log
	grep -H "unknown samples" $(XCHECK_DIR)/rtl.log $(XCHECK_DIR)/netlist.log

# Every chain of the placed layout shifts a pattern from scan_in to scan_out.
SCAN_DIR     := $(GRADE_BUILD)/scan
SCAN_STAGE   ?= $(if $(ECO),$(FINAL_STAGE),4_place)
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS  := $(if $(filter 2,$(ECO)),$(RELEASED_LAYOUT_DIR),$(LAYOUT_DIR))/$(if $(ECO),11_eco1_netlist,4_place).chains
SCAN_BENCH   := tests/cases/scan/cfu_scan_tb.sv

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_DIR)/done
	mkdir -p $(SCAN_DIR)
	awk '!/^#/ {count[$$1]++} END {for (c = 0; c < 20; c++) printf "+length%d=%d ", c, count[c]}' \
	    $(SCAN_CHAINS) > $(SCAN_DIR)/lengths
	$(call gate_sim_run,cfu_scan_tb,$(MODEL_FILES) $(SCAN_NETLIST) $(SCAN_BENCH),$$(cat $(SCAN_DIR)/lengths)) \
	    > $(SCAN_DIR)/shift.log 2>&1 || (grep -E "wrong|FAIL" $(SCAN_DIR)/shift.log | grep -v " 0 wrong"; exit 1)
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log
	grep -c " 0 wrong" $(SCAN_DIR)/shift.log

# Clock arrival at the registers and SRAM clock pins of the final layout, and
# the worst paths at the SRAM clock pins
OWN_DIR       := $(GRADE_BUILD)/own
CLOCK_CORNERS ?= SS FF
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(OWN_DIR)/clock_latency_$(corner).csv)
CLOCK_PATHS   := $(foreach corner,$(CLOCK_CORNERS),$(OWN_DIR)/clock_paths_$(corner).csv)

$(OWN_DIR)/clock_latency_%.csv $(OWN_DIR)/clock_paths_%.csv: $(LAYOUT_DIR)/$(FINAL_STAGE).odb scripts/clock_report.tcl
	mkdir -p $(OWN_DIR)
	CORNER=$* OUT=$(abspath $(OWN_DIR)/clock_latency_$*.csv) PATHS=$(abspath $(OWN_DIR)/clock_paths_$*.csv) $(LAYOUT_ENV) \
	    $(call pnr_run,scripts/clock_report.tcl,$(OWN_DIR)/clock_report_$*.log) > /dev/null \
	    || (tail -20 $(OWN_DIR)/clock_report_$*.log; exit 1)

# Insertion and offsets at the slow corner, skew at each, against the schedule
CLOCK_CHECKS := check-insertion check-skew check-offsets

$(CLOCK_CHECKS): check-%: $(CLOCK_REPORTS) scripts/check_clock.py $(OFFSET_SCHEDULE)
	python3 scripts/check_clock.py $* $(addprefix --latency ,$(CLOCK_REPORTS)) --schedule $(OFFSET_SCHEDULE) \
	    $(if $(filter offsets,$*),--achieved $(OWN_DIR)/clock_offsets_achieved.csv)

# The schedule's tables in the plan, from the clock reports of the final
# layout. LAYOUT_RUN names the run that made that layout.
LAYOUT_RUN_1125 := 009
LAYOUT_RUN_1250 := 015
LAYOUT_RUN      ?= $(LAYOUT_RUN_$(GRADE))
SCHEDULE_DOC  := doc/plan.rst

schedule: check-offsets $(CLOCK_PATHS) scripts/clock_schedule.py
	python3 scripts/clock_schedule.py write --schedule $(OFFSET_SCHEDULE) --doc $(SCHEDULE_DOC) \
	    --achieved $(OWN_DIR)/clock_offsets_achieved.csv $(addprefix --latency ,$(CLOCK_REPORTS)) \
	    $(addprefix --paths ,$(CLOCK_PATHS)) --run "run $(LAYOUT_RUN)" --grade "$(GRADE_NAME)"

check-schedule:
	python3 scripts/clock_schedule.py check --schedule $(OFFSET_SCHEDULE) --doc $(SCHEDULE_DOC) --grade "$(GRADE_NAME)"

# Each own check on a bad input of its own, where it must fail with exit 1
# (a missed offset, a changed schedule, a Liberty model off the flat timing,
# an SDC that sources another file, feed points of the other bump phase)
expect_failure = python3 $(1); status=$$?; \
    if [ $$status -eq 1 ]; then echo "failed as it should"; else echo "FAIL: exit $$status, not 1"; exit 1; fi

check-bad-inputs:
	@$(call expect_failure,scripts/check_clock.py offsets --latency tests/cases/clock_offsets_missed.csv \
	    --schedule $(OFFSET_SCHEDULE))
	@$(call expect_failure,scripts/clock_schedule.py check --schedule tests/cases/clock_offsets_changed.csv \
	    --doc $(SCHEDULE_DOC))
	@$(call expect_failure,scripts/compare_views.py --pair SS tests/cases/port_arcs_flat.csv \
	    tests/cases/port_arcs_model_off.csv --report /dev/null)
	@$(call expect_failure,scripts/compare_views.py --sdc tests/cases/sdc_sourcing.sdc \
	    --pair SS tests/cases/port_arcs_flat.csv tests/cases/port_arcs_flat.csv --report /dev/null)
	@$(MAKE) --no-print-directory check-power-sources POWER_SOURCES=tests/cases/power_sources_phase1.toml \
	    > /dev/null 2>&1 && { echo "FAIL: moved feed points passed"; exit 1; } || echo "failed as it should"
	@$(call expect_failure,scripts/def_digest.py check --digest $(RELEASED_DIGESTS) \
	    --file final.def=tests/cases/released_def_changed.def)
	@$(call expect_failure,scripts/grade_design.py --base design.json --period-ns 0.750 \
	    --out design_1250.json --check)
	@$(call expect_failure,scripts/check_floorplan.py --floorplan build/pnr/2_scan_swap.def \
	    --placed build/pnr/4_place.def --spares tests/cases/spares_on_chain.csv > /dev/null)
	$(if $(filter 1 3,$(ECO)),@$(MAKE) --no-print-directory check-eco-connection)
	$(if $(filter 2,$(ECO)),@$(MAKE) --no-print-directory check-mask-layers-fault)

# The ECO netlist stage's connection check, read from its script, passes the
# stage's database and fails it with an open spare input and a second driver
# on a tie net (tests/eco1_connection_fault.tcl). The layout is taken as it
# stands and never rebuilt here.
check-eco-connection: tests/eco1_connection_fault.tcl
	@test -f $(LAYOUT_DIR)/11_eco1_netlist.odb || { echo "FAIL: no ECO netlist stage in $(LAYOUT_DIR)"; exit 1; }
	mkdir -p $(OWN_DIR)
	$(LAYOUT_ENV) $(call pnr_run,tests/eco1_connection_fault.tcl,$(OWN_DIR)/eco1_connection_fault.log) > /dev/null \
	    || { grep -E "^(test|eco|FAIL)" $(OWN_DIR)/eco1_connection_fault.log; echo "FAIL: see $(OWN_DIR)/eco1_connection_fault.log"; exit 1; }
	@grep -E "^(test|eco)" $(OWN_DIR)/eco1_connection_fault.log
	@echo "failed as it should"

# Setup endpoints of a final layout by path class at SS, under CLASS_SLACK_PS.
# The grade's period applies, so that GRADE=1250 LAYOUT_DIR=build/pnr times
# the 1.125 GHz layout at 800 ps. The layout is taken as it stands and never
# rebuilt here, since another grade's inputs would rebuild it.
CLASS_SLACK_PS ?= 0
CLASS_REPORT   ?= $(OWN_DIR)/path_classes

path-classes: scripts/path_classes.tcl
	@test -f $(LAYOUT_DIR)/$(FINAL_STAGE).def || { echo "FAIL: no final layout in $(LAYOUT_DIR)"; exit 1; }
	mkdir -p $(dir $(CLASS_REPORT))
	SLACK_MAX=$(CLASS_SLACK_PS) OUT=$(abspath $(CLASS_REPORT).csv) REPORT=$(abspath $(CLASS_REPORT).txt) $(LAYOUT_ENV) \
	    $(call pnr_run,scripts/path_classes.tcl,$(CLASS_REPORT).log) > /dev/null \
	    || (tail -20 $(CLASS_REPORT).log; exit 1)
	cat $(CLASS_REPORT).txt

.PHONY: path-classes

# The clock path to one register, stage by stage, at one corner, from the
# final layout as it stands (never rebuilt here)
TRACE_CORNER ?= SS
TRACE_OUT    ?= $(OWN_DIR)/clock_trace_$(TRACE_CORNER).txt

clock-trace: scripts/clock_trace.tcl
	@test -n "$(TRACE_REGISTER)" || { echo "FAIL: give TRACE_REGISTER"; exit 1; }
	@test -f $(LAYOUT_DIR)/$(FINAL_STAGE).def || { echo "FAIL: no final layout in $(LAYOUT_DIR)"; exit 1; }
	mkdir -p $(dir $(TRACE_OUT))
	CORNER=$(TRACE_CORNER) TRACE_REGISTER='$(TRACE_REGISTER)' OUT=$(abspath $(TRACE_OUT)) $(LAYOUT_ENV) \
	    $(call pnr_run,scripts/clock_trace.tcl,$(basename $(TRACE_OUT)).log) > /dev/null \
	    || (tail -20 $(basename $(TRACE_OUT)).log; exit 1)
	@grep "clock trace:" $(basename $(TRACE_OUT)).log

.PHONY: clock-trace

# Hold-buffer area and SLVT share of the final layout
CELL_CHECKS := check-hold-buffers check-slvt

$(CELL_CHECKS): check-%: $(LAYOUT_DIR)/$(FINAL_STAGE).odb scripts/check_cells.py
	python3 scripts/check_cells.py $(subst -,_,$*) --def $(LAYOUT_DIR)/$(FINAL_STAGE).def

# Both shares at each stage that has been built, without rebuilding any
cell-shares:
	@for stage in 4_place 7_cts 8_route 9_eco 10_final 11_eco1_netlist 12_eco1_route 13_eco1_final 14_eco2_connect \
	        15_eco2_route 16_eco2_final; do \
	    test -f $(LAYOUT_DIR)/$$stage.def || continue; \
	    for check in hold_buffers slvt; do \
	        echo "$$stage $$(python3 scripts/check_cells.py $$check --def $(LAYOUT_DIR)/$$stage.def | tail -2 | head -1)"; \
	    done; \
	done

# The feed points that sign-off reads, against those of the final layout's
# straps under the die's bump pads
POWER_SOURCES ?= signoff/power_sources.toml

check-power-sources: $(LAYOUT_DIR)/$(FINAL_STAGE).odb scripts/power_sources.py
	mkdir -p $(OWN_DIR)
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def -o $(OWN_DIR)/power_sources.toml
	sed 1d $(POWER_SOURCES) > $(OWN_DIR)/power_sources.given
	sed 1d $(OWN_DIR)/power_sources.toml | cmp -s - $(OWN_DIR)/power_sources.given \
	    || { echo "FAIL: $(POWER_SOURCES) differs from the feed points of $(LAYOUT_DIR)/final.def"; exit 1; }
	@echo "pass: $(POWER_SOURCES) matches the final layout"

.PHONY: $(CLOCK_CHECKS) $(CELL_CHECKS) cell-shares schedule check-schedule check-bad-inputs check-eco-connection \
    check-power-sources

# ==============================================================================
# Sign-off
# ==============================================================================

# Constraints and taps of the placed layout
EARLY_INPUT ?= $(LAYOUT_DIR)/4_place.def
EARLY_OUT   ?= build/signoff/$(SIGNOFF_NAME).early

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(EARLY_JOBS) --out $(EARLY_OUT)

# Each grade's netlist, placed DEF and final DEF equal those of its release
# (a DEF apart from its header), so that its recorded figures still hold:
# release 1.0 for the 1.125 GHz grade, release 1.1 for the 1.25 GHz grade.
# CI checks the first two, make signoff the last.
RELEASED_DIGESTS_1125 := runs/release_1.0.sha256
RELEASED_DIGESTS_1250 := runs/release_1.1.sha256
RELEASED_DIGESTS      := $(RELEASED_DIGESTS_$(GRADE))

check-released-place: $(SYNTH_NET) $(LAYOUT_DIR)/4_place.odb scripts/def_digest.py
	python3 scripts/def_digest.py check --digest $(RELEASED_DIGESTS) \
	    --file cfu_synth.v=$(SYNTH_NET) --file 4_place.def=$(LAYOUT_DIR)/4_place.def

# An ECO's start, the released layout, is held to the release's digest too.
ifeq ($(ECO),)
check-released-def: $(LAYOUT_DIR)/10_final.odb scripts/def_digest.py
	python3 scripts/def_digest.py check --digest $(RELEASED_DIGESTS) --file final.def=$(LAYOUT_DIR)/final.def
else ifneq ($(filter 1 3,$(ECO)),)
check-released-def: released-layout scripts/def_digest.py
	python3 scripts/def_digest.py check --digest $(RELEASED_DIGESTS) --file final.def=$(RELEASED_LAYOUT_DIR)/final.def
else
check-released-def: released-layout
endif

# Release 1.2, ECO 1's layout of each grade, is held to the digests of its
# netlists, final DEF and GDS layers, taken from the release runs. ECO 2
# starts only from a rebuild that matches every one.
RELEASE_1_2_DIGESTS := runs/release_1.2_$(GRADE).sha256
RELEASE_1_2_LAYERS  := runs/release_1.2_$(GRADE).gds_layers

ifeq ($(ECO),1)
check-eco-release: $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(LAYOUT_DIR)/final.gds scripts/def_digest.py scripts/gds_layers.py
	python3 scripts/def_digest.py check --digest $(RELEASE_1_2_DIGESTS) --file cfu_synth.v=$(SYNTH_NET) \
	    --file 13_eco1_final.v=$(LAYOUT_DIR)/13_eco1_final.v --file final.def=$(LAYOUT_DIR)/final.def
	$(PYTHON_KIT) scripts/gds_layers.py check --gds $(LAYOUT_DIR)/final.gds --digest $(RELEASE_1_2_LAYERS) \
	    > $(LAYOUT_DIR)/release_1.2_layers.txt || { grep -v "^pass" $(LAYOUT_DIR)/release_1.2_layers.txt; exit 1; }
	tail -1 $(LAYOUT_DIR)/release_1.2_layers.txt
else
check-eco-release:
	@echo "FAIL: release 1.2 is ECO 1's layout; give ECO=1"; exit 1
endif

# The mask layers that ECO 2 changed, against release 1.2's layer digests.
# A base layer that differs fails, since the 1.3 metal masks must land on
# the 1.2 wafers.
MASK_REPORT := $(OWN_DIR)/mask_layers.txt

check-mask-layers: $(LAYOUT_DIR)/final.gds scripts/gds_layers.py
	@test "$(ECO)" = 2 || { echo "FAIL: the mask comparison is ECO 2's; give ECO=2"; exit 1; }
	mkdir -p $(OWN_DIR)
	$(PYTHON_KIT) scripts/gds_layers.py compare --gds $(LAYOUT_DIR)/final.gds --digest $(RELEASE_1_2_LAYERS) \
	    --report $(MASK_REPORT) > /dev/null || { grep -E "^FAIL|layers read" $(MASK_REPORT); exit 1; }
	tail -1 $(MASK_REPORT)

# Setup and hold through the used spares, and slew and load of each changed
# net, at SS and FF in functional mode, from the final database
ECO2_REPORT := $(OWN_DIR)/eco2_report.txt

eco2-report: $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/eco2_report.tcl
	@test "$(ECO)" = 2 || { echo "FAIL: the ECO net report is ECO 2's; give ECO=2"; exit 1; }
	mkdir -p $(OWN_DIR)
	@$(LAYOUT_ENV) $(call pnr_run,flow/eco2_report.tcl,$(ECO2_REPORT)) > /dev/null || (tail -20 $(ECO2_REPORT); exit 1)
	grep -E "^eco2_report (func|shift|net|clock)" $(ECO2_REPORT)

.PHONY: eco2-report

# The comparison on release 1.2's GDS with one cell moved by a site, where
# it must fail on the base layers
check-mask-layers-fault: tests/gds_cell_moved.py scripts/gds_layers.py
	@test "$(ECO)" = 2 || { echo "FAIL: the mask comparison is ECO 2's; give ECO=2"; exit 1; }
	@test -f $(RELEASED_LAYOUT_DIR)/final.gds || { echo "FAIL: no release 1.2 GDS in $(RELEASED_LAYOUT_DIR)"; exit 1; }
	mkdir -p $(OWN_DIR)
	$(PYTHON_KIT) tests/gds_cell_moved.py --gds $(RELEASED_LAYOUT_DIR)/final.gds --out $(OWN_DIR)/cell_moved.gds
	@$(PYTHON_KIT) scripts/gds_layers.py compare --gds $(OWN_DIR)/cell_moved.gds --digest $(RELEASE_1_2_LAYERS) \
	    > $(OWN_DIR)/cell_moved.txt; status=$$?; grep -E "^FAIL|layers read" $(OWN_DIR)/cell_moved.txt; \
	    if [ $$status -eq 1 ]; then echo "failed as it should"; else echo "FAIL: exit $$status, not 1"; exit 1; fi

.PHONY: check-eco-release check-mask-layers check-mask-layers-fault

.PHONY: check-released-place check-released-def signoff-steps

OWN_CHECKS := check-place check-floorplan xcheck scan-sim $(CLOCK_CHECKS) $(CELL_CHECKS) check-schedule \
    check-power-sources check-released-def $(if $(ECO),eco-bench eco-bench-netlist) \
    $(if $(filter 1,$(ECO)),check-eco-release) $(if $(filter 2,$(ECO)),check-mask-layers)

# The whole chain to GDS, the sign-off command and the own checks, which all
# run even where one fails
signoff: final gds views
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@$(call run_steps,signoff-run $(OWN_CHECKS),keep-going)

# RECORD=1 writes the run's figures to runs/signoff.csv, for later runs to
# compare with. RELEASE=1 applies the release bars and compares with that
# record, so the command refuses the two in one run.
signoff-run: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)
