# Wobble detector build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := wobble_detector
THREADS ?= 8

# Layout flow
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
SPARES_DB := $(FLOW_DIR)/spares/$(DESIGN).odb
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
SPARE_PNG := $(FLOW_DIR)/final/spares.png
CORNER_VIEWS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: synth floorplan scan pdn spares global stitch place cts shift route eco gds final release-1.2 release-2.1 release-2.2 release-2.3 check-spares clock-report utilization check-floorplan path-classes pin-positions clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
spares: $(SPARES_DB)
global: $(GLOBAL_DB)
stitch: $(STITCH_DB)
place: $(PLACE_DB) $(PLACE_PNG)
cts: $(CTS_DB)
shift: $(SHIFT_DB)
route: $(ROUTE_DB)
eco: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS) $(FINAL_PNG)
final: gds $(SPARE_PNG)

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
$(FLOW_DIR)/floorplan/inputs.sha: $(NETLIST) flow/floorplan.tcl flow/pins.txt $(FLOW_COMMON) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/pins.txt $(FLOW_COMMON))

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

# Spare cell islands, fixed from here on
$(FLOW_DIR)/spares/inputs.sha: $(PDN_DB) flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PDN_DB) flow/spares.tcl $(FLOW_COMMON))

$(SPARES_DB): $(FLOW_DIR)/spares/inputs.sha
	$(PNR_RUN) flow/spares.tcl 2>&1 | tee $(FLOW_DIR)/spares/spares.log

# Global placement, with the regional gates fixed at the trunk
$(FLOW_DIR)/global/inputs.sha: $(SPARES_DB) flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(SPARES_DB) flow/global_place.tcl $(FLOW_COMMON))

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

# Repair on the routed layout in three rounds, the last of which writes the final views
$(FLOW_DIR)/eco/inputs.sha: $(ROUTE_DB) flow/eco.tcl flow/extract.tcl $(CORNER_VIEWS) $(FLOW_COMMON) FORCE
	$(call stamp,$(ROUTE_DB) flow/eco.tcl flow/extract.tcl $(CORNER_VIEWS) $(FLOW_COMMON))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW_DIR)/eco/inputs.sha
	ECO_ROUND=1 $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco/eco_round_1.log
	EXTRACT_DEF=$(FLOW_DIR)/eco/$(DESIGN)_round_1.def EXTRACT_SPEF=$(FLOW_DIR)/eco/round_1_signoff.spef \
		$(EXTRACT_RUN) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/eco/extract_round_1.log
	ECO_ROUND=shift ECO_SPEF=$(FLOW_DIR)/eco/round_1_signoff.spef $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco/eco_round_shift.log
	EXTRACT_DEF=$(FLOW_DIR)/eco/$(DESIGN)_round_shift.def EXTRACT_SPEF=$(FLOW_DIR)/eco/round_shift_signoff.spef \
		$(EXTRACT_RUN) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/eco/extract_round_shift.log
	ECO_ROUND=2 ECO_SPEF=$(FLOW_DIR)/eco/round_shift_signoff.spef $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco/eco.log

# Stream the GDS from the final DEF
# The technology file names its LEFs relative to the DEF's folder, so it is written there. The
# writer's dates are cleared afterwards, so that two builds of one layout give one checksum.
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
	python3 scripts/gds_dates.py $@

$(FINAL_PNG): $(FINAL_DEF) flow/route_picture.tcl
	$(VIEWER_RUN) flow/route_picture.tcl 2>&1 | tee $(FLOW_DIR)/final/picture.log

# Releases, rebuilt from their commits
# Each release is extracted with git archive into its own folder and built there by its own
# Makefile at eight threads. The routed database, DEF, netlist and GDS must equal those of its run
# record byte for byte. The older Makefiles call git for older commits, so they are given this
# repository.
RELEASE_THREADS := 8

