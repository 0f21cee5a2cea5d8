# synthesis
SYNTHESIS_TOOL := $(shell gatesyn --version 2>/dev/null)
synthesize = BUILD_DIR=$(BUILD) LANES=$(LANES) THREADS=$(THREADS) SDC_FILE=$(SDC) RTL_FILES="$(RTL)" \
	gatesyn tools/synth.tcl > $(BUILD)/1_synth.log 2>&1 \
	|| { grep -E '^(ERROR|Warning)' $(BUILD)/1_synth.log | tail -20; exit 1; }

# cell counts per unit
count_cells = tclsh tools/cell_counts.tcl $(1) $(SLOW_LIBERTY) > $(2)

# layout
# Each stage is one script in a fresh session, which reads the previous stage's database.
LAYOUT_TOOL := $(shell laypnr -version 2>/dev/null)
layout = BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) THREADS=$(THREADS) FLOW_DIR=$(FLOW) \
	laypnr -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(2).log $(1) > /dev/null \
	|| { grep -E '^\[(ERROR|WARNING)' $(BUILD)/$(2).log | tail -20; exit 1; }

# checks of the placed design
check_placed = BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) laypnr -no_splash -exit -threads $(THREADS) --no-guess \
	--run-record $(BUILD)/check_placed.json -log $(BUILD)/check_placed.log tools/check_placed.tcl > /dev/null \
	|| { grep -E '^\[(ERROR|WARNING)|^Check|^The run ends|^  ' $(BUILD)/check_placed.log | tail -30; exit 1; }

# equivalence
EQUIVALENCE_TOOL := $(shell eqcheck --version 2>/dev/null)
equivalence = LANES=$(LANES) THREADS=$(THREADS) RTL_FILES="$(RTL)" tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(4)
