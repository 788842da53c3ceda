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
GLOBAL_DB := $(FLOW_DIR)/global/$(DESIGN).odb
STITCH_DB := $(FLOW_DIR)/stitch/$(DESIGN).odb
CHAINS := $(FLOW_DIR)/scan/chains.txt
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN).odb
PLACE_DEF := $(FLOW_DIR)/place/$(DESIGN).def
PLACE_PNG := $(FLOW_DIR)/place/$(DESIGN).png
CTS_DB := $(FLOW_DIR)/cts/$(DESIGN).odb
SHIFT_DB := $(FLOW_DIR)/shift/$(DESIGN).odb
ROUTE_DB := $(FLOW_DIR)/route/$(DESIGN).odb
FINAL_DB := $(FLOW_DIR)/final/$(DESIGN).odb
FINAL_DEF := $(FLOW_DIR)/final/$(DESIGN).def
FINAL_NETLIST := $(FLOW_DIR)/final/$(DESIGN).v
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN).gds
FINAL_PNG := $(FLOW_DIR)/final/$(DESIGN).png
CORNER_VIEWS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: synth floorplan scan pdn global stitch place cts shift route eco gds final clock-report utilization check-floorplan clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
global: $(GLOBAL_DB)
stitch: $(STITCH_DB)
place: $(PLACE_DB) $(PLACE_PNG)
cts: $(CTS_DB)
shift: $(SHIFT_DB)
route: $(ROUTE_DB)
eco: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS) $(FINAL_PNG)
final: gds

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

# Global placement, with the regional gates fixed at the trunk
$(FLOW_DIR)/global/inputs.sha: $(PDN_DB) flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PDN_DB) flow/global_place.tcl $(FLOW_COMMON))

$(GLOBAL_DB): $(FLOW_DIR)/global/inputs.sha
	$(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global/global.log

# Scan chains, stitched on the global places
$(FLOW_DIR)/stitch/inputs.sha: $(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_COMMON))

$(STITCH_DB) $(CHAINS) &: $(FLOW_DIR)/stitch/inputs.sha
	$(PNR_RUN) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_DIR)/stitch/stitch.log

# Placement
$(FLOW_DIR)/place/inputs.sha: $(STITCH_DB) flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(STITCH_DB) flow/place.tcl $(FLOW_COMMON))

$(PLACE_DB) $(PLACE_DEF) &: $(FLOW_DIR)/place/inputs.sha
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place/place.log

$(PLACE_PNG): $(PLACE_DEF) flow/picture.tcl
	$(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/place/picture.log

# Clock trees and timing repair at both corners
$(FLOW_DIR)/cts/inputs.sha: $(PLACE_DB) flow/cts.tcl $(CORNER_VIEWS) $(FLOW_COMMON) FORCE
	$(call stamp,$(PLACE_DB) flow/cts.tcl $(CORNER_VIEWS) $(FLOW_COMMON))

$(CTS_DB): $(FLOW_DIR)/cts/inputs.sha
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts/cts.log

# Hold repair in shift mode
$(FLOW_DIR)/shift/inputs.sha: $(CTS_DB) flow/shift_hold.tcl $(CORNER_VIEWS) $(FLOW_COMMON) FORCE
	$(call stamp,$(CTS_DB) flow/shift_hold.tcl $(CORNER_VIEWS) $(FLOW_COMMON))

$(SHIFT_DB): $(FLOW_DIR)/shift/inputs.sha
	$(PNR_RUN) flow/shift_hold.tcl 2>&1 | tee $(FLOW_DIR)/shift/shift.log

# Routing, fill and the final views
$(FLOW_DIR)/route/inputs.sha: $(SHIFT_DB) flow/route.tcl $(CORNER_VIEWS) $(FLOW_COMMON) FORCE
	$(call stamp,$(SHIFT_DB) flow/route.tcl $(CORNER_VIEWS) $(FLOW_COMMON))

$(ROUTE_DB): $(FLOW_DIR)/route/inputs.sha
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route/route.log

# Hold repair on the routed layout, which writes the final views
$(FLOW_DIR)/eco/inputs.sha: $(ROUTE_DB) flow/eco.tcl $(CORNER_VIEWS) $(FLOW_COMMON) FORCE
	$(call stamp,$(ROUTE_DB) flow/eco.tcl $(CORNER_VIEWS) $(FLOW_COMMON))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW_DIR)/eco/inputs.sha
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco/eco.log