# Release 1.2, the 155 MHz part: release 1.1 rebuilt and changed in metal alone
RELEASE_1_2_COMMIT := 1e95505
RELEASE_1_2_FINAL := build/metal/final
RELEASE_1_2_SHA256 := \
	44d8c738d2515bb299e565f994f25be03b4fc54056de25353b3b19d2f0727971:$(DESIGN).odb \
	0207352192b475916bfcf266cca4eec4e02dc5dbfcd4d5b7e83f76b814b45bd5:$(DESIGN).def \
	0ae6111920d73f0980078faec8859cb5faf9521e0a7bd7f5d2968d69e6b7bd85:$(DESIGN).v \
	992a8532fa2a85a9b8bc7fb24299ae6271dc9e4fa83327774ae59c156209464b:$(DESIGN).gds

# Release 2.1, the 175 MHz grade
RELEASE_2_1_COMMIT := fe27847
RELEASE_2_1_FINAL := build/flow/final
RELEASE_2_1_SHA256 := \
	9ddfda81a3e20ff66d8387e381bc03ce88eef7aeb48de1a9d194ef1fced24721:$(DESIGN).odb \
	bbd0e5d1d40791cef7ce503c687f796e5092b0358d82fea69de52d53703487bd:$(DESIGN).def \
	39d9a92b12b2a96db8084f1e6b99806c7cca9eb2d33ee7f1c32bd09a5f5bf8a5:$(DESIGN).v \
	539ef496a1027b80b7081e97efeea4183d11726618fe68d7941f73df9018887b:$(DESIGN).gds

# Release 2.2, the power recovery
RELEASE_2_2_COMMIT := e87e67e
RELEASE_2_2_FINAL := build/flow/final
RELEASE_2_2_SHA256 := \
	230a5c118269447fc46e1601396784c0aa74e28fd492c12c9ff73e9b6c06dc70:$(DESIGN).odb \
	7e861d91d3c5aca66f25ee21d9f0f2ddbeb1b84221b0166faa4a79332910c304:$(DESIGN).def \
	1e13e83b55691d88f959dec750c68d655ca69215d224601e5f52a822c000ad11:$(DESIGN).v \
	fb392d5c0c2a8325b334ef8c3f916d3090bd5a7e67ff4b24f0db47fb5d0d6d51:$(DESIGN).gds

# Release 2.3, three repairs
RELEASE_2_3_COMMIT := d73f359
RELEASE_2_3_FINAL := build/flow/final
RELEASE_2_3_SHA256 := \
	efe10d5b0047759b64d4c376e419a063e3685c898e18d8e34e40d258687fb399:$(DESIGN).odb \
	8245722f3a5c896b56af1eab02c2d6f5b7e7ec68ca302fd9a5f7f929c8dabc1a:$(DESIGN).def \
	09fcc58c0c6080b90732293a4cbfdfc04a54a38e2181e63a430d43fcd08ea1cb:$(DESIGN).v \
	ff60e76aafbf9eda0796897881a2f17285ddf41ab1e56294a8b4fb82f186161e:$(DESIGN).gds

