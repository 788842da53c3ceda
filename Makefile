# Wobble detector build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := wobble_detector
THREADS ?= 8
FLOW_DIR := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDC_HELPER_DIR ?= /opt/signoff
export DESIGN FLOW_DIR PLATFORM_DIR SRAM_DIR THREADS SDC_HELPER_DIR

# Kit views, slow corner
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB) $(MACRO_LEFS) $(MACRO_LIBS) $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
export TECH_LEF CELL_LIB MACRO_LIBS

# Sources of each stage
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(KIT_VIEWS) tools/tools.mk
FLOW_COMMON := flow/settings.tcl $(SDC_FILES) $(KIT_VIEWS) tools/tools.mk
export RTL_FILES
export SDC := constraints/func.sdc
export SYNTH_DIR := $(FLOW_DIR)/synth

NETLIST := $(FLOW_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(DESIGN).odb
SCAN_DB := $(FLOW_DIR)/scan/$(DESIGN).odb
PDN_DB := $(FLOW_DIR)/pdn/$(DESIGN).odb
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN).odb
PLACE_DEF := $(FLOW_DIR)/place/$(DESIGN).def
PLACE_PNG := $(FLOW_DIR)/place/$(DESIGN).png

.PHONY: synth floorplan scan pdn place check-floorplan clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB) $(PLACE_PNG)

# Stamp a stage with the hash of its inputs
# The stamp is rewritten only when the hash changes, so a stage reruns when the content of its
# inputs changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(TOOL_VERSIONS)' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) has new inputs"; fi
endef

# Synthesis
$(FLOW_DIR)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no rtl/*.sv"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS))

$(NETLIST): $(FLOW_DIR)/synth/inputs.sha
	$(SYNTH_RUN) 2>&1 | tee $(FLOW_DIR)/synth/synth.log
	$(SYNTH_COUNT_RUN) 2>&1 | tee $(FLOW_DIR)/synth/counts.log

# Floorplan
$(FLOW_DIR)/floorplan/inputs.sha: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.sha
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan/floorplan.log

# Scan flop swap
$(FLOW_DIR)/scan/inputs.sha: $(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_COMMON))

$(SCAN_DB): $(FLOW_DIR)/scan/inputs.sha
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/scan/scan.log

# Power grid
$(FLOW_DIR)/pdn/inputs.sha: $(SCAN_DB) flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(SCAN_DB) flow/pdn.tcl $(FLOW_COMMON))

$(PDN_DB): $(FLOW_DIR)/pdn/inputs.sha
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn/pdn.log

# Placement
$(FLOW_DIR)/place/inputs.sha: $(PDN_DB) flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PDN_DB) flow/place.tcl $(FLOW_COMMON))

$(PLACE_DB) $(PLACE_DEF) &: $(FLOW_DIR)/place/inputs.sha
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place/place.log

$(PLACE_PNG): $(PLACE_DEF) flow/picture.tcl
	$(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/place/picture.log

# Floorplan check on the placed design
check-floorplan: $(PLACE_DB)
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/place/check_floorplan.log

clean:
	rm -rf $(FLOW_DIR)
