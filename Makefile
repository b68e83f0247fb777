# Rodriguesa-CNS build

include tools/tools.mk

SHELL := /bin/bash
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
PART_SDC ?= $(firstword $(call json_list,$(PART_DESIGN),(d.get("flow") or {}).get("sdc") or []) constraints/cns_part_func.sdc)
TOP_SDC ?= $(firstword $(call json_list,$(TOP_DESIGN),(d.get("flow") or {}).get("sdc") or []) constraints/cns_top_func.sdc)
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

.PHONY: synth-part floorplan-part pdn-part place-part clock-part synth-top floorplan-top pdn-top place-top clock-top ci-flow FORCE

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

$(PART)/place.sig: $(PART)/3_pdn.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/place.tcl scripts/scan/stitch.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(PART)/4_place.odb: $(PART)/place.sig
	$(call run_pnr,place,cns_part,flow/cns_part/place.tcl)

$(PART)/clock.sig: $(PART)/4_place.odb $(PART_SDC) $(SDC_SOURCES) flow/cns_part/setup.tcl flow/cns_part/clock.tcl flow/lib/clock.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS) $(PNR_CTS_OPTIONS))

$(PART)/5_clock.odb: $(PART)/clock.sig
	$(call run_pnr,clock,cns_part,flow/cns_part/clock.tcl)

# Partition views for the top, from the partition with its clock tree
$(PART)/abstract.sig: $(PART)/5_clock.odb flow/cns_part/setup.tcl flow/cns_part/abstract.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(PART)/cns_part.lef: $(PART)/abstract.sig
	$(call run_pnr,abstract,cns_part,flow/cns_part/abstract.tcl)

$(PART)/cns_part_slow.lib: $(PART)/cns_part.lef

$(PART)/%.png: $(PART)/%.odb flow/lib/picture.tcl
	$(call run_viewer,$*,cns_part,flow/lib/picture.tcl)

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

$(TOP)/place.sig: $(TOP)/3_pdn.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/place.tcl scripts/scan/stitch.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS))

$(TOP)/4_place.odb: $(TOP)/place.sig
	$(call run_pnr,place,cns_top,flow/cns_top/place.tcl)

$(TOP)/clock.sig: $(TOP)/4_place.odb $(TOP_SDC) $(SDC_SOURCES) flow/cns_top/setup.tcl flow/cns_top/clock.tcl flow/lib/clock.tcl $(FLOW_LIB) FORCE
	$(call signature,$(PNR_VERSION) $(PNR_OPTIONS) $(PNR_CTS_OPTIONS))

$(TOP)/5_clock.odb: $(TOP)/clock.sig
	$(call run_pnr,clock,cns_top,flow/cns_top/clock.tcl)

$(TOP)/%.png: $(TOP)/%.odb flow/lib/picture.tcl
	$(call run_viewer,$*,cns_top,flow/lib/picture.tcl)