# $(1) release name, $(2) variable prefix
define release_rule
release-$(1):
	@git rev-parse --verify -q $$($(2)_COMMIT)^{commit} > /dev/null || \
		{ echo "release-$(1): commit $$($(2)_COMMIT) is not in this repository"; exit 1; }
	rm -rf build/release_$(subst .,_,$(1))
	mkdir -p build/release_$(subst .,_,$(1))/tree
	git archive $$($(2)_COMMIT) | tar -x -C build/release_$(subst .,_,$(1))/tree
	git_dir=$$$$(git rev-parse --absolute-git-dir); cd build/release_$(subst .,_,$(1))/tree && \
		env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u FLOW_DIR -u RTL_FILES -u SDC -u SYNTH_DIR GIT_DIR=$$$$git_dir \
		make final THREADS=$$(RELEASE_THREADS) 2>&1 | tee ../final.log
	@for entry in $$($(2)_SHA256); do \
		file=build/release_$(subst .,_,$(1))/tree/$$($(2)_FINAL)/$$$${entry#*:}; \
		sum=$$$$(sha256sum < $$$$file | cut -d' ' -f1); \
		echo "release-$(1): $$$$sum $$$$file"; \
		test "$$$$sum" = "$$$${entry%%:*}" || { echo "release-$(1): $$$$file differs from release $(1)"; exit 1; }; \
	done
	@echo "release-$(1): rebuilt in build/release_$(subst .,_,$(1))/tree/$$($(2)_FINAL), equal to the release"
endef

$(eval $(call release_rule,1.2,RELEASE_1_2))
$(eval $(call release_rule,2.1,RELEASE_2_1))
$(eval $(call release_rule,2.2,RELEASE_2_2))
$(eval $(call release_rule,2.3,RELEASE_2_3))

# Pin shapes of release 1.2, which every layout keeps
# Rebuild release 1.2 first (make release-1.2); the file is committed.
pin-positions:
	PIN_SOURCE=build/release_1_2/tree/$(RELEASE_1_2_FINAL)/$(DESIGN).odb PIN_FILE=flow/pins.txt \
		PIN_ORIGIN="the routed database of release 1.2 (commit $(RELEASE_1_2_COMMIT)), rebuilt by make release-1.2" \
		$(PNR_RUN) scripts/pin_positions.tcl 2>&1 | tee build/release_1_2/pin_positions.log

# Spare cells: the map and the check
# The check compares every spare with its place at the spare stage, its ties and its open
# outputs, and measures the reach from every cell to an island. It then moves one spare in
# memory and must see that caught.
$(SPARE_PNG): $(FINAL_DEF) flow/spare_picture.tcl
	$(VIEWER_RUN) flow/spare_picture.tcl 2>&1 | tee $(FLOW_DIR)/final/spare_picture.log

check-spares: $(FINAL_DB) $(FLOW_DIR)/spares/spares.txt scripts/check_spares.tcl
	SPARES_SELFTEST=1 $(PNR_RUN) scripts/check_spares.tcl 2>&1 | \
		tee $(FLOW_DIR)/final/check_spares.log

# Clock report after the tree and after routing
# Each stage is reported even when an earlier one misses, and the target fails after them.
CLOCK_STAGES := cts final
UTILIZATION_STAGES := scan place cts

clock-report: $(foreach stage,$(CLOCK_STAGES),$(FLOW_DIR)/$(stage)/$(DESIGN).odb)
	status=0; \
	for stage in $(CLOCK_STAGES); do \
		CLOCK_STAGE=$$stage $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/clock_report.log || status=1; \
	done; \
	exit $$status

# Utilization from the scan swap, region density after placement and after the tree
utilization: $(foreach stage,$(UTILIZATION_STAGES),$(FLOW_DIR)/$(stage)/$(DESIGN).odb)
	status=0; \
	for stage in $(UTILIZATION_STAGES); do \
		UTILIZATION_STAGE=$$stage $(PNR_RUN) scripts/utilization.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/utilization.log || status=1; \
	done; \
	exit $$status

# Floorplan check on the placed design
check-floorplan: $(PLACE_DB)
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/place/check_floorplan.log

# Setup path classes of the placed design, at ideal clocks
path-classes: $(PLACE_DB) scripts/path_classes.tcl
	CLASS_REPORT=$(FLOW_DIR)/place/path_classes.txt $(PNR_RUN) scripts/path_classes.tcl 2>&1 | tee $(FLOW_DIR)/place/path_classes.log

# Feed points of the static IR analysis, from the routed layout
# The sign-off configuration includes the committed copy, which must match the layout.
POWER_SOURCES := $(FLOW_DIR)/final/power_sources.toml

$(POWER_SOURCES): $(FINAL_DB) scripts/power_sources.tcl flow/settings.tcl
	SOURCES_DB=$(FINAL_DB) SOURCES_FILE=$@ $(PNR_RUN) scripts/power_sources.tcl 2>&1 | tee $(FLOW_DIR)/final/power_sources.log

power-sources: $(POWER_SOURCES)
	@cmp -s $(POWER_SOURCES) signoff/power_sources.toml || \
		{ echo "power-sources: signoff/power_sources.toml differs from $(POWER_SOURCES)"; exit 1; }
	@echo "power-sources: signoff/power_sources.toml matches the layout"

# Hand-off views of the routed design
# Each view is made from the final database and the committed files alone. The timing models are
# written one mode and one corner to a session, from the constraints without the port drivers
# and the derates, which the chip applies to the block's arcs itself.
HANDOFF_DIR := build/handoff
VIEW_RUN = VIEW_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/views.tcl
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
HANDOFF_LEF := $(HANDOFF_DIR)/lef/$(DESIGN).lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/verilog/$(DESIGN).v $(HANDOFF_DIR)/verilog/$(DESIGN)_power.v
HANDOFF_GDS := $(HANDOFF_DIR)/gds/$(DESIGN).gds
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/sdc/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS)
VIEW_CONSTRAINTS := $(foreach file,$(notdir $(SDC_FILES)),$(HANDOFF_DIR)/constraints/$(file))

