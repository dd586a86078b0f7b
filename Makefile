SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# SETTINGS
CHUNK_BYTES ?= 8
SYNTH_VT ?= RVT LVT
# Chains and priority choices that the RTL writes bit by bit are rebuilt as
# trees, at high effort. On the first complete partition this took the worst
# path from 1.5 ns late to 0.12 ns late.
SYNTH_OPTIONS ?= -rebuild "chains choices" -effort high
BUILD ?= build
REAL_BUILD := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
ifeq ($(REAL_BUILD),)
$(error $(BUILD) does not lead to a folder)
endif

# LIBRARIES
# Synthesis reads the slow corner of its flavours, standard cells first,
# because the first library sets the units. The equivalence check reads every
# flavour, as the layout may swap in SLVT cells.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,$(1), \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(KIT_LIB)/fakeram_256x64.lib \
	$(KIT_LIB)/fakeregfile_128x64.lib \
	$(KIT_LIB)/fakeregfile_32x46.lib
LIBERTY := $(call kit_liberty,$(SYNTH_VT))
EQUIV_LIBERTY := $(call kit_liberty,RVT LVT SLVT)

# SOURCES
# Each level's RTL is listed once, in its design file, for sign-off and here.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
LANE_RTL := $(call design_files,shr_lane)
TOP_RTL := $(call design_files,shr_top)
ifeq ($(and $(LANE_RTL),$(TOP_RTL)),)
$(error designs/shr_lane.json or designs/shr_top.json gives no files)
endif
LANE_SDC := constraints/shr_lane_func.sdc
LANE_SDC_FILES := $(LANE_SDC) constraints/shr_lane_shift.sdc constraints/shr_lane_io.sdc
TOP_SDC := constraints/shr_top_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/shr_top_shift.sdc constraints/shr_top_io.sdc
HOOKS := $(sort $(wildcard tools/hooks/*.tcl))
# The view writer's hooks stand apart, so that only the views are redone
# when they change.
VIEW_HOOKS := $(sort $(wildcard tools/views/*.tcl))

# CONTENT HASHES
# A stage's inputs file is rewritten only when the content of its inputs or
# its settings change, so a stage is redone by content and not by date. A
# missing input stops the hash, and with it the stage.
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "settings: $(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call need,FILES,STAGE) stops with a message while a stage script is missing.
need = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(2): $(file) is not written yet)))

.PHONY: FORCE
FORCE:

# SYNTHESIS
LANE := $(BUILD)/shr_lane
TOP := $(BUILD)/shr_top
LANE_SYNTH := $(BUILD)/synth/shr_lane
TOP_SYNTH := $(BUILD)/synth/shr_top
LANE_VIEW := $(BUILD)/shr_lane/shr_lane_SS.lib
TOP_PARAMETERS = $(if $(shell grep -s -l CHUNK_BYTES rtl/shr_top.sv),CHUNK_BYTES=$(CHUNK_BYTES))

$(LANE_SYNTH)/inputs: FORCE
	$(call inputs_hash,$(LANE_RTL) $(LANE_SDC_FILES) tools/synth.tcl tools/synthesis.mk,CHUNK_BYTES=$(CHUNK_BYTES) $(SYNTH_OPTIONS) $(LIBERTY))

# The sources are copied before synthesis and the equivalence check reads the
# same copies, so an edit made during a run cannot set the two apart.
LANE_COPY := $(addprefix $(LANE_SYNTH)/rtl/,$(notdir $(LANE_RTL)))

$(LANE)/synth.v: $(LANE_SYNTH)/inputs
	@mkdir -p $(@D)
	rm -rf $(LANE_SYNTH)/rtl
	mkdir -p $(LANE_SYNTH)/rtl
	cp $(LANE_RTL) $(LANE_SYNTH)/rtl/
	$(call synthesize,shr_lane,$(LANE_SYNTH),$@,$(LANE_SDC),$(LANE_COPY),-parameters CHUNK_BYTES=$(CHUNK_BYTES) $(SYNTH_OPTIONS))

# The partition is a hardened block, so the top reads it as a black box with
# the slow view of the current partition layout. TOP_BLOCK_VIEW= leaves the
# view out, for a first count before the partition is laid out.
TOP_BLOCK_VIEW ?= $(LANE_VIEW)

TOP_COPY := $(addprefix $(TOP_SYNTH)/rtl/,$(notdir $(TOP_RTL)))

$(TOP_SYNTH)/inputs: $(TOP_BLOCK_VIEW) FORCE
	$(call inputs_hash,$(TOP_RTL) $(TOP_SDC_FILES) $(TOP_BLOCK_VIEW) tools/synth.tcl tools/synthesis.mk,$(TOP_PARAMETERS) $(SYNTH_OPTIONS) $(LIBERTY))

$(TOP)/synth.v: $(TOP_SYNTH)/inputs
	@mkdir -p $(@D)
	rm -rf $(TOP_SYNTH)/rtl
	mkdir -p $(TOP_SYNTH)/rtl
	cp $(TOP_RTL) $(TOP_SYNTH)/rtl/
	$(call synthesize,shr_top,$(TOP_SYNTH),$@,$(TOP_SDC),$(TOP_COPY),-blackboxes shr_lane -parameters "$(TOP_PARAMETERS)" -blocks "$(TOP_BLOCK_VIEW)" $(SYNTH_OPTIONS))

# A trial at another chunk width, apart from the main netlist:
# make synth-trial CHUNK_BYTES=6
TRIAL := $(BUILD)/synth/trials/shr_lane_$(CHUNK_BYTES)

synth-trial:
	rm -rf $(TRIAL)/rtl
	mkdir -p $(TRIAL)/rtl
	cp $(LANE_RTL) $(TRIAL)/rtl/
	$(call synthesize,shr_lane,$(TRIAL),$(TRIAL)/synth.v,$(LANE_SDC),$(addprefix $(TRIAL)/rtl/,$(notdir $(LANE_RTL))),-parameters CHUNK_BYTES=$(CHUNK_BYTES) $(SYNTH_OPTIONS))

# A unit alone, at a 1 ns clock with no port budgets: make synth-unit UNIT=bank_ingress
UNIT_PARAMETERS = $(if $(shell grep -s -l CHUNK_BYTES rtl/$(UNIT).sv),CHUNK_BYTES=$(CHUNK_BYTES))

synth-unit:
	$(if $(UNIT),,$(error synth-unit: give UNIT=module))
	$(call need,rtl/$(UNIT).sv,synth-unit)
	@mkdir -p $(BUILD)/synth/units/$(UNIT)
	$(call synthesize_unit,$(UNIT),$(BUILD)/synth/units/$(UNIT),$(sort $(wildcard rtl/*.sv)),-parameters "$(UNIT_PARAMETERS)")

# PARTITION LAYOUT
LANE_FLOW := flow/load.tcl flow/port_buffers.tcl flow/shr_lane.vars.tcl $(HOOKS) tools/layout.mk
LANE_FLOORPLAN := flow/lane_floorplan.tcl flow/lane_grid.tcl flow/listed_pins.tcl flow/shr_lane.pins
LANE_PLACE := flow/scan_swap.tcl flow/spares.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
lane_stage = $(call layout,shr_lane,$(LANE)/synth.v,$(LANE_SDC),flow/$(1).tcl,$(LANE)/$(2),BUILD_DIR=$(LANE) $(3))

$(LANE)/floorplan.inputs: $(LANE)/synth.v FORCE
	$(call need,$(LANE_FLOORPLAN),floorplan-lane)
	$(call inputs_hash,$(LANE)/synth.v $(LANE_SDC_FILES) $(LANE_FLOW) $(LANE_FLOORPLAN),)

$(LANE)/2_grid.def: $(LANE)/floorplan.inputs
	$(call lane_stage,lane_floorplan,1_floorplan)
	$(call lane_stage,lane_grid,2_grid)

# Flops become scan flops after the floorplan, and the chains are stitched by
# place after global placement.
$(LANE)/place.inputs: $(LANE)/2_grid.def FORCE
	$(call need,$(LANE_PLACE),place-lane)
	$(call inputs_hash,$(LANE)/2_grid.def $(LANE_SDC_FILES) $(LANE_FLOW) $(LANE_PLACE),)

$(LANE)/6_place.def $(LANE)/6_place.v &: $(LANE)/place.inputs
	$(call lane_stage,scan_swap,3_scan_swap)
	$(call lane_stage,spares,3_spares)
	$(call lane_stage,global_place,4_global_place)
	$(call lane_stage,scan_stitch,5_scan_stitch)
	$(call lane_stage,detail_place,6_place)

# Each corner's timing view is written in a session of its own, from the
# routed partition. Views of the placed partition serve the early checks of
# the top, before the partition is routed.
$(LANE)/abstract.inputs: $(LANE)/9_final.def $(LANE)/9_final_SS.spef FORCE
	$(call need,flow/abstract.tcl,abstract-lane)
	$(call inputs_hash,$(LANE)/9_final.def $(LANE)/9_final_SS.spef $(LANE_SDC_FILES) $(LANE_FLOW) flow/abstract.tcl $(VIEW_HOOKS),)

$(LANE)/shr_lane.lef $(LANE)/shr_lane_SS.lib $(LANE)/shr_lane_TT.lib $(LANE)/shr_lane_FF.lib $(LANE)/shr_lane_SS.latency &: $(LANE)/abstract.inputs
	$(call lane_stage,abstract,abstract_SS,CORNER=SS)
	$(call lane_stage,abstract,abstract_TT,CORNER=TT)
	$(call lane_stage,abstract,abstract_FF,CORNER=FF)

LANE_PLACED := $(LANE)/placed

$(LANE_PLACED)/abstract.inputs: $(LANE)/6_place.def FORCE
	$(call inputs_hash,$(LANE)/6_place.def $(LANE_SDC_FILES) $(LANE_FLOW) flow/abstract.tcl $(VIEW_HOOKS),)

$(LANE_PLACED)/shr_lane.lef $(LANE_PLACED)/shr_lane_SS.lib $(LANE_PLACED)/shr_lane_TT.lib $(LANE_PLACED)/shr_lane_FF.lib &: $(LANE_PLACED)/abstract.inputs
	$(call lane_stage,abstract,placed/abstract_SS,CORNER=SS ABSTRACT_INPUT=6_place VIEW_DIR=$(LANE_PLACED))
	$(call lane_stage,abstract,placed/abstract_TT,CORNER=TT ABSTRACT_INPUT=6_place VIEW_DIR=$(LANE_PLACED))
	$(call lane_stage,abstract,placed/abstract_FF,CORNER=FF ABSTRACT_INPUT=6_place VIEW_DIR=$(LANE_PLACED))

# TOP LAYOUT
TOP_FLOW := flow/load.tcl flow/port_buffers.tcl flow/shr_top.vars.tcl $(HOOKS) tools/layout.mk
TOP_FLOORPLAN := flow/top_floorplan.tcl flow/top_grid.tcl flow/listed_pins.tcl flow/shr_top.pins
top_stage = $(call layout,shr_top,$(TOP)/synth.v,$(TOP_SDC),flow/$(1).tcl,$(TOP)/$(2),BUILD_DIR=$(TOP) $(3))

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(LANE)/shr_lane.lef FORCE
	$(call need,$(TOP_FLOORPLAN) flow/shr_top.vars.tcl,floorplan-top)
	$(call inputs_hash,$(TOP)/synth.v $(LANE)/shr_lane.lef $(wildcard $(LANE)/shr_lane_*.lib) $(TOP_SDC_FILES) $(TOP_FLOW) $(TOP_FLOORPLAN),)

$(TOP)/2_grid.def: $(TOP)/floorplan.inputs
	$(call top_stage,top_floorplan,1_floorplan)
	$(call top_stage,top_grid,2_grid)

$(TOP)/place.inputs: $(TOP)/2_grid.def FORCE
	$(call need,$(LANE_PLACE),place-top)
	$(call inputs_hash,$(TOP)/2_grid.def $(TOP_SDC_FILES) $(TOP_FLOW) $(LANE_PLACE),)

$(TOP)/6_place.def $(TOP)/6_place.v &: $(TOP)/place.inputs
	$(call top_stage,scan_swap,3_scan_swap)
	$(call top_stage,spares,3_spares)
	$(call top_stage,global_place,4_global_place)
	$(call top_stage,scan_stitch,5_scan_stitch)
	$(call top_stage,detail_place,6_place)

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so
# each job runs in the real build folder with its inputs in in/.
EQUIV := $(REAL_BUILD)/equiv/shr_lane
EQUIV_FILES := $(EQUIVALENCE_SCRIPTS) tools/equivalence.mk tools/synthesis.mk

# $(call equivalence_run,NETLIST)
define equivalence_run
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json
	mkdir -p $(@D)/in
	$(call reference,shr_lane,$(@D)/in/ref.v,$(LANE_COPY),CHUNK_BYTES=$(CHUNK_BYTES))
	$(call equivalence_job,$(@D),$(@D)/in/ref.v,$(1),$(LANE_SYNTH)/stages)
	$(call equivalence,$(@D))
	touch $@
endef

$(EQUIV)/synth/inputs: $(LANE)/synth.v FORCE
	$(call inputs_hash,$(LANE)/synth.v $(LANE_COPY) $(EQUIV_FILES),CHUNK_BYTES=$(CHUNK_BYTES) $(EQUIV_LIBERTY))

$(EQUIV)/synth/pass: $(EQUIV)/synth/inputs
	$(call equivalence_run,$(LANE)/synth.v)

$(EQUIV)/placed/inputs: $(LANE)/6_place.v FORCE
	$(call inputs_hash,$(LANE)/6_place.v $(LANE_COPY) $(EQUIV_FILES),CHUNK_BYTES=$(CHUNK_BYTES) $(EQUIV_LIBERTY))

$(EQUIV)/placed/pass: $(EQUIV)/placed/inputs
	$(call equivalence_run,$(LANE)/6_place.v)

# SIMULATION
# make sim SIM_ARGS=+test=workload SEED=3
SIM_FILES := $(TOP_RTL) $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) tb/shr_tb.sv
SIM_TOP ?= shr_tb
SIM_ARGS ?=
SEED ?= 1

$(BUILD)/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim: $(BUILD)/sim/files.f
	$(call need,$(SIM_FILES),sim)
	$(call simulate,$<,$(SIM_TOP),$(SEED),$(SIM_ARGS),$(BUILD)/sim/seed$(SEED).log)

# TARGETS
.PHONY: synth-lane synth-top synth-trial synth-unit floorplan-lane place-lane abstract-lane abstract-lane-placed \
	floorplan-top place-top equiv-lane equiv-lane-synth sim ci clean \
	ci-model ci-bench-lane ci-bench-top ci-bench-period ci-bench-saturate ci-coverage ci-mutants ci-xcheck ci-layout ci-floorplan ci-early-lane ci-early-top xcheck unit-lane unit-bridge \
	cts-lane route-lane gds-lane cts-top route-top gds-top scan-lane scan-top

synth-lane: $(LANE)/synth.v
synth-top: $(TOP)/synth.v
floorplan-lane: $(LANE)/2_grid.def
place-lane: $(LANE)/6_place.def
abstract-lane: $(LANE)/shr_lane.lef
abstract-lane-placed: $(LANE_PLACED)/shr_lane.lef
floorplan-top: $(TOP)/2_grid.def
place-top: $(TOP)/6_place.def
equiv-lane-synth: $(EQUIV)/synth/pass
equiv-lane: $(EQUIV)/placed/pass


# PARTITION CLOCK TREE, ROUTING AND GDS
LANE_ROUTE := flow/corners.tcl flow/cts.tcl flow/decap.tcl flow/route.tcl flow/finish.tcl
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(KIT)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,DEF,GDS,MORE_LEFS,MORE_CELLS,BLOCKS)
# The memories have no layout of their own and stay empty cells.
merge_gds = klayout -zz -rd layout_def=$(1) -rd technology_file=$(KIT)/KLayout/asap7.lyt \
	-rd lefs="$(GDS_LEFS) $(3)" -rd cells="$(GDS_CELLS) $(4)" -rd allow_empty='fake.*' \
	-rd blocks="$(5)" -rd out=$(2) -r flow/gds.py

$(LANE)/route.inputs: $(LANE)/6_place.def FORCE
	$(call need,$(LANE_ROUTE),cts-lane)
	$(call inputs_hash,$(LANE)/6_place.def $(LANE_SDC_FILES) $(LANE_FLOW) $(LANE_ROUTE),)

$(LANE)/7_cts.def: $(LANE)/route.inputs
	$(call lane_stage,cts,7_cts)

$(LANE)/8_route.def: $(LANE)/7_cts.def
	$(call lane_stage,route,8_route)

$(LANE)/9_final.def $(LANE)/9_final.v $(LANE)/9_final_SS.spef $(LANE)/9_final_FF.spef &: $(LANE)/8_route.def
	$(call lane_stage,finish,9_final)

$(LANE)/9_final.gds: $(LANE)/9_final.def flow/gds.py
	$(call merge_gds,$<,$@) 2>&1 | tee $(LANE)/gds.log

runs/shr_lane_route.png: $(LANE)/9_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=shr_lane BUILD_DIR=$(LANE) PICTURE_DEF=9_final PICTURE=$@ \
	openroad -no_init -exit flow/picture.tcl

runs/shr_lane_spares.png: $(LANE)/9_final.def scripts/spares_map.py
	python3 scripts/spares_map.py $< $@ $(addprefix $(KIT)/lef/,$(addsuffix .lef,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46))

cts-lane: $(LANE)/7_cts.def
route-lane: $(LANE)/9_final.def
gds-lane: $(LANE)/9_final.gds

# TOP CLOCK TREE, ROUTING AND GDS
# The top's GDS takes each partition from the partition's own GDS.
$(TOP)/route.inputs: $(TOP)/6_place.def $(LANE)/shr_lane_SS.latency FORCE
	$(call inputs_hash,$(TOP)/6_place.def $(LANE)/shr_lane_SS.latency $(TOP_SDC_FILES) $(TOP_FLOW) $(LANE_ROUTE),)

$(TOP)/7_cts.def: $(TOP)/route.inputs
	$(call top_stage,cts,7_cts)

$(TOP)/8_route.def: $(TOP)/7_cts.def
	$(call top_stage,route,8_route)

$(TOP)/9_final.def $(TOP)/9_final.v $(TOP)/9_final_SS.spef $(TOP)/9_final_FF.spef &: $(TOP)/8_route.def
	$(call top_stage,finish,9_final)

$(TOP)/9_final.gds: $(TOP)/9_final.def $(LANE)/9_final.gds $(LANE)/shr_lane.lef flow/gds.py
	$(call merge_gds,$<,$@,$(LANE)/shr_lane.lef,$(LANE)/9_final.gds,shr_lane) 2>&1 | tee $(TOP)/gds.log

runs/shr_top_route.png: $(TOP)/9_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=shr_top BUILD_DIR=$(TOP) PICTURE_DEF=9_final PICTURE=$@ \
	openroad -no_init -exit flow/picture.tcl

runs/shr_top_spares.png: $(TOP)/9_final.def $(LANE)/shr_lane.lef scripts/spares_map.py
	python3 scripts/spares_map.py $< $@ $(LANE)/shr_lane.lef

cts-top: $(TOP)/7_cts.def
route-top: $(TOP)/9_final.def
gds-top: $(TOP)/9_final.gds

# TOP ECO
# An ECO is a script on the routed top of the frozen release, which make
# rebuilds from rtl/ as it stands. ECO=NAME takes its RTL change from
# eco/NAME.patch, applied to a copy of rtl/, and its connections from
# eco/NAME.edits. The base must first equal the release run, whose sums
# make base-sums-top writes into eco/shr_top_base.sha256 from that run's
# folder. Without ECO the comparisons below hold the base against itself.
ECO ?=
ECO_TOP := $(BUILD)/eco/shr_top
ECO_TOP_SYNTH := $(BUILD)/synth/shr_top_eco
TOP_BASE_DIR ?= $(TOP)
TOP_BASE_FILES := 9_final.def 9_final.v 9_final_SS.spef 9_final_FF.spef
TOP_BASE_SUMS := eco/shr_top_base.sha256

check-base-top: $(addprefix $(TOP_BASE_DIR)/,$(TOP_BASE_FILES))
	$(call need,$(TOP_BASE_SUMS),check-base-top)
	cd $(TOP_BASE_DIR) && sha256sum --strict -c $(CURDIR)/$(TOP_BASE_SUMS)
	test "$$(grep -v '^#' $(TOP_BASE_SUMS) | awk '{print $$2}' | sort | tr '\n' ' ')" = \
	  "$$(printf '%s\n' $(TOP_BASE_FILES) | sort | tr '\n' ' ')"

base-sums-top:
	echo "# Written by make base-sums-top TOP_BASE_DIR=$(TOP_BASE_DIR) from the top of a release run" > $(TOP_BASE_SUMS)
	cd $(TOP_BASE_DIR) && sha256sum $(TOP_BASE_FILES) >> $(CURDIR)/$(TOP_BASE_SUMS)

# The ECO's RTL and test changes are made on a copy of rtl/, tb/ and tests/,
# with a design file of its own for sign-off. The ECO's netlist is proved
# against a synthesis of that copy.
ECO_SOURCE := $(BUILD)/eco/shr_top_source
ECO_TOP_RTL := $(BUILD)/eco/shr_top_rtl
ECO_TOP_COPY := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_PATCH := $(wildcard eco/$(ECO).patch)

$(ECO_SOURCE)/inputs: FORCE
	$(if $(ECO),,$(error eco-source-top: give ECO=NAME))
	$(call inputs_hash,$(TOP_RTL) $(shell git ls-files tb tests) designs/shr_top.json $(ECO_PATCH) scripts/eco_design.py,ECO=$(ECO))

$(ECO_SOURCE)/shr_top.json: $(ECO_SOURCE)/inputs
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	cp -r --parents rtl tb tests $(ECO_SOURCE)/
	$(if $(ECO_PATCH),patch -f -p1 -d $(ECO_SOURCE) < $(ECO_PATCH))
	python3 scripts/eco_design.py designs/shr_top.json $(ECO_SOURCE) --out $@

$(ECO_TOP_SYNTH)/inputs: $(ECO_SOURCE)/shr_top.json $(TOP_BLOCK_VIEW) FORCE
	$(call inputs_hash,$(ECO_TOP_COPY) $(TOP_SDC_FILES) $(TOP_BLOCK_VIEW) tools/synth.tcl tools/synthesis.mk,$(TOP_PARAMETERS) $(SYNTH_OPTIONS) $(LIBERTY))

$(ECO_TOP_RTL)/synth.v: $(ECO_TOP_SYNTH)/inputs
	@mkdir -p $(@D) $(ECO_TOP_SYNTH)
	$(call synthesize,shr_top,$(ECO_TOP_SYNTH),$@,$(TOP_SDC),$(ECO_TOP_COPY),-blackboxes shr_lane -parameters "$(TOP_PARAMETERS)" -blocks "$(TOP_BLOCK_VIEW)" $(SYNTH_OPTIONS))

ECO_STAGE := flow/eco.tcl eco/$(ECO).edits

$(ECO_TOP)/eco.inputs: $(addprefix $(TOP)/,$(TOP_BASE_FILES)) FORCE
	$(if $(ECO),,$(error eco-top: give ECO=NAME))
	$(MAKE) --no-print-directory check-base-top
	$(call inputs_hash,$(addprefix $(TOP)/,$(TOP_BASE_FILES)) $(TOP_SDC_FILES) $(TOP_FLOW) $(LANE_ROUTE) $(ECO_STAGE),ECO=$(ECO))

$(ECO_TOP)/10_eco.def $(ECO_TOP)/10_eco.v $(ECO_TOP)/10_eco_SS.spef $(ECO_TOP)/10_eco_FF.spef $(ECO_TOP)/10_eco.nets &: $(ECO_TOP)/eco.inputs
	cp $(TOP)/9_final.def $(ECO_TOP)/9_final.def
	$(call layout,shr_top,$(TOP)/synth.v,$(TOP_SDC),flow/eco.tcl,$(ECO_TOP)/10_eco,BUILD_DIR=$(ECO_TOP) ECO=$(ECO))

# Only the nets that the edits name may change their connections. The
# report also lists the nets that the router moved to make room.
$(ECO_TOP)/nets.txt: $(ECO_TOP)/10_eco.def $(ECO_TOP)/10_eco.nets scripts/eco_nets.py
	python3 scripts/eco_nets.py $(TOP)/9_final.def $< --expect $(ECO_TOP)/10_eco.nets --out $@

$(ECO_TOP)/10_eco.gds: $(ECO_TOP)/10_eco.def $(LANE)/9_final.gds $(LANE)/shr_lane.lef flow/gds.py
	$(call merge_gds,$<,$@,$(LANE)/shr_lane.lef,$(LANE)/9_final.gds,shr_lane) 2>&1 | tee $(ECO_TOP)/gds.log

# The top's signed-off layout, which the own checks and the hand-off read,
# and the ECO's edits, which the layout check holds the spares to.
TOP_FINAL_DIR := $(if $(ECO),$(ECO_TOP),$(TOP))
TOP_FINAL := $(if $(ECO),10_eco,9_final)
ECO_EDITS := $(if $(ECO),eco/$(ECO).edits,none)

# OWN COMPARISONS OF THE BASE
# Every layer below V1, and the mesh above M7, must be the base's, and so
# must every cell, pin, row and special net. Each comparison is also run once
# on a copy with one planted fault, which it must fail.
ECO_FAULTS := $(BUILD)/eco/faults

eco-base-top: $(TOP)/9_final.gds $(TOP_FINAL_DIR)/$(TOP_FINAL).gds $(TOP_FINAL_DIR)/$(TOP_FINAL).def
	python3 scripts/eco_places.py $(TOP)/9_final.def $(TOP_FINAL_DIR)/$(TOP_FINAL).def
	$(PYTHON_EXE) scripts/eco_base.py $(TOP)/9_final.gds $(TOP_FINAL_DIR)/$(TOP_FINAL).gds shr_top --signal-top M7

eco-base-faults-top: $(TOP)/9_final.gds $(TOP_FINAL_DIR)/$(TOP_FINAL).gds $(TOP_FINAL_DIR)/$(TOP_FINAL).def
	mkdir -p $(ECO_FAULTS)
	python3 scripts/eco_faults.py move-cell $(TOP_FINAL_DIR)/$(TOP_FINAL).def $(ECO_FAULTS)/moved_cell.def
	status=0; python3 scripts/eco_places.py $(TOP)/9_final.def $(ECO_FAULTS)/moved_cell.def || status=$$?; test $$status -eq 1
	python3 scripts/eco_faults.py change-special $(TOP_FINAL_DIR)/$(TOP_FINAL).def $(ECO_FAULTS)/moved_stripe.def
	status=0; python3 scripts/eco_places.py $(TOP)/9_final.def $(ECO_FAULTS)/moved_stripe.def || status=$$?; test $$status -eq 1
	$(PYTHON_EXE) scripts/eco_faults.py alter-m1 $(TOP_FINAL_DIR)/$(TOP_FINAL).gds $(ECO_FAULTS)/altered_m1.gds
	status=0; $(PYTHON_EXE) scripts/eco_base.py $(TOP)/9_final.gds $(ECO_FAULTS)/altered_m1.gds shr_top --signal-top M7 \
	  || status=$$?; test $$status -eq 1

# The sign-off DRC windows that hold wiring of each changed net.
eco-windows-top: $(ECO_TOP)/10_eco.def $(ECO_TOP)/nets.txt
	$(PYTHON_EXE) scripts/eco_windows.py $(BUILD)/signoff/shr_top/drc $(ECO_TOP)/10_eco.def $(ECO_TOP)/nets.txt \
	  | tee $(ECO_TOP)/windows.txt

$(ECO_TOP)/spares.txt: eco/$(ECO).edits
	@mkdir -p $(@D)
	grep -o 'spare_[A-Za-z0-9]*_[A-Za-z0-9]*_[0-9]*' $< | grep -v _tie_ | sort -u > $@

# The picture draws the nets whose pins changed over the base's GDS. The
# nets that the router only moved reach far along the spine and are listed
# in nets.txt.
runs/shr_top_eco.png: $(TOP)/9_final.gds $(ECO_TOP)/10_eco.def $(ECO_TOP)/10_eco.nets $(ECO_TOP)/spares.txt scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(TOP)/9_final.gds -rd def=$(ECO_TOP)/10_eco.def \
	  -rd nets=$(ECO_TOP)/10_eco.nets -rd cells=$(ECO_TOP)/spares.txt -rd out=$@ -r scripts/eco_picture.py

# The layout check's ECO mode, which holds the spares in use to the edits.
# Without ECO it reads the base, where no spare may be in use.
check-layout-top-eco:
	@mkdir -p $(CHECKS)
	CHECK_ECO_EDITS=$(ECO_EDITS) $(call check_layout,shr_top,$(TOP_FINAL_DIR)/$(TOP_FINAL).def,_eco)

eco-top: $(ECO_TOP)/10_eco.def $(ECO_TOP)/nets.txt
eco-gds-top: $(ECO_TOP)/10_eco.gds
eco-synth-top: $(ECO_TOP_RTL)/synth.v
eco-source-top: $(ECO_SOURCE)/shr_top.json

.PHONY: check-base-top base-sums-top eco-base-top eco-base-faults-top eco-windows-top eco-top eco-gds-top eco-synth-top \
	eco-source-top check-layout-top-eco

# HAND-OFF VIEWS
# Each level's views come from its routed layout, a corner a session. The
# top's constraints set the input drivers with no switch to leave them out,
# so its views read a copy of the functional mode without those lines.
TOP_VIEW_SDC := $(TOP)/views/shr_top_func.sdc

$(TOP_VIEW_SDC) $(TOP)/views/shr_top_io.sdc &: constraints/shr_top_func.sdc constraints/shr_top_io.sdc
	@mkdir -p $(@D)
	cp $^ $(@D)/
	sed -i '/set_driving_cell/d' $(@D)/shr_top_io.sdc
	! grep -n set_driving_cell $(@D)/shr_top_func.sdc $(@D)/shr_top_io.sdc

top_view = $(call layout,shr_top,$(TOP)/synth.v,$(TOP_VIEW_SDC),flow/abstract.tcl,$(TOP)/abstract_$(1),BUILD_DIR=$(TOP) CORNER=$(1))

$(TOP)/abstract.inputs: $(TOP)/9_final.def $(TOP)/9_final_SS.spef $(TOP_VIEW_SDC) FORCE
	$(call inputs_hash,$(TOP)/9_final.def $(TOP)/9_final_SS.spef $(TOP)/views/shr_top_func.sdc $(TOP)/views/shr_top_io.sdc $(TOP_FLOW) flow/abstract.tcl $(VIEW_HOOKS),)

$(TOP)/shr_top.lef $(TOP)/shr_top_SS.lib $(TOP)/shr_top_TT.lib $(TOP)/shr_top_FF.lib &: $(TOP)/abstract.inputs
	$(call top_view,SS)
	$(call top_view,TT)
	$(call top_view,FF)

# The ECO's views come from its own layout, the same way.
eco_top_view = $(call layout,shr_top,$(TOP)/synth.v,$(TOP_VIEW_SDC),flow/abstract.tcl,$(ECO_TOP)/abstract_$(1),BUILD_DIR=$(ECO_TOP) ABSTRACT_INPUT=10_eco CORNER=$(1))

$(ECO_TOP)/abstract.inputs: $(ECO_TOP)/10_eco.def $(ECO_TOP)/10_eco_SS.spef $(TOP_VIEW_SDC) FORCE
	$(call inputs_hash,$(ECO_TOP)/10_eco.def $(ECO_TOP)/10_eco_SS.spef $(TOP)/views/shr_top_func.sdc $(TOP)/views/shr_top_io.sdc $(TOP_FLOW) flow/abstract.tcl $(VIEW_HOOKS),)

$(ECO_TOP)/shr_top.lef $(ECO_TOP)/shr_top_SS.lib $(ECO_TOP)/shr_top_TT.lib $(ECO_TOP)/shr_top_FF.lib &: $(ECO_TOP)/abstract.inputs
	$(call eco_top_view,SS)
	$(call eco_top_view,TT)
	$(call eco_top_view,FF)

eco-views-top: $(ECO_TOP)/shr_top.lef

.PHONY: eco-views-top

# Every file of the hand-off is named by its level, and the SDC of each mode
# sources its level's port budgets beside it.
HANDOFF := $(BUILD)/handoff

# $(call handoff_views,LEVEL,FOLDER,STAGE)
handoff_views = $(2)/$(3).gds $(2)/$(3).v $(2)/$(3)_SS.spef $(2)/$(3)_FF.spef \
	$(2)/$(1).lef $(2)/$(1)_SS.lib $(2)/$(1)_TT.lib $(2)/$(1)_FF.lib

# $(call handoff_level,LEVEL,FOLDER,STAGE,SDC_FILES)
define handoff_level
	cp $(2)/$(3).gds $(HANDOFF)/$(1).gds
	cp $(2)/$(3).v $(HANDOFF)/$(1).v
	cp $(2)/$(1).lef $(2)/$(1)_SS.lib $(2)/$(1)_TT.lib $(2)/$(1)_FF.lib $(HANDOFF)/
	cp $(2)/$(3)_SS.spef $(HANDOFF)/$(1)_SS.spef
	cp $(2)/$(3)_FF.spef $(HANDOFF)/$(1)_FF.spef
	cp $(4) $(HANDOFF)/
endef

# The top's layout view must not change in a metal-only ECO, so an ECO's LEF
# is compared with the base's.
handoff: $(call handoff_views,shr_lane,$(LANE),9_final) $(call handoff_views,shr_top,$(TOP_FINAL_DIR),$(TOP_FINAL)) $(TOP)/shr_top.lef
	$(if $(ECO),cmp $(TOP)/shr_top.lef $(TOP_FINAL_DIR)/shr_top.lef)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_level,shr_lane,$(LANE),9_final,$(LANE_SDC_FILES))
	$(call handoff_level,shr_top,$(TOP_FINAL_DIR),$(TOP_FINAL),$(TOP_SDC_FILES))
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

.PHONY: handoff abstract-top
abstract-top: $(TOP)/shr_top.lef

# FOOTPRINT
# make footprint BASE=FOLDER compares each level's LEF, OBS left out, the
# places of the memories and partitions, and the supply straps that the
# other level meets, with those in an earlier release's build folder.
LANE_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46

footprint:
	$(if $(BASE),,$(error footprint: give BASE=FOLDER, the build folder of the earlier release))
	python3 scripts/footprint.py --lef $(BASE)/shr_lane/shr_lane.lef $(LANE)/shr_lane.lef \
	  --def $(BASE)/shr_lane/9_final.def $(LANE)/9_final.def --masters $(LANE_MACROS) --layers M4 M5
	python3 scripts/footprint.py --lef $(BASE)/shr_top/shr_top.lef $(TOP)/shr_top.lef \
	  --def $(BASE)/shr_top/9_final.def $(TOP)/9_final.def --masters shr_lane --layers M8 M9

.PHONY: footprint

# BUMP SOURCES
# The top's sign-off feeds its rails at the bumps' points on the M9 straps,
# which follow from the grid. make bump-sources writes them again.
BUMP_ROW ?= 60.8

bump-sources: $(TOP)/2_grid.def
	python3 scripts/bump_sources.py $< --row $(BUMP_ROW) --toml signoff/shr_top.common.toml

.PHONY: bump-sources

# PROJECT LAYOUT CHECKS
# These read finished layouts and start none: a missing file fails the check.
FLAT := $(BUILD)/flat
CHECKS := $(BUILD)/checks
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT)
	$(call layout_check,scripts/flat_timing.tcl,$(FLAT)/flat_$(subst -,_,$*).log,\
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	TOP_NETLIST=$(TOP_FINAL_DIR)/$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL_DIR)/$(TOP_FINAL)_$(call flat_corner,$*).spef \
	LANE_NETLIST=$(LANE)/9_final.v LANE_SPEF=$(LANE)/9_final_$(call flat_corner,$*).spef \
	TOP_SDC=constraints/shr_top_$(call flat_mode,$*).sdc FLAT_REPORT=$(FLAT)/flat_$(subst -,_,$*).txt)

# $(call clock_report,LEVEL,FOLDER,SDC,CORNER,ENVIRONMENT)
clock_report = $(call layout_check,scripts/clock_report.tcl,$(CHECKS)/clock_$(1)_$(4).log,\
	DESIGN=$(1) BUILD_DIR=$(2) SDC=$(3) CORNER=$(4) CLOCK_REPORT=$(CHECKS)/clock_$(1)_$(4).txt $(5))

clock-report-lane: clock-report-lane-SS clock-report-lane-FF
clock-report-top: clock-report-top-SS clock-report-top-FF

clock-report-lane-SS clock-report-lane-FF: clock-report-lane-%:
	@mkdir -p $(CHECKS)
	$(call clock_report,shr_lane,$(LANE),$(LANE_SDC),$*)

# The top's report takes each partition's register arrivals from flat
# timing of the functional mode at its corner. CLOCK_FLAT_REPORT=FILE gives
# it another flat report, to see it fail.
clock-report-top-SS clock-report-top-FF: clock-report-top-%: flat-timing-func-%
	@mkdir -p $(CHECKS)
	$(call clock_report,shr_top,$(TOP_FINAL_DIR),$(TOP_SDC),$*,BLOCK_DIR=$(LANE) CLOCK_STAGE=$(TOP_FINAL) \
	CLOCK_FLAT_REPORT=$(or $(CLOCK_FLAT_REPORT),$(FLAT)/flat_func_$*.txt))

# CHECK_DROP_ISLAND=i5 make check-layout-lane removes one island of spares
# before the check, to see it fail.
LAYOUT_STAGE ?= 9_final
check_layout = DESIGN=$(1) BLOCK_DIR=$(LANE) CHECK_DEF=$(2) CHECK_REPORT=$(CHECKS)/layout_$(1)$(3).txt \
	openroad -no_init -threads 2 -exit scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_$(1)$(3).log

check-layout-lane:
	@mkdir -p $(CHECKS)
	$(call check_layout,shr_lane,$(LANE)/$(LAYOUT_STAGE).def)

# After an ECO the top's check reads the ECO's layout, and the spares that
# its edits use must be the only ones in use.
check-layout-top:
	@mkdir -p $(CHECKS)
	$(if $(ECO),CHECK_ECO_EDITS=eco/$(ECO).edits) $(call check_layout,shr_top,$(TOP_FINAL_DIR)/$(TOP_FINAL).def)

# The top's routed pins must be those that its floorplan made from
# flow/shr_top.pins. PINS_DEF=FILE checks another layout.
PINS_DEF ?= $(TOP_FINAL_DIR)/$(TOP_FINAL).def

check-pins-top:
	@mkdir -p $(CHECKS)
	python3 scripts/pin_places.py $(PINS_DEF) --source $(PINS_DEF) --out $(CHECKS)/pins_shr_top.txt
	if ! diff <(grep -v '^#' flow/shr_top.pins) <(grep -v '^#' $(CHECKS)/pins_shr_top.txt) > $(CHECKS)/pins_shr_top.diff; then \
	  echo "check-pins-top: $$(grep -c '^<' $(CHECKS)/pins_shr_top.diff) pins differ from flow/shr_top.pins"; exit 1; fi
	echo "check-pins-top: $$(grep -vc '^#' flow/shr_top.pins) pins as in flow/shr_top.pins"

# The partition's routed pins must be those of flow/shr_lane.pins.
LANE_PINS_DEF ?= $(LANE)/9_final.def

check-pins-lane:
	@mkdir -p $(CHECKS)
	python3 scripts/pin_places.py $(LANE_PINS_DEF) --source $(LANE_PINS_DEF) --out $(CHECKS)/pins_shr_lane.txt
	if ! diff <(grep -v '^#' flow/shr_lane.pins) <(grep -v '^#' $(CHECKS)/pins_shr_lane.txt) > $(CHECKS)/pins_shr_lane.diff; then \
	  echo "check-pins-lane: $$(grep -c '^<' $(CHECKS)/pins_shr_lane.diff) pins differ from flow/shr_lane.pins"; exit 1; fi
	echo "check-pins-lane: $$(grep -vc '^#' flow/shr_lane.pins) pins as in flow/shr_lane.pins"

.PHONY: check-pins-top check-pins-lane flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) clock-report-lane clock-report-top \
	clock-report-lane-SS clock-report-lane-FF clock-report-top-SS clock-report-top-FF \
	check-layout-lane check-layout-top

# PATH TRACES
# make path-trace TRACE_BUILD=FOLDER traces the paths that TRACE_FROM,
# TRACE_TO and TRACE_PATHS name through the routed layouts in FOLDER.
# Register names hold a dollar sign, so those three must come from the
# environment and not from make's command line, which would expand it.
TRACE_BUILD ?= $(BUILD)
TRACE_LEVEL ?= flat
TRACE_CORNER ?= SS
TRACE_DELAY ?= min
TRACE_NAME ?= $(notdir $(realpath $(TRACE_BUILD)))
TRACE_OUT = $(BUILD)/trace/$(TRACE_NAME)_$(TRACE_LEVEL)_$(TRACE_CORNER)_$(TRACE_DELAY)
trace_files_lane = TRACE_DEF=$(1)/shr_lane/9_final.def TRACE_SPEF=$(1)/shr_lane/9_final_$(2).spef
trace_files_top = TRACE_DEF=$(1)/shr_top/9_final.def TRACE_SPEF=$(1)/shr_top/9_final_$(2).spef \
	TRACE_BLOCK_LEF=$(1)/shr_lane/shr_lane.lef TRACE_BLOCK_LIB=$(1)/shr_lane/shr_lane_$(2).lib
trace_files_flat = TRACE_TOP_NETLIST=$(1)/shr_top/9_final.v TRACE_TOP_SPEF=$(1)/shr_top/9_final_$(2).spef \
	TRACE_LANE_NETLIST=$(1)/shr_lane/9_final.v TRACE_LANE_SPEF=$(1)/shr_lane/9_final_$(2).spef

path-trace:
	@mkdir -p $(BUILD)/trace
	$(call layout_check,scripts/hold_trace.tcl,$(TRACE_OUT).log,\
	TRACE_LEVEL=$(TRACE_LEVEL) TRACE_CORNER=$(TRACE_CORNER) TRACE_DELAY=$(TRACE_DELAY) TRACE_REPORT=$(TRACE_OUT).txt \
	$(call trace_files_$(TRACE_LEVEL),$(TRACE_BUILD),$(TRACE_CORNER)))

.PHONY: path-trace

# SPEED GRADE
# Static timing at SS of finished layouts at another core period, for a
# faster grade. The layouts are read from SPEED_BASE, a release build for
# example, and the reports go to this build folder. The partition's port
# budgets are given again for the period: the top takes 60% of each path,
# and of the scan paths its own estimate (runs/speed_grade_1g1.rst).
CORE_PERIOD ?= 909
SPEED_BASE ?= $(BUILD)
SPEED := $(BUILD)/speed_$(CORE_PERIOD)
SPEED_LANE := $(SPEED_BASE)/shr_lane
SPEED_TOP := $(patsubst $(BUILD)/%,$(SPEED_BASE)/%,$(TOP_FINAL_DIR))
SPEED_LANE_SPEF ?= $(SPEED_LANE)/9_final_SS.spef
SPEED_TOP_SHARE = $(shell expr $(CORE_PERIOD) \* 6 / 10)
SPEED_SCAN_SHARE ?= 617
SPEED_BUDGETS = ingest {ing_*} $(SPEED_TOP_SHARE) egress {egr_*} $(SPEED_TOP_SHARE) \
	crossbar {xout_* xin_*} $(SPEED_TOP_SHARE) command {sch_* sts_*} $(SPEED_TOP_SHARE) \
	reset rst_n $(SPEED_TOP_SHARE) scan {scan_in* scan_out*} $(SPEED_SCAN_SHARE)

speed_inputs_lane = SPEED_DEF=$(SPEED_LANE)/9_final.def SPEED_SPEF=$(SPEED_LANE_SPEF)
speed_inputs_top = SPEED_DEF=$(SPEED_TOP)/$(TOP_FINAL).def SPEED_SPEF=$(SPEED_TOP)/$(TOP_FINAL)_SS.spef \
	SPEED_BLOCK_LEF=$(SPEED_LANE)/shr_lane.lef SPEED_BLOCK_LIB=$(SPEED_LANE)/shr_lane_SS.lib
speed_inputs_flat = SPEED_TOP_NETLIST=$(SPEED_TOP)/$(TOP_FINAL).v SPEED_TOP_SPEF=$(SPEED_TOP)/$(TOP_FINAL)_SS.spef \
	SPEED_LANE_NETLIST=$(SPEED_LANE)/9_final.v SPEED_LANE_SPEF=$(SPEED_LANE_SPEF)
speed_sdc = $(if $(filter lane,$(1)),$(LANE_SDC),$(TOP_SDC))

speed-grade: speed-grade-lane speed-grade-top speed-grade-flat

speed-grade-lane speed-grade-top speed-grade-flat: speed-grade-%:
	@mkdir -p $(SPEED)
	$(call layout_check,scripts/speed_grade.tcl,$(SPEED)/speed_$*.log,\
	SPEED_LEVEL=$* CORE_PERIOD=$(CORE_PERIOD) SPEED_SDC=$(call speed_sdc,$*) $(speed_inputs_$*) \
	SPEED_BUDGETS='$(SPEED_BUDGETS)' SPEED_REPORT=$(SPEED)/speed_$*.txt)

# The functional constraints with the period left unset against those of
# the release commit PERIOD_BASE, on the layouts of SPEED_BASE: both must be
# read back alike and time alike. PERIOD_CHECK_PERIOD sets the period of the
# new constraints, to see the check fail.
PERIOD_BASE ?= 0d03a14
PERIOD_CHECK_PERIOD ?=
PERIOD_CHECK := $(BUILD)/period_check

period-check: period-check-lane period-check-top

period-check-lane period-check-top: period-check-%:
	@mkdir -p $(PERIOD_CHECK)/$(PERIOD_BASE)
	for file in $(if $(filter lane,$*),$(LANE_SDC_FILES),$(TOP_SDC_FILES)); do \
	  git show $(PERIOD_BASE):$$file > $(PERIOD_CHECK)/$(PERIOD_BASE)/$$(basename $$file); done
	$(call layout_check,scripts/speed_grade.tcl,$(PERIOD_CHECK)/$*_$(PERIOD_BASE).log,\
	SPEED_LEVEL=$* SPEED_SUMMARY_ONLY=1 $(speed_inputs_$*) \
	SPEED_SDC=$(PERIOD_CHECK)/$(PERIOD_BASE)/$(notdir $(call speed_sdc,$*)) \
	SPEED_SDC_OUT=$(PERIOD_CHECK)/$*_$(PERIOD_BASE).sdc SPEED_REPORT=$(PERIOD_CHECK)/$*_$(PERIOD_BASE).txt)
	$(call layout_check,scripts/speed_grade.tcl,$(PERIOD_CHECK)/$*_new.log,\
	SPEED_LEVEL=$* SPEED_SUMMARY_ONLY=1 CORE_PERIOD=$(PERIOD_CHECK_PERIOD) $(speed_inputs_$*) \
	SPEED_SDC=$(call speed_sdc,$*) SPEED_SDC_OUT=$(PERIOD_CHECK)/$*_new.sdc SPEED_REPORT=$(PERIOD_CHECK)/$*_new.txt)
	diff <(grep -v '^#' $(PERIOD_CHECK)/$*_$(PERIOD_BASE).sdc) <(grep -v '^#' $(PERIOD_CHECK)/$*_new.sdc) \
	  > $(PERIOD_CHECK)/$*.diff || { echo "period-check-$*: the constraints differ, $(PERIOD_CHECK)/$*.diff"; exit 1; }
	diff <(grep '^figure' $(PERIOD_CHECK)/$*_$(PERIOD_BASE).txt) <(grep '^figure' $(PERIOD_CHECK)/$*_new.txt) \
	  >> $(PERIOD_CHECK)/$*.diff || { echo "period-check-$*: the figures differ, $(PERIOD_CHECK)/$*.diff"; exit 1; }
	test $$(grep -c '^figure' $(PERIOD_CHECK)/$*_new.txt) = 3
	echo "period-check-$*: $$(grep -vc '^#' $(PERIOD_CHECK)/$*_new.sdc) constraint lines and 3 figures as in $(PERIOD_BASE)"

# The top's own power in a sign-off run, split into the hclk domain and the
# rest, for the power of a faster grade: only clk's part scales with it.
SPEED_POWER_RUN ?= $(SPEED_BASE)/signoff/shr_top

domain-power:
	@mkdir -p $(SPEED)
	$(call layout_check,scripts/domain_power.tcl,$(SPEED)/domain_power.log,\
	DOMAIN_DEF=$(SPEED_TOP)/$(TOP_FINAL).def DOMAIN_BLOCK_LEF=$(SPEED_LANE)/shr_lane.lef \
	DOMAIN_BLOCK_LIB=$(SPEED_LANE)/shr_lane_SS.lib DOMAIN_SDC=$(TOP_SDC) \
	DOMAIN_POWER=$(SPEED_POWER_RUN)/power/instances.tsv DOMAIN_REPORT=$(SPEED)/domain_power.txt)

.PHONY: speed-grade speed-grade-lane speed-grade-top speed-grade-flat period-check period-check-lane period-check-top \
	domain-power

# SIGN-OFF
# make signoff rebuilds the partition to GDS and its views and the top to
# GDS, runs the whole sign-off of each level, and then the project's own
# checks. Every step runs even after one fails. The summary fails on any
# failed step and on any verdict other than SIGNOFF PASS.
# SIGNOFF_CHECKS="--only lock" and SIGNOFF_RECORD= try the target with short
# runs that leave runs/signoff.csv alone.
SIGNOFF_CHECKS ?=
SIGNOFF_RECORD ?= --record
SIGNOFF_CORES ?= 4
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_STEPS := build-lane build-top signoff-shr_lane signoff-shr_top scan-lane scan-top xcheck \
	flat-timing clock-report-lane clock-report-top check-layout-lane check-layout-top check-pins-lane check-pins-top latency \
	check-layout-top-eco eco-base-top eco-base-faults-top $(if $(ECO),eco-windows-top) \
	bench-period bench-saturate period-check unit-lane unit-bridge lane-shapes placed-workload

build-lane: gds-lane abstract-lane
build-top: gds-top abstract-top $(if $(ECO),eco-source-top eco-synth-top eco-top eco-gds-top eco-views-top)

# The top's levels check takes the latest run of the partition under
# build/signoff that judged its GDS, which is the one made just before.
# A run's folder is removed first, so that a run that does not start leaves
# no earlier verdict behind.
SIGNOFF_CONFIG_shr_lane := signoff/shr_lane.toml
SIGNOFF_CONFIG_shr_top := $(if $(ECO),signoff/shr_top_eco.toml,signoff/shr_top.toml)

signoff-shr_lane signoff-shr_top: signoff-%:
	rm -rf $(BUILD)/signoff/$*
	signoff run $(SIGNOFF_CONFIG_$*) --out $(BUILD)/signoff/$* -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_CHECKS)

signoff:
	$(if $(filter build,$(BUILD)),,$(error signoff: the sign-off configurations read build/, so BUILD must stay build))
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  status=0; \
	  $(MAKE) --no-print-directory $$step XCHECK_ARGS="$(XCHECK_ARGS) $(SIM_THREADS)" 2>&1 \
	    | tee $(SIGNOFF_LOGS)/$$step.log || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$$step.exit; \
	done
	python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --reports $(BUILD)/signoff $(SIGNOFF_STEPS)

.PHONY: signoff build-lane build-top signoff-shr_lane signoff-shr_top

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts
# them. Sign-off verdicts of OPEN (misses listed in signoff/pending) pass.
CI_STEPS := ci-model ci-bench-lane ci-bench-top ci-bench-period ci-bench-saturate ci-coverage ci-mutants ci-xcheck \
	ci-layout ci-floorplan ci-early-lane ci-early-top unit-lane unit-bridge

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model/tests

ci-xcheck: xcheck

ci-bench-lane:
	signoff run signoff/shr_lane.toml --only lock,design,bench

ci-bench-top:
	signoff run signoff/shr_top.toml --only lock,design,bench

# Every run of the testbench on the RTL at the faster grade's core period.
ci-bench-period:
	$(MAKE) --no-print-directory bench-period BENCH_MODELS=rtl

ci-bench-saturate: bench-saturate

# Coverage of the whole RTL by every run of the testbench.
ci-coverage:
	signoff run signoff/shr_top.toml --only coverage --out $(BUILD)/signoff/coverage

# The mutant draw over the whole RTL.
ci-mutants:
	signoff run signoff/shr_top.toml --only mutants --out $(BUILD)/signoff/mutants

# Synthesis of the partition, its layout through placement, and the proof
# that the placed netlist equals the RTL.
ci-layout: synth-lane place-lane equiv-lane abstract-lane-placed

ci-floorplan: $(LANE)/6_place.def
	DESIGN=shr_lane CHECK_DEF=$(LANE)/1_floorplan.def openroad -no_init -exit scripts/check_floorplan.tcl
	DESIGN=shr_lane CHECK_DEF=$(LANE)/6_place.def openroad -no_init -exit scripts/check_floorplan.tcl

ci-early-lane: $(LANE)/6_place.def
	signoff run signoff/shr_lane.toml --early $(LANE)/6_place.def

# The top's early check reads the placed partition's views, and its netlist
# is built apart from the main one.
TOP_EARLY := $(BUILD)/shr_top_early

ci-early-top: $(LANE_PLACED)/shr_lane_SS.lib
	$(MAKE) --no-print-directory synth-top TOP=$(TOP_EARLY) TOP_SYNTH=$(BUILD)/synth/shr_top_early TOP_BLOCK_VIEW=$(LANE_PLACED)/shr_lane_SS.lib
	signoff run signoff/shr_top.toml --early $(TOP_EARLY)/synth.v -D lane_views=$(LANE_PLACED)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/shr_lane $(BUILD)/shr_top $(REAL_BUILD)/equiv

# UNIT HARNESSES
# make unit-lane LANE_SIM=four-state. LANE_FAULT=expected or flat makes the
# two-key cases fail, cold, null or tight the rate cases, and unchecked every
# case. LANE_PATCH=FILE runs the cases on a patched copy of rtl/ in the build
# folder.
LANE_SIM ?= verilator
LANE_FAULT ?=
LANE_PATCH ?=

unit-lane:
	python3 tests/unit/lane/run_lane.py --simulator $(LANE_SIM) --build $(BUILD)/unit/lane $(if $(LANE_FAULT),--fault $(LANE_FAULT)) $(if $(LANE_PATCH),--patch $(LANE_PATCH))

# LANE RATE SHAPES
# make lane-shapes times shapes of at most one token a beat in the lane's unit
# harness against one beat a cycle. LANE_SHAPES_FAULT=missing or unparsed
# spoils the first shape's harness output to see the run fail.
LANE_SHAPES_FAULT ?=

lane-shapes:
	python3 tests/throughput/run_shapes.py --build $(BUILD)/throughput/lane $(if $(LANE_SHAPES_FAULT),--fault $(LANE_SHAPES_FAULT))

.PHONY: lane-shapes

# PLACED WORKLOAD
# make placed-workload runs the workload on 160-leaf schemas placed first free
# from each home, one seed a folder, and the workload case of tests/cases/ beside them.
# PLACED_FAULT=header spoils seed 1's beat header to see the run fail.
PLACED_SEEDS ?= 16
PLACED_JOBS ?= 4
PLACED_FAULT ?=

placed-workload:
	python3 tests/throughput/run_placed.py --build $(BUILD)/throughput/placed --seeds $(PLACED_SEEDS) --jobs $(PLACED_JOBS) \
	  $(if $(PLACED_FAULT),--fault $(PLACED_FAULT))

.PHONY: placed-workload

# BRIDGE UNIT HARNESSES
# make unit-bridge BRIDGE_SIM=four-state. BRIDGE_FAULT=no_resets,
# no_captures or tight makes every run fail, and BRIDGE_PATCH=FILE runs the
# harnesses on a patched copy of rtl/ in the build folder.
BRIDGE_SIM ?= verilator
BRIDGE_FAULT ?=
BRIDGE_PATCH ?=

unit-bridge:
	python3 tests/unit/bridge/run_bridge.py --simulator $(BRIDGE_SIM) --build $(BUILD)/unit/bridge $(if $(BRIDGE_FAULT),--fault $(BRIDGE_FAULT)) $(if $(BRIDGE_PATCH),--patch $(BRIDGE_PATCH))

# SCAN SHIFT
# make scan-lane, make scan-top, and SCAN_FAULT=cut:3 or SCAN_FAULT=swap:64,70
# to see chains fail. A missing netlist fails the check, and starts no layout.
SCAN_FAULT ?=

scan-lane scan-top: scan-%:
	python3 tests/scan/run_scan.py $* --build $(BUILD) $(if $(filter top,$*),--netlist $(TOP_FINAL_DIR)/$(TOP_FINAL).v) \
	  $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

# TESTBENCH AT ANOTHER CLOCK PERIOD
# make bench-period BENCH_PERIOD=0.909 builds the testbench on the RTL and on
# both routed netlists (the partition's in all eight places) and runs every
# listed run side by side, one thread each. The netlist runs start from a
# random state, one for each of BENCH_SEEDS. A missing netlist fails.
BENCH_PERIOD ?= 0.909
BENCH_HCLK ?= 2.5
BENCH_SEEDS ?= 1
BENCH_JOBS ?= 4
BENCH_MODELS ?= rtl,netlist
BENCH_PLUSARGS ?=
BENCH_LABEL ?=
BENCH_TIMEOUT ?= 3600
BENCH_TOP_NETLIST ?= $(TOP)/9_final.v
BENCH_LANE_NETLIST ?= $(LANE)/9_final.v

bench-period:
	python3 tests/period/run_period.py --period $(BENCH_PERIOD) --hclk $(BENCH_HCLK) --seeds $(BENCH_SEEDS) \
	  --jobs $(BENCH_JOBS) --models $(BENCH_MODELS) --plusargs "$(BENCH_PLUSARGS)" --label "$(BENCH_LABEL)" --timeout $(BENCH_TIMEOUT) \
	  --build $(BUILD) --top-netlist $(BENCH_TOP_NETLIST) --lane-netlist $(BENCH_LANE_NETLIST)

.PHONY: bench-period

# LATENCY
latency:
	bash tests/latency/run.sh

.PHONY: latency

# TESTBENCH ON A PATCHED COPY
# make bench-patch BENCH_PATCH=tests/registers/NAME.patch BENCH_TEST=registers_live
# runs one run of the testbench on a copy of rtl/ with the patch applied, in a
# folder of its own. The target passes when the run ends with a BENCH FAIL line,
# which it prints, and fails when the run passes or gives no verdict.
BENCH_PATCH ?=
BENCH_TEST ?= registers
BENCH_COPY := $(BUILD)/bench_patch

bench-patch:
	$(if $(BENCH_PATCH),,$(error bench-patch: give BENCH_PATCH=FILE))
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)
	cp -r rtl $(BENCH_COPY)/
	patch -f -p1 -d $(BENCH_COPY) < $(BENCH_PATCH)
	$(MAKE) --no-print-directory sim BUILD=$(BENCH_COPY) SIM_ARGS="+test=$(BENCH_TEST) $(SIM_THREADS)" \
	  SIM_FILES="$(addprefix $(BENCH_COPY)/,$(TOP_RTL)) $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) tb/shr_tb.sv" || true
	if grep -q '^BENCH PASS' $(BENCH_COPY)/sim/seed$(SEED).log; then \
	  echo "bench-patch: $(BENCH_PATCH) passed +test=$(BENCH_TEST)"; exit 1; fi
	grep -m1 '^BENCH FAIL' $(BENCH_COPY)/sim/seed$(SEED).log \
	  || { echo "bench-patch: +test=$(BENCH_TEST) gave no verdict on $(BENCH_PATCH)"; exit 1; }

# The register walk with every skipped counter driven past 0xFFFF takes longer
# than sign-off allows for all runs together, so it runs here.
bench-saturate:
	$(MAKE) --no-print-directory sim BUILD=$(BUILD)/saturate SIM_ARGS="+test=registers_saturate $(SIM_THREADS)"
	grep -q '^BENCH PASS' $(BUILD)/saturate/sim/seed$(SEED).log

.PHONY: bench-patch bench-saturate

# FOUR-STATE RESET CHECK
# make xcheck, and make xcheck XCHECK_ARGS=+no_reset to see it fail
XCHECK_FILES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/macros/*.v tb/cells/*.v)) tests/xcheck/xcheck_tb.sv
XCHECK_ARGS ?=

xcheck:
	$(MAKE) --no-print-directory sim BUILD=$(BUILD)/xcheck SIM_TOP=xcheck_tb SIM_FILES="$(XCHECK_FILES)" SIM_ARGS="$(XCHECK_ARGS)"
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/sim/seed$(SEED).log
