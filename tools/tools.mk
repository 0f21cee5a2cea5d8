# synthesis
SYNTHESIS_TOOL := $(shell gatesyn --version 2>/dev/null)
synthesize = BUILD_DIR=$(BUILD) LANES=$(LANES) THREADS=$(THREADS) SDC_FILE=$(SDC) RTL_FILES="$(RTL)" \
	gatesyn tools/synth.tcl > $(BUILD)/1_synth.log 2>&1 \
	|| { grep -E '^(ERROR|Warning)' $(BUILD)/1_synth.log | tail -20; exit 1; }

# cell counts per unit
count_cells = tclsh tools/cell_counts.tcl $(1) $(SLOW_LIBERTY) > $(2)

# layout
# Each stage is one script in a fresh session, which reads the previous stage's database. A third argument
# overrides the thread count. The hook file holds the options of the layout tool's own that the flow uses.
LAYOUT_TOOL := $(shell laypnr -version 2>/dev/null)
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) THREADS=$(or $(3),$(THREADS)) FLOW_DIR=$(FLOW) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	laypnr -no_splash -exit -threads $(or $(3),$(THREADS)) -log $(BUILD)/$(2).log $(1) > /dev/null \
	|| { grep -E '^\[(ERROR|WARNING)' $(BUILD)/$(2).log | tail -20; exit 1; }

# checks of the placed design
check_placed = BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) laypnr -no_splash -exit -threads $(THREADS) --no-guess \
	--run-record $(BUILD)/check_placed.json -log $(BUILD)/check_placed.log tools/check_placed.tcl > /dev/null \
	|| { grep -E '^\[(ERROR|WARNING)|^Check|^The run ends|^  ' $(BUILD)/check_placed.log | tail -30; exit 1; }

# equivalence
EQUIVALENCE_TOOL := $(shell eqcheck --version 2>/dev/null)
# A fifth argument gives other RTL files, such as the patched copies of the ECO.
equivalence = LANES=$(LANES) THREADS=$(THREADS) RTL_FILES="$(or $(5),$(RTL))" tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(4)

# gate-level simulation
# Four states from X, with the kit's cell and SRAM models and no delays. A run passes only on its closing count
# with no failure, so a testbench that stops early fails too.
SIMULATION_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
simulate = mkdir -p $(1) && { poppy sim $(SIMULATION_MODELS) $(3) --top $(2) -nospecify > $(1)/sim.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(1)/sim.log; \
	if ! grep -qE '^[0-9]+ passed, 0 failed$$' $(1)/sim.log; then grep -iE 'error' $(1)/sim.log | head -20; exit 1; fi; \
	exit $$status; }