# The extraction rules are nominal. The slow corner takes maximum RC and the fast corner minimum
# RC, with the capacitance 12% above and below nominal, as the sign-off times them.
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88

$(HANDOFF_DIR)/inputs.sha: $(FINAL_DB) flow/views.tcl flow/settings.tcl $(SDC_FILES) $(CORNER_VIEWS) $(KIT_VIEWS) FORCE
	$(call stamp,$(FINAL_DB) flow/views.tcl flow/settings.tcl $(SDC_FILES) $(CORNER_VIEWS) $(KIT_VIEWS))

$(HANDOFF_LEF) $(HANDOFF_NETLISTS) &: $(HANDOFF_DIR)/inputs.sha
	VIEW_STEP=layout $(VIEW_RUN) 2>&1 | tee $(HANDOFF_DIR)/layout.log

# Nominal parasitics from the routed DEF and the kit's LEFs
# The database keeps the platform's estimated via resistance, a tenth of the technology LEF's,
# and the place-and-route tool's own extraction gives 0.3 to 0.5 fF more a pin than the
# sign-off's. The date is cleared so that two builds give one checksum.
$(HANDOFF_DIR)/spef/nominal.spef: $(HANDOFF_DIR)/inputs.sha $(FINAL_DEF) flow/extract.tcl
	VIEW_DIR=$(HANDOFF_DIR) $(EXTRACT_RUN) flow/extract.tcl 2>&1 | tee $(HANDOFF_DIR)/extract.log
	sed -i 's/^\*DATE ".*"$$/*DATE ""/' $@

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/$(DESIGN)_%.spef: $(HANDOFF_DIR)/spef/nominal.spef
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" = 1 || { echo "handoff: no capacitance unit of 1 PF in $<"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@

# Constraints for the timing models, without the port drivers and the derates
$(HANDOFF_DIR)/constraints/interfaces.sdc: constraints/interfaces.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell ' -e '^set_timing_derate ' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 5 || { echo "handoff: expected one driver and four derates in $<"; exit 1; }

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/spef/$(DESIGN)_slow.spef $(HANDOFF_DIR)/inputs.sha
	@mkdir -p $(@D)
	VIEW_STEP=sdc VIEW_MODE=$* $(VIEW_RUN) 2>&1 | tee $(HANDOFF_DIR)/sdc_$*.log

define timing_model
$(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2).lib: $(HANDOFF_DIR)/spef/$(DESIGN)_$(2).spef $(VIEW_CONSTRAINTS) $(HANDOFF_DIR)/inputs.sha
	@mkdir -p $$(@D)
	VIEW_STEP=liberty VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_RUN) 2>&1 | tee $(HANDOFF_DIR)/lib_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# Clock report document from the routed layout
# The regions are measured twice at the slow corner: on wires extracted at nominal RC, where the
# flow's clock targets are judged, and with the hand-off parasitics at maximum RC. Both runs only
# report their targets, so that the document also lists a miss, which make clock-report fails on.
CLOCK_DOC_DIR := $(HANDOFF_DIR)/clock
CLOCK_DOCUMENT := doc/clock_report.rst