# Stream the GDS from the final DEF
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
FINAL_LYT := $(FLOW_DIR)/final/$(DESIGN).lyt
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FINAL_LYT): $(PLATFORM_DIR)/sg13g2.lyt $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LAYER_MAP)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)/final \
		--map-files $(LAYER_MAP)

# The memories' GDS leaves the corner and edge cells of their bit arrays empty.
$(FINAL_GDS): export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(FINAL_GDS): $(FINAL_DEF) $(FINAL_LYT) $(CELL_GDS)
	$(STREAM_RUN) -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) -rd in_files="$(CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_LYT) -rd layer_map=$(LAYER_MAP) \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/final/gds.log
	@! grep -q "ERROR" $(FLOW_DIR)/final/gds.log

$(FINAL_PNG): $(FINAL_DEF) flow/route_picture.tcl
	$(VIEWER_RUN) flow/route_picture.tcl 2>&1 | tee $(FLOW_DIR)/final/picture.log

# Clock report after the tree and after routing
# Each stage is reported even when an earlier one misses, and the target fails after them.
clock-report: $(CTS_DB) $(FINAL_DB)
	status=0; \
	for stage in cts final; do \
		CLOCK_STAGE=$$stage $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/clock_report.log || status=1; \
	done; \
	exit $$status

# Utilization from the scan swap, region density after placement and after the tree
utilization: $(SCAN_DB) $(PLACE_DB) $(CTS_DB)
	status=0; \
	for stage in scan place cts; do \
		UTILIZATION_STAGE=$$stage $(PNR_RUN) scripts/utilization.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/utilization.log || status=1; \
	done; \
	exit $$status

# Floorplan check on the placed design
check-floorplan: $(PLACE_DB)
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/place/check_floorplan.log

# Feed points of the static IR analysis, from the routed layout
# The sign-off configuration includes the committed copy, which must match the layout.
POWER_SOURCES := $(FLOW_DIR)/final/power_sources.toml

$(POWER_SOURCES): $(FINAL_DB) scripts/power_sources.tcl flow/settings.tcl
	SOURCES_DB=$(FINAL_DB) SOURCES_FILE=$@ $(PNR_RUN) scripts/power_sources.tcl 2>&1 | tee $(FLOW_DIR)/final/power_sources.log

power-sources: $(POWER_SOURCES)
	@cmp -s $(POWER_SOURCES) signoff/power_sources.toml || \
		{ echo "power-sources: signoff/power_sources.toml differs from $(POWER_SOURCES)"; exit 1; }
	@echo "power-sources: signoff/power_sources.toml matches the layout"

clean:
	rm -rf $(FLOW_DIR)

# Routed design against the pending list
# The reports stop on a missed target; the check after them holds each miss to the pending list.
check-flow: $(FINAL_DB)
	rm -f $(FLOW_DIR)/*/clock_report.txt $(FLOW_DIR)/*/utilization.txt
	-$(MAKE) clock-report
	-$(MAKE) utilization
	python3 scripts/check_flow.py
	$(MAKE) power-sources

# Whole sign-off on the routed design, then the project's own checks
signoff: final
	signoff run signoff/wobble_detector.toml -j $(THREADS) --out build/signoff/wobble_detector
	$(MAKE) check-flow checks

# Test command
ci:
	bash scripts/ci.sh

.PHONY: check-flow signoff ci power-sources

include tools/checks.mk
