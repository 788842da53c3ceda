# Project checks

SIM := poppy
EQUIV := eqcheck

CHECK_DIR := build/checks
CHECK_THREADS ?= 4
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS := $(SRAM_DIR)/verilog

# Kit models of the cells and SRAMs
# The cell models' specify blocks hold zero delays and timing checks only, so they are left out.
SIM_MODELS := -nospecify +define+FUNCTIONAL \
	-v $(KIT_CELL_MODELS)/sg13g2_udp.v -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	-v $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),-v $(KIT_SRAM_MODELS)/$(macro).v)
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --threads $(CHECK_THREADS)

.PHONY: checks check-xprop check-scan check-equiv check-gating

checks: check-xprop check-scan check-equiv check-gating

# Judge a run: the exit status, then the bench's own pass line
# $(1) check, $(2) log, $(3) pass line pattern
define check_verdict
	if [ $$status -eq 124 ]; then echo "$(1): timed out, see $(2)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(1): exit $$status, see $(2)"; exit 1; fi; \
	if ! grep -q '$(3)' $(2); then echo "$(1): no pass line in $(2)"; exit 1; fi; \
	if grep -q 'FAIL' $(2); then echo "$(1): a failure is listed in $(2)"; exit 1; fi
endef

# Last netlist of the flow: the routed one, else one written from the latest database
# The flow's files are looked for, never made, so a check never starts a layout run.
CHECK_SOURCE := $(firstword $(wildcard $(FINAL_NETLIST) $(CTS_DB) $(PLACE_DB) $(STITCH_DB)))
CHECK_NETLIST := $(CHECK_DIR)/netlist/$(DESIGN).v