clock-document: $(FINAL_DB) $(FINAL_DEF) $(HANDOFF_DIR)/spef/$(DESIGN)_slow.spef scripts/clock_report.tcl scripts/clock_document.py
	@mkdir -p $(CLOCK_DOC_DIR)
	CLOCK_STAGE=final CLOCK_TARGETS=report CLOCK_REPORT=$(CLOCK_DOC_DIR)/nominal.txt CLOCK_DATA=$(CLOCK_DOC_DIR)/nominal.tsv \
		$(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_DOC_DIR)/nominal.log
	CLOCK_STAGE=final CLOCK_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_slow.spef CLOCK_TARGETS=report \
		CLOCK_REPORT=$(CLOCK_DOC_DIR)/max_rc.txt CLOCK_DATA=$(CLOCK_DOC_DIR)/max_rc.tsv \
		$(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_DOC_DIR)/max_rc.log
	python3 scripts/clock_document.py --nominal $(CLOCK_DOC_DIR)/nominal.tsv --max-rc $(CLOCK_DOC_DIR)/max_rc.tsv \
		--layout $$(sha256sum $(FINAL_DEF) | cut -c1-16) > $(CLOCK_DOC_DIR)/clock_report.rst
	cp $(CLOCK_DOC_DIR)/clock_report.rst $(CLOCK_DOCUMENT)
	@echo "clock-document: $(CLOCK_DOCUMENT) written"

# Views read back by the tools that use them, then held to the design
# The check must also fail on each of four damaged copies: a pin moved to another side, a port's
# arcs removed, the fast model given the slow delays, and a pin removed.
READBACK_DIR := $(HANDOFF_DIR)/readback
READBACK_LIBS_slow := $(CELL_LIB) $(MACRO_LIBS)
READBACK_LIBS_fast := $(CORNER_VIEWS)
VIEW_BREAKS := side arc fast port
VIEW_BREAK_DIR := build/views_break
CHECK_VIEWS_RUN = python3 scripts/check_views.py --rtl rtl/$(DESIGN).sv --notes doc/integration.rst \
	--physical sg13g2_decap_8 sg13g2_decap_4

check-views: $(HANDOFF_VIEWS) doc/integration.rst scripts/readback_layout.tcl scripts/readback_timing.tcl scripts/check_views.py scripts/break_views.py
	@mkdir -p $(READBACK_DIR)
	for step in lef plain power; do \
		READBACK_STEP=$$step VIEW_DIR=$(HANDOFF_DIR) $(PNR_RUN) scripts/readback_layout.tcl 2>&1 | tee $(READBACK_DIR)/layout_$$step.log; \
	done
	for model in $(HANDOFF_LIBS); do \
		READBACK_STEP=model READBACK_MODEL=$$model VIEW_DIR=$(HANDOFF_DIR) $(TIMER_RUN) scripts/readback_timing.tcl 2>&1 | \
			tee $(READBACK_DIR)/$$(basename $$model .lib).log; \
	done
	for mode in $(VIEW_MODES); do \
		READBACK_STEP=slow READBACK_MODE=$$mode READBACK_LIBS="$(READBACK_LIBS_slow)" VIEW_DIR=$(HANDOFF_DIR) \
			$(TIMER_RUN) scripts/readback_timing.tcl 2>&1 | tee $(READBACK_DIR)/timing_slow_$$mode.log; \
		READBACK_STEP=fast READBACK_MODE=$$mode READBACK_LIBS="$(READBACK_LIBS_fast)" VIEW_DIR=$(HANDOFF_DIR) \
			$(TIMER_RUN) scripts/readback_timing.tcl 2>&1 | tee $(READBACK_DIR)/timing_fast_$$mode.log; \
	done
	$(CHECK_VIEWS_RUN) $(call view_files,$(HANDOFF_DIR)) 2>&1 | tee $(READBACK_DIR)/check_views.log
	for kind in $(VIEW_BREAKS); do \
		rm -rf $(VIEW_BREAK_DIR)/$$kind; \
		python3 scripts/break_views.py $(HANDOFF_DIR) $(VIEW_BREAK_DIR)/$$kind $$kind; \
		log=$(READBACK_DIR)/check_views_break_$$kind.log; status=0; \
		$(CHECK_VIEWS_RUN) $(call view_files,$(VIEW_BREAK_DIR)/$$kind) > $$log 2>&1 || status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q '^VIEWS FAIL$$' $$log; then \
			echo "check-views: the check did not fail on the damaged views ($$kind), see $$log"; exit 1; fi; \
		echo "check-views: the check fails on the damaged views ($$kind): $$(grep -m1 'FAIL' $$log)"; \
		rm -rf $(VIEW_BREAK_DIR)/$$kind; \
	done
	@echo "check-views: PASS"

