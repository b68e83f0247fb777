# Rodriguesa-CNS build

include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build/flow
FLOW_ROOT := $(CURDIR)
PART := $(BUILD)/cns_part
TOP := $(BUILD)/cns_top

# Kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RC_SCRIPT := $(PLATFORM)/setRC.tcl
PART_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist
PART_LIBS := $(CELL_SLOW_LIB) $(SRAM)/lib/$(PART_MACRO)_slow_1p08V_125C.lib
TOP_LIBS := $(CELL_SLOW_LIB) $(SRAM)/lib/$(TOP_MACRO)_slow_1p08V_125C.lib

# Sources and constraints of each level, from its design file; until that
# exists, every RTL file (packages first) and the functional mode's SDC
json_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1) 2>/dev/null)
ALL_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
PART_DESIGN ?= designs/cns_part.json
TOP_DESIGN ?= design.json
PART_RTL ?= $(or $(call json_list,$(PART_DESIGN),d["files"]),$(ALL_RTL))
TOP_RTL ?= $(or $(call json_list,$(TOP_DESIGN),d["files"]),$(ALL_RTL))
RTL_INCLUDES ?= $(call json_list,$(TOP_DESIGN),d.get("inc") or [])
PART_SDC ?= $(firstword $(call json_list,$(PART_DESIGN),(d.get("flow") or {}).get("sdc") or []) constraints/cns_part_flow.sdc)
TOP_SDC ?= $(firstword $(call json_list,$(TOP_DESIGN),(d.get("flow") or {}).get("sdc") or []) constraints/cns_top_flow.sdc)
SDC_SOURCES := $(wildcard constraints/*.sdc)

export FLOW_ROOT TECH_LEF CELL_LEF RC_SCRIPT

# Stage signature: rewritten only when the content of the stage's inputs or
# the tool's version and options change, so that a stage reruns on content
# and not on file dates.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOW_LIB := flow/lib/stage.tcl

.PHONY: synth-part floorplan-part pdn-part place-part clock-part grt-part synth-top floorplan-top pdn-top place-top clock-top \
  grt-top ci-flow FORCE

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/2_floorplan.odb $(PART)/2_floorplan.png
pdn-part: $(PART)/3_pdn.odb $(PART)/3_pdn.png
place-part: $(PART)/4_place.odb $(PART)/4_place.png
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb $(TOP)/2_floorplan.png
pdn-top: $(TOP)/3_pdn.odb $(TOP)/3_pdn.png
place-top: $(TOP)/4_place.odb $(TOP)/4_place.png
ci-flow: $(PART)/4_place.odb
clock-part: $(PART)/5_clock.odb $(PART)/5_clock.png
clock-top: $(TOP)/5_clock.odb $(TOP)/5_clock.png

# Through global routing only: the route stage's global routing and repair,
# saved as 6_grt. The top then reads the partition's views from the stage
# that PART_VIEW_STAGE names (make grt-top PART_VIEW_STAGE=6_grt).
grt-part: $(PART)/6_grt.odb $(PART)/6_grt.png
grt-top: $(TOP)/6_grt.odb $(TOP)/6_grt.png

# Partition synthesis
$(PART)/synth.sig: $(PART_RTL) $(PART_SDC) $(SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call signature,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TECH_LEF) $(PART_LIBS))

$(PART)/synth.v: $(PART)/synth.sig
	$(call run_synth,cns_part,$(PART),$(PART_RTL),$(PART_SDC),,$(PART_LIBS))

# Partition layout
$(PART)/%: export FLOW_NETLIST = $(PART)/synth.v
$(PART)/%: export FLOW_SDC = $(PART_SDC)
$(PART)/%: export MACRO_LEFS = $(SRAM)/lef/$(PART_MACRO).lef
$(PART)/%: export SLOW_LIBS = $(PART_LIBS)

$(PART)/floorplan.sig: $(PART)/synth.v $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/floorplan.tcl scripts/scan/swap.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(PART)/2_floorplan.odb: $(PART)/floorplan.sig
	$(call run_pnr,floorplan,cns_part,flow/cns_part/floorplan.tcl)

$(PART)/pdn.sig: $(PART)/2_floorplan.odb flow/cns_part/setup.tcl flow/cns_part/pdn.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(PART)/3_pdn.odb: $(PART)/pdn.sig
	$(call run_pnr,pdn,cns_part,flow/cns_part/pdn.tcl)

$(PART)/place.sig: $(PART)/3_pdn.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/place.tcl scripts/scan/stitch.tcl flow/lib/spares.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(PART)/4_place.odb: $(PART)/place.sig
	$(call run_pnr,place,cns_part,flow/cns_part/place.tcl)

$(PART)/clock.sig: $(PART)/4_place.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/clock.tcl flow/lib/clock.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS) $(PNR_CTS_OPTIONS))

$(PART)/5_clock.odb: $(PART)/clock.sig
	$(call run_pnr,clock,cns_part,flow/cns_part/clock.tcl)

$(PART)/grt.sig: $(PART)/5_clock.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/route.tcl \
  flow/lib/route.tcl flow/lib/clock.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(PART)/6_grt.odb: $(PART)/grt.sig
	$(call run_pnr,grt,cns_part,flow/cns_part/route.tcl)

$(PART)/%.png: $(PART)/%.odb flow/lib/picture.tcl
	$(call run_viewer,$*,cns_part,flow/lib/picture.tcl)

# Nets across the partition's macro stack, and the side of the stack that
# each unit's registers take, in the stage that global routing starts from
CROSSINGS_STAGE ?= 5_clock
.PHONY: crossings-part
crossings-part: $(PART)/$(CROSSINGS_STAGE).odb
	@python3 scripts/layout/stack_crossings.py $(PART)/$(CROSSINGS_STAGE).def --macro-lef $(SRAM)/lef/$(PART_MACRO).lef \
	  --pair u_notch u_coef2 --single u_coef1

# Top synthesis, with the partitions as black boxes
$(TOP)/synth.sig: $(TOP_RTL) $(TOP_SDC) $(SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call signature,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TECH_LEF) $(TOP_LIBS))

$(TOP)/synth.v: $(TOP)/synth.sig
	$(call run_synth,cns_top,$(TOP),$(TOP_RTL),$(TOP_SDC),cns_part,$(TOP_LIBS))

# Top layout
$(TOP)/%: export FLOW_NETLIST = $(TOP)/synth.v
$(TOP)/%: export FLOW_SDC = $(TOP_SDC)
$(TOP)/%: export MACRO_LEFS = $(SRAM)/lef/$(TOP_MACRO).lef $(PART)/cns_part.lef
$(TOP)/%: export SLOW_LIBS = $(TOP_LIBS) $(PART)/cns_part_slow.lib

$(TOP)/floorplan.sig: $(TOP)/synth.v $(PART)/cns_part.lef $(PART)/cns_part_slow.lib $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/floorplan.tcl scripts/scan/swap.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sig
	$(call run_pnr,floorplan,cns_top,flow/cns_top/floorplan.tcl)

$(TOP)/pdn.sig: $(TOP)/2_floorplan.odb flow/cns_top/setup.tcl flow/cns_top/pdn.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(TOP)/3_pdn.odb: $(TOP)/pdn.sig
	$(call run_pnr,pdn,cns_top,flow/cns_top/pdn.tcl)

$(TOP)/place.sig: $(TOP)/3_pdn.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/place.tcl scripts/scan/stitch.tcl flow/lib/spares.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(TOP)/4_place.odb: $(TOP)/place.sig
	$(call run_pnr,place,cns_top,flow/cns_top/place.tcl)

$(TOP)/clock.sig: $(TOP)/4_place.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/clock.tcl flow/lib/clock.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS) $(PNR_CTS_OPTIONS))

$(TOP)/5_clock.odb: $(TOP)/clock.sig
	$(call run_pnr,clock,cns_top,flow/cns_top/clock.tcl)

$(TOP)/grt.sig: $(TOP)/5_clock.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/route.tcl \
  flow/lib/route.tcl flow/lib/clock.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(TOP)/6_grt.odb: $(TOP)/grt.sig
	$(call run_pnr,grt,cns_top,flow/cns_top/route.tcl)

$(TOP)/%.png: $(TOP)/%.odb flow/lib/picture.tcl
	$(call run_viewer,$*,cns_top,flow/lib/picture.tcl)

# Routed views and final layouts
CELL_TYP_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
PART_TYP_LIBS := $(CELL_TYP_LIB) $(SRAM)/lib/$(PART_MACRO)_typ_1p20V_25C.lib
PART_FAST_LIBS := $(CELL_FAST_LIB) $(SRAM)/lib/$(PART_MACRO)_fast_1p32V_m55C.lib
TOP_TYP_LIBS := $(CELL_TYP_LIB) $(SRAM)/lib/$(TOP_MACRO)_typ_1p20V_25C.lib $(PART)/cns_part_typ.lib
TOP_FAST_LIBS := $(CELL_FAST_LIB) $(SRAM)/lib/$(TOP_MACRO)_fast_1p32V_m55C.lib $(PART)/cns_part_fast.lib
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PLATFORM)/sg13g2.map
PART_VIEWS := $(PART)/cns_part.lef $(addprefix $(PART)/cns_part_,slow.lib typ.lib fast.lib slow.spef typ.spef fast.spef)
ROUTE_SOURCES := flow/lib/route.tcl flow/lib/decap.tcl flow/lib/spares.tcl flow/lib/extract.tcl $(FLOW_LIB)

export RCX_RULES

$(PART)/%: export FAST_LIBS = $(PART_FAST_LIBS)
$(PART)/%: export TYP_LIBS = $(PART_TYP_LIBS)
$(TOP)/%: export FAST_LIBS = $(TOP_FAST_LIBS)
$(TOP)/%: export TYP_LIBS = $(TOP_TYP_LIBS)

# The clock stage times both corners
$(PART)/clock.sig: $(PART_FAST_LIBS)
$(TOP)/clock.sig: $(TOP_FAST_LIBS)

.PHONY: route-part eco-part final-part views-part route-top eco-top final-top handoff

route-part: $(PART)/6_route.odb
eco-part: $(PART)/6_eco.odb
final-part: $(PART)/final.gds
views-part: $(PART_VIEWS) $(PART)/final.v $(PART)/final.sdc
route-top: $(TOP)/6_route.odb
eco-top: $(TOP)/6_eco.odb
final-top: $(TOP)/final.gds
handoff: $(PART)/final.gds $(PART_VIEWS) $(TOP)/final.gds $(TOP)/power_sources.toml build/handoff/manifest.txt

# Partition routing and final layout
$(PART)/route.sig: $(PART)/5_clock.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/route.tcl $(ROUTE_SOURCES) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(PART)/6_route.odb: $(PART)/route.sig
	$(call run_route_stage,route,cns_part,flow/cns_part/route.tcl,,route)

$(PART)/eco.sig: $(PART)/6_route.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/eco.tcl flow/lib/clock.tcl $(ROUTE_SOURCES) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(PART)/6_eco.odb: $(PART)/eco.sig
	$(call run_route_stage,eco,cns_part,flow/cns_part/eco.tcl,,eco)

$(PART)/final.sig: $(PART)/6_eco.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/final.tcl $(ROUTE_SOURCES) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(PART)/final.odb: $(PART)/final.sig
	$(call run_route_stage,final,cns_part,flow/cns_part/final.tcl,,final)

$(PART)/final.def $(PART)/final.v $(PART)/final.sdc: $(PART)/final.odb

# The merge reads final.def, which the final stage writes with the database
$(PART)/final.gds: $(PART)/final.odb scripts/gds/merge.py
	$(call run_merge,cns_part,$(PART),$(SRAM)/lef/$(PART_MACRO).lef,$(CELL_GDS) $(SRAM)/gds/$(PART_MACRO).gds)

# Partition views, one session a corner, from the final layout or from the
# stage that PART_VIEW_STAGE names
PART_VIEW_STAGE ?= final
PART_VIEW_ENV := FLOW_VIEW_STAGE=$(PART_VIEW_STAGE)

$(PART)/views.sig: $(PART)/$(PART_VIEW_STAGE).odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/views.tcl flow/lib/extract.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS) $(PART_VIEW_STAGE))

$(PART)/cns_part.lef: $(PART)/views.sig
	$(call run_route_stage,views,cns_part,flow/cns_part/views.tcl,FLOW_CORNER=slow $(PART_VIEW_ENV),views_slow)
	$(call run_route_stage,views,cns_part,flow/cns_part/views.tcl,FLOW_CORNER=typ $(PART_VIEW_ENV),views_typ)
	$(call run_route_stage,views,cns_part,flow/cns_part/views.tcl,FLOW_CORNER=fast $(PART_VIEW_ENV),views_fast)

$(filter-out $(PART)/cns_part.lef,$(PART_VIEWS)): $(PART)/cns_part.lef

# Top routing and final layout, on the routed partition's views
$(TOP)/power_sources.toml: $(TOP)/3_pdn.odb

$(TOP)/route.sig: $(TOP)/5_clock.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/route.tcl $(ROUTE_SOURCES) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(TOP)/6_route.odb: $(TOP)/route.sig
	$(call run_route_stage,route,cns_top,flow/cns_top/route.tcl,,route)

$(TOP)/eco.sig: $(TOP)/6_route.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/eco.tcl flow/lib/clock.tcl $(ROUTE_SOURCES) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(TOP)/6_eco.odb: $(TOP)/eco.sig
	$(call run_route_stage,eco,cns_top,flow/cns_top/eco.tcl,,eco)

$(TOP)/final.sig: $(TOP)/6_eco.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/final.tcl $(ROUTE_SOURCES) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(TOP)/final.odb: $(TOP)/final.sig
	$(call run_route_stage,final,cns_top,flow/cns_top/final.tcl,,final)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc: $(TOP)/final.odb

# Top views, one session a corner
TOP_VIEWS := $(TOP)/cns_top.lef $(addprefix $(TOP)/cns_top_,slow.lib typ.lib fast.lib slow.spef typ.spef fast.spef)

$(TOP)/views.sig: $(TOP)/final.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/views.tcl flow/lib/extract.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(ROUTE_PNR_OPTIONS))

$(TOP)/cns_top.lef: $(TOP)/views.sig
	$(call run_route_stage,views,cns_top,flow/cns_top/views.tcl,FLOW_CORNER=slow,views_slow)
	$(call run_route_stage,views,cns_top,flow/cns_top/views.tcl,FLOW_CORNER=typ,views_typ)
	$(call run_route_stage,views,cns_top,flow/cns_top/views.tcl,FLOW_CORNER=fast,views_fast)

$(filter-out $(TOP)/cns_top.lef,$(TOP_VIEWS)): $(TOP)/cns_top.lef

$(TOP)/final.gds: $(TOP)/final.odb $(PART)/final.gds scripts/gds/merge.py
	$(call run_merge,cns_top,$(TOP),$(SRAM)/lef/$(TOP_MACRO).lef $(PART)/cns_part.lef,$(CELL_GDS) $(SRAM)/gds/$(TOP_MACRO).gds $(PART)/final.gds)

# run_merge: block, folder, macro LEF files, cell and macro GDS files
define run_merge
	@echo "gds: $(1)"
	@$(PYTHON_EXE) scripts/gds/merge.py --def $(2)/final.def --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(3) --gds $(4) --out $(2)/final.gds > $(2)/logs/gds.log 2>&1 \
	  || { tail -20 $(2)/logs/gds.log; exit 1; }; \
	tail -1 $(2)/logs/gds.log
endef

# The top that the own checks read: release 1.1's by default. CHECK_TOP_NAME
# names its sign-off configuration, and its layout and run follow the name.
CHECK_TOP_NAME ?= cns_top
CHECK_TOP ?= $(BUILD)/$(CHECK_TOP_NAME)
CHECK_TOP_RUN ?= build/signoff/$(CHECK_TOP_NAME)
CHECK_PART_RUN ?= build/signoff/cns_part

# Hand-off views of both levels, under the names of the integration notes
HANDOFF := build/handoff
HANDOFF_SOURCES := $(PART)/final.gds $(PART)/cns_part.lef $(addprefix $(PART)/cns_part_,slow.lib typ.lib fast.lib) $(PART)/final.v \
  $(TOP)/final.gds $(TOP)/cns_top.lef $(addprefix $(TOP)/cns_top_,slow.lib typ.lib fast.lib) $(TOP)/final.v

# Spare-cell maps of both levels, for metal-only changes
SPARE_MAPS := $(HANDOFF)/spares/cns_part_spares.csv $(HANDOFF)/spares/cns_top_spares.csv

$(HANDOFF)/spares/%_spares.csv: $(BUILD)/%/final.odb scripts/handoff/spare_map.py
	@python3 scripts/handoff/spare_map.py --def $(BUILD)/$*/final.def --lef $(CELL_LEF) --level $* --out $(HANDOFF)/spares

# The layout views. The timing set belongs to the layout that was signed off,
# so a set left from an earlier layout is removed with the old views.
$(HANDOFF)/manifest.txt: $(HANDOFF_SOURCES) $(SPARE_MAPS)
	@mkdir -p $(HANDOFF)
	@rm -rf $(HANDOFF)/constraints $(HANDOFF)/*.spef $(HANDOFF)/timing.txt
	@cp $(PART)/final.gds $(HANDOFF)/cns_part.gds
	@cp $(TOP)/final.gds $(HANDOFF)/cns_top.gds
	@cp $(PART)/final.v $(HANDOFF)/cns_part.v
	@cp $(TOP)/final.v $(HANDOFF)/cns_top.v
	@cp $(filter %.lef %.lib,$(HANDOFF_SOURCES)) $(HANDOFF)/
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | xargs sha256sum > manifest.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.txt))) files in $(HANDOFF)"

# Timing set of the hand-off: the sign-off run's extraction and, for every mode
# and corner, constraints that the timer writes with every port delay resolved.
# CHECK_HANDOFF is the set's folder, and each level's files come from the
# run and the layout that the own checks read.
CHECK_HANDOFF ?= $(HANDOFF)
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_LEVELS ?= cns_part cns_top
HANDOFF_RUN_cns_part := $(CHECK_PART_RUN)
HANDOFF_RUN_cns_top := $(CHECK_TOP_RUN)
HANDOFF_FLOW_cns_part := $(PART)
HANDOFF_FLOW_cns_top := $(CHECK_TOP)
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow typ fast
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_LEFS_cns_part := $(TECH_LEF) $(CELL_LEF) $(SRAM)/lef/$(PART_MACRO).lef
HANDOFF_LEFS_cns_top := $(TECH_LEF) $(CELL_LEF) $(SRAM)/lef/$(TOP_MACRO).lef $(PART)/cns_part.lef
HANDOFF_LIBS_cns_part_slow := $(PART_LIBS)
HANDOFF_LIBS_cns_part_typ := $(PART_TYP_LIBS)
HANDOFF_LIBS_cns_part_fast := $(PART_FAST_LIBS)
HANDOFF_LIBS_cns_top_slow := $(TOP_LIBS) $(PART)/cns_part_slow.lib
HANDOFF_LIBS_cns_top_typ := $(TOP_TYP_LIBS)
HANDOFF_LIBS_cns_top_fast := $(TOP_FAST_LIBS)
HANDOFF_WRITER := openroad -no_splash -no_init -threads 1 -exit
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(CHECK_HANDOFF)/$(level)_$(corner).spef))
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(CHECK_HANDOFF)/constraints/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff-timing check-handoff-sdc check-handoff-sdc-fault

handoff-timing: $(CHECK_HANDOFF)/timing.txt

# handoff_spef: level, corner
define handoff_spef
$(CHECK_HANDOFF)/$(1)_$(2).spef: $(HANDOFF_RUN_$(1))/report.json $(CHECK_HANDOFF)/manifest.txt scripts/handoff/signoff_run.py
	@python3 scripts/handoff/signoff_run.py --run $(HANDOFF_RUN_$(1))
	@cp $(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_CORNER_$(2)).spef $$@
endef

# handoff_sdc: level, mode, corner
define handoff_sdc
$(CHECK_HANDOFF)/constraints/$(1)_$(2)_$(3).sdc: $(CHECK_HANDOFF)/$(1)_$(3).spef $(HANDOFF_FLOW_$(1))/final.v $(HANDOFF_LIBS_$(1)_$(3)) \
  constraints/$(1)_$(2).sdc constraints/$(1).sdc scripts/handoff/write_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/write
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_$(3))" HANDOFF_NETLIST=$(HANDOFF_FLOW_$(1))/final.v \
	HANDOFF_SPEF=$(CHECK_HANDOFF)/$(1)_$(3).spef HANDOFF_OUT=$$@ \
	$(HANDOFF_WRITER) scripts/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/write/$(1)_$(2)_$(3).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_LOGS)/write/$(1)_$(2)_$(3).log; exit 1; }
	@grep '^handoff sdc: wrote' $(HANDOFF_LOGS)/write/$(1)_$(2)_$(3).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

$(CHECK_HANDOFF)/timing.txt: $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
	@cd $(CHECK_HANDOFF) && sha256sum $(patsubst $(CHECK_HANDOFF)/%,%,$^) > timing.txt
	@echo "handoff: $$(($$(wc -l < $(CHECK_HANDOFF)/timing.txt))) timing files in $(CHECK_HANDOFF)," \
	  "from the runs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN_$(level)))"

# The hand-off files alone, each mode and corner in a fresh timer session,
# against the sign-off runs' worst slacks. The partition's timing view at the
# top is the hand-off's own. The hand-off is no prerequisite, so that the
# checks read what is there and never rebuild the layout.
HANDOFF_CHECK := python3 scripts/handoff/check_sdc.py --handoff $(CHECK_HANDOFF) --threads $(THREADS) \
  $(foreach level,$(HANDOFF_LEVELS),--level $(level) --run $(level)=$(HANDOFF_RUN_$(level))) $(addprefix --mode ,$(HANDOFF_MODES)) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_CORNER_$(corner))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    --libs $(level)/$(corner) "$(patsubst $(PART)/%,$(HANDOFF)/%,$(HANDOFF_LIBS_$(level)_$(corner)))"))

check-handoff-sdc:
	@$(HANDOFF_CHECK) --out $(HANDOFF_LOGS)/check

# The check on damaged copies of one SDC, a clock period changed by 1% and a
# line that names no port, each of which it must fail
check-handoff-sdc-fault:
	@caught=0; \
	for fault in period line; do \
	  $(HANDOFF_CHECK) --only $(firstword $(HANDOFF_LEVELS))/func/slow --fault $$fault --out $(HANDOFF_LOGS)/fault/$$fault \
	    && echo "check-handoff-sdc-fault: $$fault not caught" || caught=$$((caught + 1)); \
	done; \
	echo "check-handoff-sdc-fault: $$( [ $$caught -eq 2 ] && echo PASS || echo FAIL), $$caught of 2 caught"; \
	[ $$caught -eq 2 ]

# Continuous integration

include tools/equiv.mk

CI_OUT := build/ci
SIGNOFF := signoff
FLOORPLAN_CHECK := openroad -python -exit -threads $(THREADS) -no_splash scripts/check_floorplan.py
PART_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM)/lef/$(PART_MACRO).lef
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM)/lef/$(TOP_MACRO).lef $(PART)/cns_part.lef
BENCH_CHECKS := lock,design,bench,coverage,mutants
BENCH_133_CHECKS := design,bench
CI_BACKGROUND := bench-133
CI_STEPS := bench-part bench-top unit-benches place-part check-place-part equiv-part early-part \
  check-floorplan-part place-top early-top check-floorplan-top check-fault prove-part prove-top-mutants

.PHONY: ci bench-part bench-top bench-133 check-place-part equiv-part early-part early-top \
  check-floorplan-part check-floorplan-top check-fault

# run_signoff: configuration, options, output folder
# Only a PARTIAL or PASS verdict with no failed item passes, so OPEN fails here.
define run_signoff
	@mkdir -p $(dir $(3))
	@echo "signoff: $(1) $(2)"
	@set -o pipefail; $(SIGNOFF) run $(1) $(2) --out $(3) 2>&1 | tee $(3).log; \
	verdict=$$(tail -n 1 $(3).log); \
	failed=$$(grep -cE '^(FAIL|ERROR) ' $(3).log); \
	echo "signoff: $(1): $${failed} failed items, verdict '$${verdict%% (*}'"; \
	[[ $$failed -eq 0 && ( "$$verdict" == "SIGNOFF PARTIAL"* || "$$verdict" == "SIGNOFF PASS"* ) ]]
endef

# Benches on the RTL
bench-part:
	$(call run_signoff,signoff/cns_part.toml,--only $(BENCH_CHECKS),$(CI_OUT)/part-bench)

bench-top:
	$(call run_signoff,signoff/cns_top.toml,--only $(BENCH_CHECKS),$(CI_OUT)/top-bench)

# The runs whose checks follow the core period, at 7.518 ns
bench-133:
	@python3 scripts/sim/same_design.py design.json designs/cns_top_133.json
	$(call run_signoff,signoff/cns_top_133.toml,--only $(BENCH_133_CHECKS),$(CI_OUT)/top-bench-133)

# Placed partition: constraints, placement, macros and supply
check-place-part: $(PART)/4_place.odb
	@mkdir -p $(CI_OUT)/place
	@set -o pipefail; CHECK_DEF=$(PART)/4_place.def CHECK_SDC=$(PART_SDC) \
	CHECK_SYNTH_LOG=$(PART)/logs/synth.log CHECK_SYNTH_MISS=$(SYNTH_SDC_MISS) \
	MACRO_LEFS="$(SRAM)/lef/$(PART_MACRO).lef" SLOW_LIBS="$(PART_LIBS)" \
	$(PNR) $(PNR_OPTIONS) scripts/check_placed.tcl 2>&1 | tee $(CI_OUT)/place/cns_part.log \
	  | grep -E '^(PASS|FAIL|placed check| )'

# Placed partition netlist against the RTL, with scan shifting off
equiv-part: $(PART)/4_place.odb
	@mkdir -p $(CI_OUT)/equiv
	@echo "equivalence: cns_part netlist from $(PART)/4_place.odb"
	@NETLIST_DB=$(PART)/4_place.odb NETLIST_OUT=$(CI_OUT)/equiv/cns_part_placed.v \
	NETLIST_REDUCED=$(CI_OUT)/equiv/cns_part_functional.v NETLIST_REMOVE_PORTS="scan_out*" \
	$(PNR) $(PNR_OPTIONS) scripts/write_proof_netlist.tcl > $(CI_OUT)/equiv/netlist.log 2>&1 \
	  || { tail -20 $(CI_OUT)/equiv/netlist.log; exit 1; }
	$(call run_equiv,cns_part,$(CI_OUT)/equiv/cns_part,$(PART_RTL),$(PART_LIBS),$(CI_OUT)/equiv/cns_part_functional.v,clk,scan_en: 0,scan_out,$(PART)/stages)

# Constraints and taps of each level before routing
early-part: $(PART)/4_place.odb
	$(call run_signoff,signoff/cns_part.toml,--early $(PART)/4_place.def,$(CI_OUT)/part-early)

early-top: $(TOP)/4_place.odb
	$(call run_signoff,signoff/cns_top.toml,--early $(TOP)/4_place.def,$(CI_OUT)/top-early)

# Floorplan and scan targets, on the placed layouts. The top's check reads
# FLOORPLAN_TOP_STAGE of the top that the own checks read, and a changed top,
# which has no placed stage, is checked on its final layout.
FLOORPLAN_OUT ?= $(CI_OUT)/floorplan
FLOORPLAN_FAULTS ?= $(CI_OUT)/faults
FLOORPLAN_TOP_STAGE ?= 4_place
FLOORPLAN_TOP_DEF := $(CHECK_TOP)/$(FLOORPLAN_TOP_STAGE).def
FLOORPLAN_TOP_CORE := $(FLOORPLAN_OUT)/cns_top/core.json

define write_core
	@mkdir -p $(@D)
	@CORE_DB=$< CORE_OUT=$@ $(PNR) $(PNR_OPTIONS) scripts/write_core.tcl > $(@D)/core.log 2>&1 \
	  || { tail -20 $(@D)/core.log; exit 1; }
endef

$(CI_OUT)/floorplan/%/core.json: $(BUILD)/%/4_place.odb scripts/write_core.tcl
	$(write_core)

$(FLOORPLAN_TOP_CORE): $(CHECK_TOP)/$(FLOORPLAN_TOP_STAGE).odb scripts/write_core.tcl
	$(write_core)

check-floorplan-part: $(CI_OUT)/floorplan/cns_part/core.json
	@set -o pipefail; $(FLOORPLAN_CHECK) flow/cns_part/targets.json $(PART)/4_place.def $< $(PART_LEFS) 2>&1 \
	  | tee $(CI_OUT)/floorplan/cns_part/check.log | grep -E '^(PASS|FAIL|read|floorplan check)'

check-floorplan-top: $(FLOORPLAN_TOP_CORE)
	@echo "floorplan check: cns_top from $(FLOORPLAN_TOP_DEF)"
	@set -o pipefail; $(FLOORPLAN_CHECK) flow/cns_top/targets.json $(FLOORPLAN_TOP_DEF) $< $(TOP_LEFS) 2>&1 \
	  | tee $(<D)/check.log | grep -E '^(PASS|FAIL|read|floorplan check)'

# The floorplan check on damaged copies, which must fail with the planned message
check-fault: $(CI_OUT)/floorplan/cns_part/core.json $(FLOORPLAN_TOP_CORE)
	@python3 scripts/plant_faults.py --block cns_part --faults tests/faults --targets flow/cns_part/targets.json \
	  --def $(PART)/4_place.def --core $(CI_OUT)/floorplan/cns_part/core.json --out $(CI_OUT)/faults \
	  $(foreach lef,$(PART_LEFS),--lef $(lef)) -- $(FLOORPLAN_CHECK)
	@python3 scripts/plant_faults.py --block cns_top --faults tests/faults --targets flow/cns_top/targets.json \
	  --def $(FLOORPLAN_TOP_DEF) --core $(FLOORPLAN_TOP_CORE) --out $(FLOORPLAN_FAULTS) \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) -- $(FLOORPLAN_CHECK)

# Every step in turn, each to its own log, and a summary of all. The steps
# of CI_BACKGROUND run beside them, since they use other resources.
ci:
	@mkdir -p $(CI_OUT)/logs
	@rm -f $(CI_OUT)/summary.txt $(CI_OUT)/logs/*.status
	@echo "ci: synthesis $(or $(SYNTH_VERSION),missing)"
	@echo "ci: place and route $(or $(PNR_VERSION),missing)"
	@echo "ci: equivalence $(or $(EQUIV_VERSION),missing)"
	@echo "ci: sign-off $(or $(shell $(SIGNOFF) --version 2>/dev/null | head -1),missing)"
	@start=$$(date +%s); passed=0; failed=0; opened=0; \
	for step in $(CI_BACKGROUND); do \
	  echo "ci: $$step, in the background"; \
	  ( begin=$$(date +%s); $(MAKE) --no-print-directory $$step > $(CI_OUT)/logs/$$step.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - begin ))" > $(CI_OUT)/logs/$$step.status ) & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_OUT)/logs/$$step.log; status=$${PIPESTATUS[0]}; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$seconds s)" >> $(CI_OUT)/summary.txt; \
	  elif grep -q "^$$step " signoff/pending 2>/dev/null; then \
	    opened=$$((opened + 1)); echo "OPEN $$step ($$seconds s, listed in signoff/pending)" >> $(CI_OUT)/summary.txt; \
	    grep -E '^FAIL' $(CI_OUT)/logs/$$step.log | sed 's/^/  /' >> $(CI_OUT)/summary.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$seconds s)" >> $(CI_OUT)/summary.txt; \
	  fi; \
	  echo "ci: $$step $$( [ $$status -eq 0 ] && echo passed || echo failed) in $$seconds s"; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  cat $(CI_OUT)/logs/$$step.log; \
	  read status seconds < $(CI_OUT)/logs/$$step.status || { status=1; seconds=0; }; \
	  if [ "$$status" = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$seconds s, in the background)" >> $(CI_OUT)/summary.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$seconds s, in the background)" >> $(CI_OUT)/summary.txt; \
	  fi; \
	done; \
	echo; echo "ci: summary after $$(( $$(date +%s) - start )) s"; cat $(CI_OUT)/summary.txt; \
	echo "ci: $$passed passed, $$opened open, $$failed failed"; \
	[ $$failed -eq 0 ]

# Netlist simulations

include tools/sim.mk

# NETSIM_FLOW names the flow folder of both levels, and the top is the one
# that the own checks read.
NETSIM := build/netsim
NETSIM_FLOW ?= $(BUILD)
NETSIM_PART := $(NETSIM_FLOW)/cns_part
NETSIM_TOP := $(NETSIM_FLOW)/$(notdir $(CHECK_TOP))
NETSIM_STAGE ?= 4_place
NETSIM_PART_STAGE ?= $(NETSIM_STAGE)
NETSIM_TOP_STAGE ?= $(NETSIM_STAGE)
NETSIM_PARTITIONS := u_part0 u_part1 u_part2 u_part3
NETSIM_PART_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM)/lef/$(PART_MACRO).lef
NETSIM_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM)/lef/$(TOP_MACRO).lef $(NETSIM_PART)/cns_part.lef
NETLIST_WRITER := openroad -threads $(THREADS) -no_splash -no_init -exit

# Kit models of the cells and macros
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_PART_CORE := $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_TOP_CORE := $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MACROS := $(SRAM)/verilog/$(PART_MACRO).v $(SIM_PART_CORE) $(SRAM)/verilog/$(TOP_MACRO).v $(SIM_TOP_CORE)
SIM_DEFINES := FUNCTIONAL

.PHONY: scan-sim-part scan-sim-top reset-check bist-netlist

# write_layout_netlist: layout folder, stage, LEF files
define write_layout_netlist
	@mkdir -p $(@D)
	@echo "netlist: $(notdir $(basename $@)) from $(1)/$(2).def"
	@NETLIST_LEFS="$(3)" NETLIST_DEF=$(1)/$(2).def NETLIST_OUT=$@ \
	$(NETLIST_WRITER) scripts/sim/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
endef

# layout_signature: layout folder, stage, LEF files
# The DEF is no prerequisite, so that these targets read what the flow has
# written and never run the flow themselves.
define layout_signature
	@mkdir -p $(@D)
	@[ -f $(1)/$(2).def ] || { echo "netlist: FAIL, no $(1)/$(2).def from the flow"; exit 1; }
	@{ sha256sum $(1)/$(2).def $(filter-out FORCE,$^); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Netlists of the layout stage
$(NETSIM)/netlist/cns_part.sig: scripts/sim/write_netlist.tcl FORCE
	$(call layout_signature,$(NETSIM_PART),$(NETSIM_PART_STAGE),$(NETSIM_PART_LEFS))

$(NETSIM)/netlist/cns_part.v: $(NETSIM)/netlist/cns_part.sig
	$(call write_layout_netlist,$(NETSIM_PART),$(NETSIM_PART_STAGE),$(NETSIM_PART_LEFS))

$(NETSIM)/netlist/cns_top.sig: scripts/sim/write_netlist.tcl FORCE
	$(call layout_signature,$(NETSIM_TOP),$(NETSIM_TOP_STAGE),$(NETSIM_TOP_LEFS))

$(NETSIM)/netlist/cns_top.v: $(NETSIM)/netlist/cns_top.sig
	$(call write_layout_netlist,$(NETSIM_TOP),$(NETSIM_TOP_STAGE),$(NETSIM_TOP_LEFS))

# Scan shift through every chain, on a copy of the netlist. SCAN_FAULT=cut
# opens one link of the copy and SCAN_FAULT=swap exchanges two of its registers.
SCAN_SEED ?= 1
SCAN_FAULT ?=
SCAN_PART_FAULT_cut := --chain 'scan_in[1]' --cut 600
SCAN_PART_FAULT_swap := --chain 'scan_in[0]' --swap 300 800
SCAN_TOP_FAULT_cut := --chain 'scan_in[14]' --cut 40
SCAN_TOP_FAULT_swap := --chain 'scan_in[10]' --swap 100 300

# scan_copy: netlist, chain table, fault options, copy
define scan_copy
	@$(if $(SCAN_FAULT),python3 scripts/sim/break_chain.py --netlist $(1) --chains $(2) --out $(4) $(3),cp $(1) $(4))
endef

scan-sim-part: $(NETSIM)/netlist/cns_part.v $(NETSIM_PART)/scan_chains.tsv
	@mkdir -p $(NETSIM)/scan_part
	@python3 scripts/sim/scan_chains.py --chains $(NETSIM_PART)/scan_chains.tsv \
	  --out $(NETSIM)/scan_part/scan_chains.svh
	$(call scan_copy,$<,$(NETSIM_PART)/scan_chains.tsv,$(SCAN_PART_FAULT_$(SCAN_FAULT)),$(NETSIM)/scan_part/cns_part.v)
	@$(call run_sim,scan-sim-part,$(NETSIM)/scan_part/sim.log,scan_shift_tb,$(NETSIM)/scan_part,$(SIM_DEFINES),\
	  $(SIM_CELLS) $(SIM_MACROS) $(NETSIM)/scan_part/cns_part.v tests/netlist/scan_shift_tb.sv +seed=$(SCAN_SEED))

scan-sim-top: $(NETSIM)/netlist/cns_part.v $(NETSIM)/netlist/cns_top.v \
  $(NETSIM_PART)/scan_chains.tsv $(NETSIM_TOP)/scan_chains.tsv
	@mkdir -p $(NETSIM)/scan_top
	@echo "scan-sim-top: chains of $(NETSIM_TOP)"
	@python3 scripts/sim/scan_chains.py --chains $(NETSIM_TOP)/scan_chains.tsv \
	  --part-chains $(NETSIM_PART)/scan_chains.tsv --partitions $(NETSIM_PARTITIONS) \
	  --out $(NETSIM)/scan_top/scan_chains.svh
	$(call scan_copy,$(NETSIM)/netlist/cns_top.v,$(NETSIM_TOP)/scan_chains.tsv,$(SCAN_TOP_FAULT_$(SCAN_FAULT)),$(NETSIM)/scan_top/cns_top.v)
	@$(call run_sim,scan-sim-top,$(NETSIM)/scan_top/sim.log,scan_shift_tb,$(NETSIM)/scan_top,$(SIM_DEFINES) SCAN_TOP,\
	  $(SIM_CELLS) $(SIM_MACROS) $(NETSIM)/netlist/cns_part.v $(NETSIM)/scan_top/cns_top.v tests/netlist/scan_shift_tb.sv \
	  +seed=$(SCAN_SEED))

# Four-state reset check on the top's RTL and on the layout netlists of both
# levels, which hold the spare cells that synthesis never saw. The netlists
# are the final layouts' unless NETSIM_STAGE is given. RESET_DESIGN names the
# design file of the RTL. With RESET_FAULT=FILE:REGISTER the RTL run takes a
# copy of FILE.sv in which that register has lost its reset.
RESET_FAULT ?=
RESET_DESIGN ?= $(TOP_DESIGN)
RESET_SOURCES := $(call json_list,$(RESET_DESIGN),d["files"])
RESET_TOP_NETLIST ?= $(NETSIM)/netlist/cns_top.v
RESET_PART_NETLIST ?= $(NETSIM)/netlist/cns_part.v
RESET_FAULT_FILE := $(filter %/$(word 1,$(subst :, ,$(RESET_FAULT))).sv,$(RESET_SOURCES))
RESET_RTL := $(if $(RESET_FAULT),$(patsubst $(RESET_FAULT_FILE),$(NETSIM)/reset/$(notdir $(RESET_FAULT_FILE)),$(RESET_SOURCES)),$(RESET_SOURCES))

reset-check: NETSIM_STAGE = final
reset-check: $(RESET_SOURCES) $(RESET_PART_NETLIST) $(RESET_TOP_NETLIST)
	@mkdir -p $(NETSIM)/reset
	@$(if $(RESET_SOURCES),echo "reset-check: $(words $(RESET_SOURCES)) RTL files from $(RESET_DESIGN)",\
	  echo "reset-check: FAIL, no RTL files in $(RESET_DESIGN)"; exit 1)
	@$(if $(RESET_FAULT),$(if $(RESET_FAULT_FILE),true,echo "reset-check: FAIL, no $(RESET_FAULT) among the RTL files"; exit 1))
	@for netlist in $(RESET_TOP_NETLIST) $(RESET_PART_NETLIST); do \
	  [ -f $$netlist ] || { echo "reset-check: FAIL, no netlist $$netlist"; exit 1; }; \
	  echo "netlist: $$netlist of $$(date -r $$netlist '+%F %T')"; \
	done
	@$(if $(RESET_FAULT),python3 scripts/sim/drop_reset.py --file $(RESET_FAULT_FILE) \
	  --register $(word 2,$(subst :, ,$(RESET_FAULT))) --out $(NETSIM)/reset/$(notdir $(RESET_FAULT_FILE)),true)
	@echo "simulator: $(SIM_VERSION)"
	@status=0; \
	$(call run_sim,reset-check RTL,$(NETSIM)/reset/rtl.log,reset_check_tb,,$(SIM_DEFINES),\
	  $(SIM_CELLS) $(SIM_MACROS) $(RESET_RTL) tests/netlist/reset_check_tb.sv) || status=1; \
	$(call run_sim,reset-check netlist,$(NETSIM)/reset/netlist.log,reset_check_tb,,$(SIM_DEFINES),\
	  $(SIM_CELLS) $(SIM_MACROS) $(RESET_PART_NETLIST) $(RESET_TOP_NETLIST) tests/netlist/reset_check_tb.sv) || status=1; \
	if [ $$status -eq 0 ]; then echo "reset-check: PASS"; else echo "reset-check: FAIL"; fi; \
	exit $$status

# Memory BIST through the TAP on the layout netlists, clean and then with a
# stuck bit planted in one macro's model, whose fail bits alone must be set.
# Each run also records every March element at every macro port's pins.
# BIST_FAULT_EXPECT overrides the fail bits that the planted run expects, and
# BIST_FAULT_EXPECT_MACRO the macro whose fail bits and mismatches it expects.
BIST_FAULT_MACRO ?= u_part1/u_coef1
BIST_FAULT_EXPECT ?=
BIST_FAULT_EXPECT_MACRO ?= $(BIST_FAULT_MACRO)
BIST_FAULT_CORE := $(if $(filter u_obuf%,$(BIST_FAULT_MACRO)),$(SIM_TOP_CORE),$(SIM_PART_CORE))
BIST_HANDOFF ?= $(CHECK_HANDOFF)/bist
BIST_PART_DEF := $(NETSIM_PART)/$(NETSIM_PART_STAGE).def
BIST_TOP_DEF := $(NETSIM_TOP)/$(NETSIM_TOP_STAGE).def

# The hand-off keeps the logs of a passing run only, so that a failed or
# deliberately damaged run never leaves an old pass there.
bist-netlist: $(NETSIM)/netlist/cns_part.v $(NETSIM)/netlist/cns_top.v
	@mkdir -p $(NETSIM)/bist $(NETSIM)/bist_fault
	@rm -f $(BIST_HANDOFF)/clean.log $(BIST_HANDOFF)/fault.log
	@python3 scripts/sim/bist_ports.py --partitions $(NETSIM_PARTITIONS) --out $(NETSIM)/bist/bist_ports.svh
	@python3 scripts/sim/plant_stuck_bit.py --macro $(BIST_FAULT_MACRO) --expect-macro $(BIST_FAULT_EXPECT_MACRO) \
	  --partitions $(NETSIM_PARTITIONS) --model $(BIST_FAULT_CORE) \
	  --out-model $(NETSIM)/bist_fault/$(notdir $(BIST_FAULT_CORE)) --out-header $(NETSIM)/bist_fault/bist_fault.svh
	@echo "simulator: $(SIM_VERSION)"
	@status=0; \
	layout="+part_def=$(BIST_PART_DEF) +part_sha256=$$(sha256sum $(BIST_PART_DEF) | cut -c1-12) \
	  +top_def=$(BIST_TOP_DEF) +top_sha256=$$(sha256sum $(BIST_TOP_DEF) | cut -c1-12)"; \
	$(call run_sim,bist-netlist clean,$(NETSIM)/bist/clean.log,bist_tb,$(NETSIM)/bist,$(SIM_DEFINES),\
	  $(SIM_CELLS) $(SIM_MACROS) $(NETSIM)/netlist/cns_part.v $(NETSIM)/netlist/cns_top.v \
	  tests/netlist/bist_port_monitor.sv tests/netlist/bist_tb.sv $$layout) || status=1; \
	$(call run_sim,bist-netlist stuck bit,$(NETSIM)/bist/fault.log,bist_tb,$(NETSIM)/bist $(NETSIM)/bist_fault,$(SIM_DEFINES) BIST_FAULT,\
	  $(SIM_CELLS) $(patsubst $(BIST_FAULT_CORE),$(NETSIM)/bist_fault/$(notdir $(BIST_FAULT_CORE)),$(SIM_MACROS)) \
	  $(NETSIM)/netlist/cns_part.v $(NETSIM)/netlist/cns_top.v tests/netlist/bist_port_monitor.sv tests/netlist/bist_tb.sv \
	  $$layout $(if $(BIST_FAULT_EXPECT),+expect_fail=$(BIST_FAULT_EXPECT))) || status=1; \
	if [ $$status -eq 0 ]; then \
	  mkdir -p $(BIST_HANDOFF) && cp $(NETSIM)/bist/clean.log $(NETSIM)/bist/fault.log $(BIST_HANDOFF)/ \
	    && echo "bist-netlist: logs copied to $(BIST_HANDOFF)" || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "bist-netlist: PASS"; else echo "bist-netlist: FAIL"; fi; \
	exit $$status

# Layout pictures for the documents, generated from the routed levels
.PHONY: layout-picture layout-picture-top layout-picture-part
layout-picture: layout-picture-top layout-picture-part

layout-picture-top: export PICTURE_FILE = doc/layout.png
layout-picture-top: export PICTURE_WIDTH = 640
layout-picture-top: export MACRO_LEFS = $(SRAM)/lef/$(TOP_MACRO).lef $(PART)/cns_part.lef
layout-picture-top: $(TOP)/final.odb flow/lib/picture.tcl
	$(call run_viewer,final,cns_top,flow/lib/picture.tcl)

layout-picture-part: export PICTURE_FILE = doc/layout_part.png
layout-picture-part: export PICTURE_WIDTH = 320
layout-picture-part: export MACRO_LEFS = $(SRAM)/lef/$(PART_MACRO).lef
layout-picture-part: $(PART)/final.odb flow/lib/picture.tcl
	$(call run_viewer,final,cns_part,flow/lib/picture.tcl)


# Flat timing and supply electromigration

FLAT_EM := build/flat_em
FLAT_FAULT ?=
FLAT_ARGS ?=
EM_RUNS ?= $(CHECK_PART_RUN) $(CHECK_TOP_RUN)
EM_FAULT_RUN ?= build/signoff/cns_part
EM_CHECK := openroad -python -no_splash -exit scripts/em/check_em.py

.PHONY: flat-timing em-check check-fault-em

# Every mode at the slow and the fast corner, one session each; with
# FLAT_FAULT=FILE one damaged session, which must fail. FLAT_ARGS may name
# other sign-off runs (--top-run, --part-run).
flat-timing:
	@python3 scripts/timing/flat_timing.py --out $(FLAT_EM)/flat --threads $(THREADS) \
	  --top-run $(CHECK_TOP_RUN) --part-run $(CHECK_PART_RUN) --top-flow $(CHECK_TOP) --part-flow $(PART) $(FLAT_ARGS) \
	  $(if $(FLAT_FAULT),--fault $(FLAT_FAULT))

em-check:
	@status=0; \
	$(if $(strip $(EM_RUNS)),,echo "em-check: no sign-off run named"; status=1;) \
	for run in $(EM_RUNS); do \
	  $(EM_CHECK) --run $$run --out $(FLAT_EM)/em/$$(basename $$run) 2>&1 | grep -v '^\[WARNING ORD-0039\]'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	echo "em-check: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The check on damaged copies of the partition's current files and the LEF
check-fault-em:
	@status=0; caught=0; total=0; \
	for fault in tests/faults/em/*.json; do \
	  total=$$((total + 1)); \
	  $(EM_CHECK) --run $(EM_FAULT_RUN) --out $(FLAT_EM)/em/$$(basename $(EM_FAULT_RUN)) --fault $$fault 2>&1 \
	    | grep -v '^\[WARNING ORD-0039\]'; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then caught=$$((caught + 1)); else status=1; fi; \
	done; \
	[ $$total -gt 0 ] || status=1; \
	echo "check-fault-em: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL), $$caught of $$total caught"; \
	exit $$status


# Frame assembly across random port phases at both core clocks: steady
# traffic, then one port's receiver reset, in which no other port may skip an
# input frame, and short trials of eight resets of one port, each just after
# another port's sync word. FRAME_RTL may name other assembly files.
FRAME_TRIALS ?= 400
FRAME_SEED ?= 1
FRAME_PERIODS ?= 6.666 7.518
FRAME_RTL ?= rtl/adc_fifo.sv rtl/frame_assembler.sv rtl/frame_path.sv
FRAME_SOURCES = $(SIM_CELLS) rtl/cns_part_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/median_unit.sv rtl/dispatch.sv $(FRAME_RTL) tests/unit/frame_phases_tb.sv

.PHONY: frame-phases

frame-phases:
	@echo "simulator: $(SIM_VERSION)"
	@status=0; \
	for period in $(FRAME_PERIODS); do \
	  $(call run_sim,frame phases at $$period ns,build/frame_phases/$$period.log,frame_phases_tb,,$(SIM_DEFINES),\
	    $(FRAME_SOURCES) +period_ns=$$period +trials=$(FRAME_TRIALS) +seed=$(FRAME_SEED)) || status=1; \
	done; \
	echo "frame-phases: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status


# ADC port rates at both core clocks, each case a core period and the four
# ports' rates in percent from nominal. No port may lose an input frame or a
# word at a full FIFO, except the surplus frames of a port faster than another,
# and every frame's sync words must lie within the frame window. Give each run
# of one case its own ADC_RATE_LOGS to run several seeds side by side.
ADC_RATE_TRIALS ?= 8
ADC_RATE_FRAMES ?= 300
ADC_RATE_SEED ?= 1
ADC_RATE_LOGS ?= build/adc_rates
ADC_RATE_CASES ?= 6.666:8:8:8:8 6.666:17:17:17:17 6.666:3:0:0:0 6.666:0:0:-30:0 6.666:-55:-55:-55:-55 \
  7.518:3.8:3.8:3.8:3.8 7.518:0:3:0:0 7.518:0:0:0:-10 7.518:-60:-60:-60:-60
ADC_RATE_SOURCES = $(SIM_CELLS) rtl/cns_part_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/median_unit.sv rtl/dispatch.sv $(FRAME_RTL) tests/unit/adc_rates_tb.sv

.PHONY: adc-rates

adc-rates:
	@echo "simulator: $(SIM_VERSION)"
	@status=0; \
	for case in $(ADC_RATE_CASES); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  $(call run_sim,adc rates $$case,$(ADC_RATE_LOGS)/$$case.log,adc_rates_tb,,$(SIM_DEFINES),\
	    $(ADC_RATE_SOURCES) +period_ns=$$1 +rate0=$$2 +rate1=$$3 +rate2=$$4 +rate3=$$5 \
	    +trials=$(ADC_RATE_TRIALS) +frames=$(ADC_RATE_FRAMES) +seed=$(ADC_RATE_SEED)) || status=1; \
	done; \
	echo "adc-rates: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status


# Every bench in tests/unit on the RTL with the kit's cell and memory models,
# and the frame phases bench at both core clocks. UNIT_BENCHES may name fewer.
UNIT_BENCHES ?= $(filter-out frame_phases_tb,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))
UNIT_SOURCES = $(SIM_CELLS) $(SIM_MACROS) $(TOP_RTL)

.PHONY: unit-benches

unit-benches:
	@echo "simulator: $(SIM_VERSION)"
	@start=$$(date +%s); passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(call run_sim,$$bench,build/unit/$$bench.log,$$bench,,$(SIM_DEFINES),$(UNIT_SOURCES) tests/unit/$$bench.sv); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for period in $(FRAME_PERIODS); do \
	  if $(call run_sim,frame_phases_tb at $$period ns,build/unit/frame_phases_tb_$$period.log,frame_phases_tb,,$(SIM_DEFINES),\
	    $(FRAME_SOURCES) +period_ns=$$period +trials=$(FRAME_TRIALS) +seed=$(FRAME_SEED)); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit-benches: $$(( $$(date +%s) - start )) s in all"; \
	echo "unit-benches: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Bench on RTL copies under build/bench_copies. With the partitions' outputs
# ten cycles late, every run must pass at both core clocks. Each copy with a
# fault that a bench check guards must fail the runs named for it.
BENCH_COPIES := build/bench_copies
BENCH_PERIODS ?= 6.666 7.518

# bench_copy: kind, core periods, runs that must fail (empty: every run must pass), and the
# text that an ERROR line of each of those runs must hold (empty: any failure)
define bench_copy
	@python3 scripts/sim/bench_copy.py $(1) --out $(BENCH_COPIES)/$(1) --periods $(2)
	@status=0; \
	for period in $(2); do \
	  name=$(1)_$$(printf '%.3f' $$period | tr . p); out=$(BENCH_COPIES)/$(1)/so-$$period; \
	  echo "bench copy $(1) at $$period ns: signoff, log $$out.log"; \
	  $(SIGNOFF) run $(BENCH_COPIES)/$(1)/$$name.toml --only design,bench --out $$out > $$out.log 2>&1; \
	  runs=$$(ls $$out/bench/run.*.log 2>/dev/null | wc -l); \
	  [ $$runs -eq 12 ] || { echo "bench copy $(1) at $$period ns: $$runs runs, expected 12"; status=1; }; \
	  for log in $$out/bench/run.*.log; do \
	    run=$$(basename $$log .log); run=$${run#run.test=}; \
	    verdict=$$(grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && echo PASS || echo FAIL); \
	    if echo " $(3) " | grep -q " $$run "; then want=FAIL; else want=PASS; fi; \
	    [ -z "$(3)" ] || [ $$want = FAIL ] || continue; \
	    echo "  $$run: $$verdict, $$want required"; \
	    [ $$verdict = $$want ] || status=1; \
	    if [ -n "$(4)" ] && [ $$want = FAIL ] && ! grep -qE '^ERROR.*$(4)' $$log; then \
	      echo "  $$run: no ERROR line with '$(4)'"; status=1; \
	    fi; \
	  done; \
	  [ -n "$(3)" ] || grep -qE '^PASS +bench ' $$out.log || { echo "  bench check not passed"; status=1; }; \
	done; \
	echo "bench copy $(1): $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
endef

.PHONY: bench-delay bench-fails

bench-delay:
	$(call bench_copy,delay,$(BENCH_PERIODS),)

# Release 1.2's 67-cycle window leaves every port absent at 6.666 ns. With a
# 76-cycle window a port's first frame after its reset joins the open frame,
# and the others drop one each. A write buffer that never fills drops nothing.
# At 7.518 ns release 1.2 lets a core reset leave a frame with two input
# frames. A window of about a frame period takes a sync word 30 ADC cycles
# late. A first frame closed at its opening sync word leaves out ports whose
# sync words came after the memory clear. NOTCH taken one frame late, input
# taken 300 cycles after CTRL.RUN is cleared, and an uplink that leaves
# ul_valid high until the next clk edge after rst_n falls each break what a
# check derived from the ADC side, the latency bound or the reset samples
# guards. A changed word in the case folder that the design file names fails
# the runs that stream that case. Notch settings that follow NOTCH in every
# cycle change under a frame's last slot when frames come 69 cycles apart, and
# a direct write guarded against the wrong set meets port A's read of its word.
bench-fails:
	$(call bench_copy,window67,6.666,workload resets adc_faults config)
	$(call bench_copy,window67,7.518,resets,not one input frame of every port)
	$(call bench_copy,window76,6.666,resets)
	$(call bench_copy,window_next,6.666 7.518,adc_faults,absent in 0 frames with its sync 30 ADC cycles late)
	$(call bench_copy,first_absent,6.666 7.518,resets,absent from the first frame)
	$(call bench_copy,no_fill,6.666 7.518,config settings writes)
	$(call bench_copy,notch_late,6.666 7.518,settings,matched the exact reference)
	$(call bench_copy,run_late,6.666 7.518,downlink,frames kept arriving with CTRL.RUN off)
	$(call bench_copy,uplink_sync_reset,6.666,resets,ul_valid is not low during rst_n)
	$(call bench_copy,cases,6.666,workload backpressure,frame 1 word 5 is)
	$(call bench_copy,notch_every_cycle,6.666,settings,in every channel)
	$(call bench_copy,guard_other_set,6.666,config,in the cycle port B writes it)

# Whole build and sign-off

.PHONY: all signoff own-checks

all: handoff layout-picture

# Both levels to GDS, the sign-off command on each, partition first, and the
# project's own checks on the final layouts. Every step runs even after a
# failure, and only SIGNOFF PASS on both with every own check passed counts
# as signed off.
# SIGNOFF_RUN_ARGS passes options to every whole run, such as --release, or
# --record to renew runs/signoff.csv after a change that moves the figures.
SIGNOFF_LEVELS := cns_part cns_top
SIGNOFF_RUN_ARGS ?=
SIGNOFF_LOGS ?= build/logs
OWN_CHECKS := partition-feeds prove-part prove-top-mutants check-floorplan-part check-floorplan-top tm2-spacing scan-sim-part scan-sim-top \
  bist-netlist reset-check flat-timing em-check handoff-timing check-handoff-sdc pi-reports decap-report clock-insertion boundary-budget

signoff: handoff
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/signoff-summary.txt
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level, whole run"; \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_RUN_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/signoff-$$level.log; \
	  echo "$$(tail -n 1 $(SIGNOFF_LOGS)/signoff-$$level.log)" >> $(SIGNOFF_LOGS)/signoff-summary.txt; \
	done
	@$(MAKE) --no-print-directory own-checks || true
	@cat $(SIGNOFF_LOGS)/own-checks.txt >> $(SIGNOFF_LOGS)/signoff-summary.txt
	@echo; echo "signoff: summary"; cat $(SIGNOFF_LOGS)/signoff-summary.txt
	@! grep -qvE '^(SIGNOFF PASS|PASS )' $(SIGNOFF_LOGS)/signoff-summary.txt

# Every own check on the final layouts, each to its own log and a line in the
# summary
own-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/own-checks.txt
	@for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check NETSIM_STAGE=final > $(SIGNOFF_LOGS)/$$check.log 2>&1; status=$$?; \
	  tail -n 3 $(SIGNOFF_LOGS)/$$check.log; \
	  echo "$$( [ $$status -eq 0 ] && echo PASS || echo FAIL) $$check ($$(( $$(date +%s) - begin )) s)" \
	    >> $(SIGNOFF_LOGS)/own-checks.txt; \
	done
	@cat $(SIGNOFF_LOGS)/own-checks.txt
	@! grep -qv '^PASS ' $(SIGNOFF_LOGS)/own-checks.txt


# Partition feed points from the top grid

PARTITION_FEEDS := signoff/cns_part.feeds.toml
FEEDS_OUT := $(BUILD)/partition_feeds

.PHONY: partition-feeds

# Rewrite the committed feed points from the top's routed DEF. A changed file
# fails the target, so that a stale copy shows up with its diff. A changed top
# must keep release 1.1's feed points, so its file is compared and never
# written back.
partition-feeds:
	@mkdir -p $(FEEDS_OUT)
	@echo "partition-feeds: from $(CHECK_TOP)/final.def"
	@set -o pipefail; openroad -python -no_splash -exit scripts/power/partition_feeds.py --def $(CHECK_TOP)/final.def \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) --out $(FEEDS_OUT)/cns_part.feeds.toml 2>&1 \
	  | grep -v -e '^\[WARNING ORD-0039\]' -e '^\[INFO ODB-'
	@if cmp -s $(FEEDS_OUT)/cns_part.feeds.toml $(PARTITION_FEEDS); then \
	  echo "partition-feeds: PASS, $(PARTITION_FEEDS) is current"; \
	elif [ "$(CHECK_TOP)" = "$(TOP)" ]; then \
	  diff -u $(PARTITION_FEEDS) $(FEEDS_OUT)/cns_part.feeds.toml | head -40; \
	  cp $(FEEDS_OUT)/cns_part.feeds.toml $(PARTITION_FEEDS); \
	  echo "partition-feeds: FAIL, $(PARTITION_FEEDS) was stale and is now rewritten"; \
	  exit 1; \
	else \
	  diff -u $(PARTITION_FEEDS) $(FEEDS_OUT)/cns_part.feeds.toml | head -40; \
	  echo "partition-feeds: FAIL, $(CHECK_TOP) moves the feed points of $(PARTITION_FEEDS)"; \
	  exit 1; \
	fi


# TopMetal2 spacing beside wide lines (rule TM2.bR) on the top's final
# layout, which the sign-off command's DRC does not report. The script first
# checks itself on planted lines. The partition draws no TopMetal2.

.PHONY: tm2-spacing

tm2-spacing:
	@$(PYTHON_EXE) scripts/layout/topmetal2_spacing.py --gds $(CHECK_TOP)/final.gds --top cns_top


# Power-integrity reports

PI_OUT := $(CHECK_HANDOFF)/power
PI_PART_RUN ?= $(CHECK_PART_RUN)
PI_TOP_RUN ?= $(CHECK_TOP_RUN)
PI_LEVELS ?= cns_part:$(PI_PART_RUN) $(CHECK_TOP_NAME):$(PI_TOP_RUN)
DROP_MAP := $(or $(PYTHON_EXE),python3) scripts/power/drop_map.py

.PHONY: drop-maps pi-reports

# Drop maps of both levels for the documents
# RUN_NAME names the sign-off run in the records; the commit is the checkout's.
RUN_NAME ?= unrecorded
RUN_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

drop-maps:
	@$(DROP_MAP) --run $(PI_PART_RUN) --config signoff/cns_part.toml --prefix doc/ir_part --run-name $(RUN_NAME) --commit $(RUN_COMMIT)
	@$(DROP_MAP) --run $(PI_TOP_RUN) --config signoff/cns_top.toml --prefix doc/ir_top --run-name $(RUN_NAME) --commit $(RUN_COMMIT)

# Voltage and current files, figures, maps and electromigration tables of
# each level in PI_LEVELS (configuration name and run), from its sign-off run
pi-reports:
	@status=0; \
	$(if $(strip $(PI_LEVELS)),,echo "pi-reports: no level named"; status=1;) \
	for level in $(PI_LEVELS); do \
	  name=$${level%%:*}; run=$${level#*:}; out=$(PI_OUT)/$$name; \
	  echo "pi-reports: $$name from $$run"; \
	  rm -rf $$out; mkdir -p $$out/ir $$out/em; \
	  cp $$run/report.json $$out/ && cp $$run/ir/*.voltage.csv $$run/ir/*.current.csv $$run/ir/*.log $$out/ir/ || status=1; \
	  $(DROP_MAP) --run $$run --config signoff/$$name.toml --prefix $$out/ir/drop --summary $$out/ir/figures.txt \
	    --run-name $(RUN_NAME) --commit $(RUN_COMMIT) || status=1; \
	  $(EM_CHECK) --run $$run --out $$out/em --tables 2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee $$out/em/em.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	echo "pi-reports: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL), reports in $(PI_OUT)"; \
	exit $$status


# Proofs of the partition's write protection and BIST hold-off, from the
# inputs that the top can give it, each also run on damaged copies

.PHONY: prove-part

prove-part:
	@python3 tests/formal/prove.py --out build/formal


# Proofs that the top's surviving mutants change no output after reset, each
# also run on a damaged copy that must fail

.PHONY: prove-top-mutants

prove-top-mutants:
	@python3 tests/formal/prove_mutants.py --out build/formal-mutants


# Decap count, capacitance, charge per cycle and leakage of both levels, from
# their final layouts and sign-off runs

.PHONY: decap-report

# The core clock comes from the one period constant of the constraints
CORE_PERIOD_NS := $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' constraints/core_clock.sdc)

decap-report:
	@[ -n "$(CORE_PERIOD_NS)" ] || { echo "decap-report: FAIL, no core period in constraints/core_clock.sdc"; exit 1; }
	@python3 scripts/power/decap_report.py --part-def $(PART)/final.def --top-def $(CHECK_TOP)/final.def \
	  --part-run $(PI_PART_RUN) --top-run $(PI_TOP_RUN) --top-config signoff/$(CHECK_TOP_NAME).toml \
	  --clock-mhz $$(python3 -c 'print(round(1000 / $(CORE_PERIOD_NS), 3))') \
	  --out $(PI_OUT)/decap && echo "decap-report: PASS" || { echo "decap-report: FAIL"; exit 1; }


# Insertion delay of the core clock at both levels, at the slow and the fast
# corner, from the sign-off runs' netlists, extraction and routed layouts.
# CLOCK_ARGS may name other runs (--top-run, --part-run) or --out.

CLOCK_OUT ?= build/clock_insertion
CLOCK_ARGS ?=

.PHONY: clock-insertion

clock-insertion:
	@python3 scripts/timing/clock_insertion.py --timer $(PNR) --layout-tool $(PNR) --threads $(THREADS) \
	  --top-run $(CHECK_TOP_RUN) --part-run $(CHECK_PART_RUN) --part-lef $(PART)/cns_part.lef --out $(CLOCK_OUT) $(CLOCK_ARGS)


# Slack of each unit at placement and global route, from the endpoints that
# the flow writes at both levels

UNITS_OUT ?= build/timing_units

.PHONY: timing-units

timing-units:
	@python3 scripts/timing/unit_table.py --level cns_part=$(PART) --level cns_top=$(TOP) --out $(UNITS_OUT)/units.rst

# The global-routed stage of both levels in each sign-off mode, one session
# a level and mode, on the stage's own parasitics. It reads the stages that
# are there and never runs the flow.
GRT_MODES := func bist shift

.PHONY: grt-modes

grt-modes:
	@for mode in $(GRT_MODES); do \
	  $(MAKE) --no-print-directory grt-mode-part GRT_MODE=$$mode && $(MAKE) --no-print-directory grt-mode-top GRT_MODE=$$mode || exit 1; \
	done

.PHONY: grt-mode-part grt-mode-top

grt-mode-part: export FLOW_SDC = constraints/cns_part_$(GRT_MODE).sdc
grt-mode-part: export MACRO_LEFS = $(SRAM)/lef/$(PART_MACRO).lef
grt-mode-part: export SLOW_LIBS = $(PART_LIBS)
grt-mode-part: export FAST_LIBS = $(PART_FAST_LIBS)
grt-mode-part: export GRT_MODE := $(GRT_MODE)
grt-mode-part: export GRT_STAGE := 6_grt
grt-mode-part:
	$(call run_pnr,grt_$(GRT_MODE),cns_part,scripts/timing/grt_modes.tcl)
	@grep -h '^6_grt $(GRT_MODE):' $(PART)/logs/grt_$(GRT_MODE).log

grt-mode-top: export FLOW_SDC = constraints/cns_top_$(GRT_MODE).sdc
grt-mode-top: export MACRO_LEFS = $(SRAM)/lef/$(TOP_MACRO).lef $(PART)/cns_part.lef
grt-mode-top: export SLOW_LIBS = $(TOP_LIBS) $(PART)/cns_part_slow.lib
grt-mode-top: export FAST_LIBS = $(TOP_FAST_LIBS)
grt-mode-top: export GRT_MODE := $(GRT_MODE)
grt-mode-top: export GRT_STAGE := 6_grt
grt-mode-top:
	$(call run_pnr,grt_$(GRT_MODE),cns_top,scripts/timing/grt_modes.tcl)
	@grep -h '^6_grt $(GRT_MODE):' $(TOP)/logs/grt_$(GRT_MODE).log


# Partition boundary split from flat timing of a sign-off run pair, at the
# slow corner in func and bist mode, and each budget's margin on both sides,
# which fails when either side has none. BUDGET_PERIOD is the period that the
# split is for; BUDGET_RUNS names the folder that holds both levels' runs.

BUDGET_RUNS ?= build/signoff
BUDGET_PERIOD ?= 6.666
BUDGET_OUT ?= build/budget

.PHONY: boundary-budget

boundary-budget:
	@mkdir -p $(BUDGET_OUT)
	@status=0; for mode in func bist; do \
	  BUDGET_MODE=$$mode BUDGET_PARTITIONS="$(NETSIM_PARTITIONS)" BUDGET_PERIOD=$(BUDGET_PERIOD) BUDGET_UNCERTAINTY=0.225 \
	  BUDGET_OUT=$(BUDGET_OUT)/$${mode}_slow.tsv BUDGET_SDC=constraints/cns_top_$$mode.sdc \
	  BUDGET_LIBS="$(CELL_SLOW_LIB) $(SRAM)/lib/$(PART_MACRO)_slow_1p08V_125C.lib $(SRAM)/lib/$(TOP_MACRO)_slow_1p08V_125C.lib" \
	  BUDGET_TOP_NETLIST=$(BUDGET_RUNS)/cns_top/layout/final.v BUDGET_PART_NETLIST=$(BUDGET_RUNS)/cns_part/layout/final.v \
	  BUDGET_TOP_SPEF=$(BUDGET_RUNS)/cns_top/parasitics/slow_1p08V_125C.spef \
	  BUDGET_PART_SPEF=$(BUDGET_RUNS)/cns_part/parasitics/slow_1p08V_125C.spef \
	  sta -threads 1 -no_splash -no_init -exit scripts/timing/boundary_budget.tcl > $(BUDGET_OUT)/$${mode}_slow.log 2>&1 \
	    || status=1; \
	  grep '^budget:' $(BUDGET_OUT)/$${mode}_slow.log; \
	done; \
	[ $$status -eq 0 ] && python3 scripts/timing/budget_margin.py --config signoff/cns_part.toml \
	  --table func=$(BUDGET_OUT)/func_slow.tsv --table bist=$(BUDGET_OUT)/bist_slow.tsv


# Setup and hold gap between the flow's extraction and sign-off's

SLACK_GAP_FLOW ?= $(BUILD)
SLACK_GAP_SIGNOFF ?= build/signoff
SLACK_GAP_OUT ?= build/slack_gap

.PHONY: slack-gap

slack-gap:
	@python3 scripts/timing/slack_gap.py --flow $(SLACK_GAP_FLOW) --signoff $(SLACK_GAP_SIGNOFF) --out $(SLACK_GAP_OUT) \
	  --pnr "$(PNR) -threads 1 -no_splash -no_init -exit" --threads $(THREADS)