$(CHECK_DIR)/netlist/source.sha: FORCE
	@test -n "$(CHECK_SOURCE)" || { echo "checks: no stitched, placed or routed design in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(CHECK_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_NETLIST): $(CHECK_DIR)/netlist/source.sha scripts/write_netlist.tcl
	@echo "checks: netlist from $(CHECK_SOURCE)"
	@if [ "$(suffix $(CHECK_SOURCE))" = .v ]; then cp $(CHECK_SOURCE) $@; else \
		NETLIST_DB=$(CHECK_SOURCE) NETLIST_FILE=$@ $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(@D)/netlist.log; fi

# Four-state simulation of the RTL through every reset
# XPROP_BREAK=1 runs a copy of the RTL in which res_valid has lost its reset, and must fail.
XPROP_SEEDS ?= 1 2 3
XPROP_TIMEOUT ?= 600
XPROP_DIR := $(CHECK_DIR)/$(if $(filter 1,$(XPROP_BREAK)),xprop_break,xprop)

check-xprop: $(RTL_FILES) tests/xprop/xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	@sources="$(abspath $(RTL_FILES))"; \
	if [ "$(XPROP_BREAK)" = 1 ]; then \
		rm -rf $(XPROP_DIR)/rtl; mkdir -p $(XPROP_DIR)/rtl; cp $(RTL_FILES) $(XPROP_DIR)/rtl/; \
		sed -i '/^ *res_valid <= 1.b0;$$/d' $(XPROP_DIR)/rtl/result_link.sv; \
		if cmp -s rtl/result_link.sv $(XPROP_DIR)/rtl/result_link.sv; then \
			echo "check-xprop: the reset of res_valid was not found in rtl/result_link.sv"; exit 1; fi; \
		echo "check-xprop: XPROP_BREAK=1, res_valid has no reset in this copy, so this run must fail"; \
		sources="$(abspath $(XPROP_DIR))/rtl/*.sv"; \
	fi; \
	for seed in $(XPROP_SEEDS); do \
		echo "check-xprop: four-state run of the RTL from an unknown start, seed $$seed"; \
		log=$(XPROP_DIR)/sim_$$seed.log; status=0; \
		( cd $(XPROP_DIR) && timeout $(XPROP_TIMEOUT) $(SIM_RUN) --top xprop_tb --seed $$seed $(SIM_MODELS) \
			$$sources $(CURDIR)/tests/xprop/xprop_tb.sv +seed=$$seed ) 2>&1 | tee $$log || status=$${PIPESTATUS[0]}; \
		$(call check_verdict,check-xprop,$$log,^XPROP PASS$$); \
	done; \
	echo "check-xprop: PASS, seeds $(XPROP_SEEDS) in $$SECONDS s"

# Scan shift through every chain of the last netlist
# SCAN_BREAK=1 cuts chain SCAN_BREAK_CHAIN at its middle flop in a copy of the netlist, and must fail.
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800
SCAN_BREAK_CHAIN ?= 7
SCAN_DIR := $(CHECK_DIR)/$(if $(filter 1,$(SCAN_BREAK)),scan_break,scan)

check-scan: $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv scripts/edit_netlist.tcl
	@test -f $(CHAINS) || { echo "check-scan: no chain list $(CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@awk '/^#/ {next} /^chain/ {chain = $$2; position = 0; next} NF {gsub(/\\/, ""); \
		printf "check_flop(%d, %d, dut.\\%s .Q);\n", chain, position++, $$0}' $(CHAINS) > $(SCAN_DIR)/flops.svh
	@echo "check-scan: $$(wc -l < $(SCAN_DIR)/flops.svh) flops listed in $(CHAINS)"
	@netlist=$(CURDIR)/$(CHECK_NETLIST); \
	if [ "$(SCAN_BREAK)" = 1 ]; then \
		flop=$$(awk -v chain=$(SCAN_BREAK_CHAIN) '/^chain/ {active = $$2 == chain; size = $$4; position = 0; next} \
			active && NF && position++ == int(size / 2) {print; exit}' $(CHAINS)); \
		test -n "$$flop" || { echo "check-scan: no chain $(SCAN_BREAK_CHAIN) in $(CHAINS)"; exit 1; }; \
		netlist=$(CURDIR)/$(SCAN_DIR)/$(DESIGN).v; \
		tclsh scripts/edit_netlist.tcl $(CHECK_NETLIST) $$netlist cut-scan "$$flop"; \
		echo "check-scan: SCAN_BREAK=1, chain $(SCAN_BREAK_CHAIN) is cut in this copy, so this run must fail"; \
	fi; \
	echo "check-scan: shift simulation of $$netlist"; \
	log=$(SCAN_DIR)/sim.log; status=0; \
	( cd $(SCAN_DIR) && timeout $(SCAN_TIMEOUT) $(SIM_RUN) --top scan_shift_tb --seed $(SCAN_SEED) $(SIM_MODELS) -I . \
		$$netlist $(CURDIR)/tests/scan/scan_shift_tb.sv +chains=$(CURDIR)/$(CHAINS) +seed=$(SCAN_SEED) ) \
		2>&1 | tee $$log || status=$${PIPESTATUS[0]}; \
	$(call check_verdict,check-scan,$$log,^SCAN PASS); \
	echo "check-scan: PASS in $$SECONDS s"

# Equivalence of the last netlist with the RTL, in functional mode
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs in in/. EQUIV_BREAK=1 swaps res_valid and res_last in the
# netlist copy, and must fail.
EQUIV_BUDGET ?= 1800
EQUIV_RUN := $(if $(filter 1,$(EQUIV_BREAK)),equiv_break,equiv)
EQUIV_LIBS := $(realpath $(CELL_LIB) $(MACRO_LIBS))
CHECK_COMMA := ,
CHECK_EMPTY :=
CHECK_SPACE := $(CHECK_EMPTY) $(CHECK_EMPTY)
EQUIV_LIBERTY := $(subst $(CHECK_SPACE),$(CHECK_COMMA)$(CHECK_SPACE),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

check-equiv: $(CHECK_NETLIST) tools/equiv/wobble_detector.yaml scripts/edit_netlist.tcl
	@test $(words $(EQUIV_LIBS)) -eq $(words $(CELL_LIB) $(MACRO_LIBS)) || { echo "check-equiv: a Liberty file is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@work=$$(realpath $(CHECK_DIR))/$(EQUIV_RUN); rm -rf $$work; mkdir -p $$work/in; \
	echo "check-equiv: reference from the RTL without scan_out"; \
	timeout 600 $(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(CHECK_THREADS) --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; echo "check-equiv: no reference"; exit 1; }; \
	test -s $$work/in/ref.v || { echo "check-equiv: the reference is empty"; exit 1; }; \
	grep -v '^\(wire\|memory\|module\|file\|box\|warning\) ' $$work/in/ref.findings | sed 's/^/check-equiv: reference finding: /'; \
	echo "check-equiv: netlist copy without scan_out"; \
	tclsh scripts/edit_netlist.tcl $(CHECK_NETLIST) $$work/in/net.v remove-output scan_out; \
	echo "check-equiv: netlist copy without the spare cells$(if $(SPARES_USED), but those in $(SPARES_USED))"; \
	tclsh scripts/edit_netlist.tcl $$work/in/net.v $$work/in/net.v remove-cells spare_ $(SPARES_USED); \
	if [ "$(EQUIV_BREAK)" = 1 ]; then \
		tclsh scripts/edit_netlist.tcl $$work/in/net.v $$work/in/net.v swap-nets res_valid res_last; \
		echo "check-equiv: EQUIV_BREAK=1, res_valid and res_last are swapped in this copy, so this run must fail"; \
	fi; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		tools/equiv/wobble_detector.yaml > $$work/job.yaml; \
	echo "check-equiv: proving $(CHECK_SOURCE) in $$work"; \
	start=$$(date +%s); status=0; \
	( cd $$work && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQUIV) --config job.yaml ) 2>&1 | tee $$work/run.log \
		|| status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(CHECK_SOURCE) exit $$status in $$seconds s" > $$work/result.txt; \
	if [ $$status -eq 124 ]; then echo "check-equiv: timed out after $$seconds s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "check-equiv: exit $$status after $$seconds s, see $$work/eqcheck.log"; exit 1; fi; \
	grep -q 'Verdict: EQUIVALENT (exit 0)' $$work/eqcheck.log || { echo "check-equiv: no verdict in $$work/eqcheck.log"; exit 1; }; \
	echo "check-equiv: PASS, equivalent in $$seconds s"

# Lane and strip memory pin gating in every run of the testbench, with a monitor bound to their clocks,
# the pins of every memory held to the rising edges of its clock, the strip FIFO entries that the core
# may take held still, and the held phase marker held while it crosses to the core
# GATING_BREAK=lane_in_use runs a copy of the RTL in which a lane never leaves use,
# GATING_BREAK=test_enable one in which lane 2's gate takes an inverted test enable,
# GATING_BREAK=sram_output one in which memory 2's output gate is held open,
# GATING_BREAK=fifo_clear one whose strip FIFO entries clear at the pixel reset, and
# GATING_BREAK=phase_held one whose held phase marker clears at the lens reset. All five must fail.
# Each applies the fault patch that the sign-off's faults check plants, so the two share one copy.
GATING_FAULT_lane_in_use := tests/faults/lane_in_use_held.patch
GATING_FAULT_test_enable := tests/faults/lane_gate_test_inverted.patch
GATING_FAULT_sram_output := tests/faults/sram_output_gate_held.patch
GATING_FAULT_fifo_clear := tests/faults/fifo_entry_pixel_clear.patch
GATING_FAULT_phase_held := tests/faults/phase_held_lens_reset.patch
GATING_TIMEOUT ?= 300
GATING_DIR := $(CHECK_DIR)/$(if $(GATING_BREAK),gating_break_$(GATING_BREAK),gating)
GATING_BENCH := model/wobble_model.sv tb/wobble_bench_pkg.sv tb/wobble_detector_tb.sv tests/gating/lane_gate_check.sv \
	tests/gating/memory_pin_timing.sv tests/gating/strip_fifo_hold.sv tests/gating/phase_marker_hold.sv
# Each run takes the core clock's period from design.json, as the sign-off's testbench runs do.
GATING_RUNS := $(shell python3 -c "import json; design = json.load(open('design.json')); \
	period = next(clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'core_clk'); \
	print(' '.join(run.replace(' ', ',') + f',+period_ns={period}' for run in design['bench']['plusargs']))")

check-gating: $(RTL_FILES) $(GATING_BENCH) design.json $(wildcard tests/faults/*.patch)
	@test -n "$(GATING_RUNS)" || { echo "check-gating: no testbench runs in design.json"; exit 1; }
	@mkdir -p $(GATING_DIR)
	@sources="$(abspath $(RTL_FILES))"; \
	if [ -n "$(GATING_BREAK)" ]; then \
		fault="$(GATING_FAULT_$(GATING_BREAK))"; \
		test -n "$$fault" || { echo "check-gating: GATING_BREAK is lane_in_use, test_enable, sram_output, fifo_clear or phase_held"; exit 1; }; \
		rm -rf $(GATING_DIR)/rtl; mkdir -p $(GATING_DIR)/rtl; cp $(RTL_FILES) $(GATING_DIR)/rtl/; \
		patch -s -p1 -d $(GATING_DIR) < $$fault || { echo "check-gating: $$fault does not apply"; exit 1; }; \
		if diff -q rtl $(GATING_DIR)/rtl > /dev/null; then \
			echo "check-gating: the edit for $(GATING_BREAK) was not made"; exit 1; fi; \
		diff rtl $(GATING_DIR)/rtl | sed 's/^/check-gating: /' || true; \
		echo "check-gating: GATING_BREAK=$(GATING_BREAK), so this run must fail"; \
		sources="$(abspath $(GATING_DIR))/rtl/*.sv"; \
	fi; \
	for run in $(GATING_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); seed=$$(echo $$run | tr ',' '\n' | sed -n 's/^+seed=\([0-9]*\)$$/\1/p'); \
		test -n "$$seed" || { echo "check-gating: no +seed in $$run"; exit 1; }; \
		echo "check-gating: $$args"; \
		log=$(GATING_DIR)/$$(echo $$run | sed 's/+//g; s/=/-/g; s/,/_/g').log; status=0; \
		( cd $(GATING_DIR) && timeout $(GATING_TIMEOUT) $(SIM_RUN) --top wobble_detector_tb --seed $$seed $(SIM_MODELS) \
			+incdir+$(CURDIR)/tb $$sources $(addprefix $(CURDIR)/,$(GATING_BENCH)) $$args ) > $$log 2>&1 || status=$$?; \
		grep -h '^GATING' $$log | sed 's/^/check-gating:   /' || true; \
		$(call check_verdict,check-gating,$$log,^GATING PASS$$); \
		grep -q '^BENCH PASS' $$log || { echo "check-gating: the testbench did not pass, see $$log"; exit 1; }; \
	done; \
	echo "check-gating: PASS, $(words $(GATING_RUNS)) runs in $$SECONDS s"