view_files = --lef $(1)/lef/$(DESIGN).lef --netlist $(1)/verilog/$(DESIGN).v \
	--power-netlist $(1)/verilog/$(DESIGN)_power.v \
	--liberty $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/lib/$(DESIGN)_$(mode)_$(corner).lib))

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) | tee SHA256SUMS

# Worst read path of each memory on the hand-off views
MEMORY_READS := $(HANDOFF_DIR)/memory_reads.txt

# Entry gate enables, setup at the slow corner and hold at the fast one
GATE_ENABLES := $(HANDOFF_DIR)/gate_enables
.PHONY: gate-enables
gate-enables: $(HANDOFF_VIEWS) scripts/gate_enables.tcl
	READBACK_LIBS="$(READBACK_LIBS_slow)" VIEW_DIR=$(HANDOFF_DIR) GATE_CORNER=slow GATE_ENABLES=$(GATE_ENABLES)_slow.txt \
		$(TIMER_RUN) scripts/gate_enables.tcl 2>&1 | tee $(HANDOFF_DIR)/gate_enables_slow.log
	READBACK_LIBS="$(READBACK_LIBS_fast)" VIEW_DIR=$(HANDOFF_DIR) GATE_CORNER=fast GATE_ENABLES=$(GATE_ENABLES)_fast.txt \
		$(TIMER_RUN) scripts/gate_enables.tcl 2>&1 | tee $(HANDOFF_DIR)/gate_enables_fast.log

memory-reads: $(HANDOFF_VIEWS) scripts/memory_reads.tcl scripts/read_slow_views.tcl
	READBACK_LIBS="$(READBACK_LIBS_slow)" VIEW_DIR=$(HANDOFF_DIR) MEMORY_READS=$(MEMORY_READS) \
		$(TIMER_RUN) scripts/memory_reads.tcl 2>&1 | tee $(HANDOFF_DIR)/memory_reads.log

# Worst setup slack of each path class of the speed grade on the hand-off views
CLASS_SLACKS := $(HANDOFF_DIR)/class_slacks.txt

class-slacks: $(HANDOFF_VIEWS) scripts/class_slacks.tcl scripts/read_slow_views.tcl
	READBACK_LIBS="$(READBACK_LIBS_slow)" VIEW_DIR=$(HANDOFF_DIR) CLASS_REPORT=$(CLASS_SLACKS) \
		$(TIMER_RUN) scripts/class_slacks.tcl 2>&1 | tee $(HANDOFF_DIR)/class_slacks.log

.PHONY: handoff check-views clock-document memory-reads class-slacks

clean:
	rm -rf $(FLOW_DIR)

# Routed design against the pending list
# The reports stop on a missed target; the check after them holds each miss to the pending list.
check-flow: $(FINAL_DB)
	rm -f $(FLOW_DIR)/*/clock_report.txt $(FLOW_DIR)/*/utilization.txt
	-$(MAKE) clock-report
	-$(MAKE) utilization
	python3 scripts/check_flow.py --route-dir $(FLOW_DIR)/eco \
		--flow-dir $(FLOW_DIR) --clock-stages $(CLOCK_STAGES) --utilization-stages $(filter scan place,$(UTILIZATION_STAGES))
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

# Shared proof files
# A proof whose copies hold a clock gate runs on two steps per clock cycle, with a model of the
# gate cell, and first checks that model against a register with a load enable.
PROOF_COMMON := tests/common/proof_lib.tcl tests/common/sg13g2_slgcp_1.sv tests/common/clock_toggle.v \
	tests/common/gate_check.sv rtl/clock_gate.sv

# Lane window proof
# LANE_WINDOW_BREAK=window proves a lane whose window never shifts, and LANE_WINDOW_BREAK=schedule
# a sequencer that moves mac_first to a round's second frame. Both must fail.
LANE_WINDOW_TIMEOUT ?= 1800

