# Tool commands and options

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# The constraints source the sign-off helper, which synthesis may read only
# from a folder named to it.
SYNTH_SDC_DIR := /opt/signoff

# Scan flops and latches are kept out of synthesis: the scan swap after the
# floorplan turns every flip-flop into its twin, and the clock gates come from
# the RTL.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll*

# Place and route
PNR := laypnr
PNR_OPTIONS := -threads $(THREADS) -no_splash -no_init -exit
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

# The tree builder spends skew on timing unless bounded; the planned skew of
# the macros is built after it instead.
PNR_CTS_OPTIONS := -max_skew 0.2

# Pictures come from OpenROAD, which reads the stage's DEF.
VIEWER := openroad
VIEWER_OPTIONS := -threads $(THREADS) -no_splash -no_init -exit

# run_synth: top, output folder, sources, SDC, black boxes, Liberty files
define run_synth
	@mkdir -p $(2)/logs
	@echo "synthesis: $(1)"
	@start=$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_BLACKBOXES="$(5)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_LIBS="$(6)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }; \
	echo "synthesis: $(1) done in $$(( $$(date +%s) - start )) s"; \
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(2)/logs/synth.log
endef

# run_pnr: stage name, block, script
define run_pnr
	@mkdir -p $(BUILD)/$(2)/logs $(BUILD)/$(2)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	FLOW_STAGE=$(1) FLOW_BLOCK=$(2) FLOW_OUT=$(BUILD)/$(2) FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
	$(PNR) $(PNR_OPTIONS) $(3) > $(BUILD)/$(2)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/logs/$(1).log; exit 1; }; \
	echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"
endef

# run_viewer: stage name, block, script
define run_viewer
	@echo "picture: $(2) $(1)"
	@FLOW_STAGE=$(1) FLOW_BLOCK=$(2) FLOW_OUT=$(BUILD)/$(2) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) $(VIEWER_OPTIONS) $(3) > $(BUILD)/$(2)/logs/$(1)_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/logs/$(1)_picture.log; exit 1; }
endef

# Routing, final layout and views
# The router and the stages after it get 8 threads of their own.
ROUTE_THREADS := 8
ROUTE_PNR_OPTIONS := -threads $(ROUTE_THREADS) -no_splash -no_init -exit

# run_route_stage: stage name, block, script, added environment, log name
define run_route_stage
	@mkdir -p $(BUILD)/$(2)/logs $(BUILD)/$(2)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	FLOW_STAGE=$(1) FLOW_BLOCK=$(2) FLOW_OUT=$(BUILD)/$(2) $(4) \
	$(PNR) $(ROUTE_PNR_OPTIONS) $(3) > $(BUILD)/$(2)/logs/$(5).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/logs/$(5).log; exit 1; }; \
	echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"; \
	grep -hE '^[0-9a-z_]+: .*(WNS|corner,|markers|cells,)' $(BUILD)/$(2)/logs/$(5).log || true
endef