.PHONY: check-lane-window
check-lane-window: rtl/correlator_lane.sv rtl/peak_search.sv rtl/burst_sequencer.sv \
		tests/lane_window/prove.tcl tests/lane_window/window_miter.sv tests/lane_window/schedule_check.sv $(PROOF_COMMON)
	tclsh tests/lane_window/prove.tcl --timeout $(LANE_WINDOW_TIMEOUT) $(if $(LANE_WINDOW_BREAK),--break $(LANE_WINDOW_BREAK))

# Stored valid proof
# STORED_VALID_BREAK=mask proves a snapshot that reads stored_valid without stored_fresh, and
# STORED_VALID_BREAK=fresh a writer whose fresh flags lose their reset too. Both must fail.
STORED_VALID_TIMEOUT ?= 900

.PHONY: check-stored-valid
check-stored-valid: rtl/strip_writer.sv rtl/burst_sequencer.sv rtl/wobble_detector.sv \
		tests/stored_valid/prove.tcl tests/stored_valid/stored_valid_miter.sv $(PROOF_COMMON)
	tclsh tests/stored_valid/prove.tcl --timeout $(STORED_VALID_TIMEOUT) $(if $(STORED_VALID_BREAK),--break $(STORED_VALID_BREAK))

# Testbench patch
# The lock holds tb/, so a change to the testbench first stands as a patch that only adds lines
# under tb/. This applies TB_PATCH to a copy of the tracked files and runs the sign-off's function
# checks there, each run in its own TB_PATCH_OUT. The copy gets a repository of its own, because
# git apply inside another repository's folder skips every file without an error, and the target
# fails unless the files changed are exactly those that the patch names.
TB_PATCH_DIR := build/tb_patch
TB_PATCH ?=
TB_PATCH_CHECKS ?= design,bench,coverage,mutants
TB_PATCH_OUT ?= $(TB_PATCH_DIR)/signoff

.PHONY: tb-patch tb-patch-tree
tb-patch: tb-patch-tree
	cd $(TB_PATCH_DIR)/tree && signoff run signoff/wobble_detector.toml --only $(TB_PATCH_CHECKS) \
		-j $(THREADS) --out $(abspath $(TB_PATCH_OUT))

tb-patch-tree: scripts/check_patch_adds.py
	@if [ -z "$(TB_PATCH)" ] || [ ! -f "$(TB_PATCH)" ]; then \
		echo "tb-patch: TB_PATCH names no patch file: [$(TB_PATCH)]"; exit 1; fi
	python3 scripts/check_patch_adds.py $(TB_PATCH) tb
	rm -rf $(TB_PATCH_DIR)/tree
	mkdir -p $(TB_PATCH_DIR)/tree
	git ls-files -z | tar --null -c -T - | tar -x -C $(TB_PATCH_DIR)/tree
	cd $(TB_PATCH_DIR)/tree && git init -q && git add -A && git apply --verbose $(abspath $(TB_PATCH))
	@cd $(TB_PATCH_DIR)/tree && git add --intent-to-add . && changed=$$(git diff --name-only | sort) && \
		named=$$(sed -n 's|^diff --git a/\(.*\) b/.*$$|\1|p' $(abspath $(TB_PATCH)) | sort) && \
		if [ -z "$$named" ] || [ "$$changed" != "$$named" ]; then \
			echo "tb-patch: the patch changed [$$changed], not the files it names [$$named]"; exit 1; fi; \
		echo "tb-patch: the patch changed $$(echo $$changed)"

# Round final proof
# ROUND_FINAL_BREAK=free proves the fits with a round base of any value instead of the
# sequencer's, and must fail.
ROUND_FINAL_TIMEOUT ?= 900

.PHONY: check-round-final
check-round-final: rtl/subpixel_fit.sv rtl/divider.sv rtl/burst_sequencer.sv rtl/wobble_detector.sv \
		tests/round_final/prove.tcl tests/round_final/round_final_miter.sv $(PROOF_COMMON)
	tclsh tests/round_final/prove.tcl --timeout $(ROUND_FINAL_TIMEOUT) $(if $(ROUND_FINAL_BREAK),--break $(ROUND_FINAL_BREAK))

checks: check-lane-window check-stored-valid check-round-final
