LANES ?= 2
THREADS ?= 4
BUILD ?= build/pct
FLOW ?= flow

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/pct.sdc

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: test synth floorplan global-place place ci-flow check-placed check-floorplan test-check-floorplan picture equivalence equivalence-synth FORCE

synth: $(BUILD)/1_synth.v $(BUILD)/synth_cells.txt
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_gpl.odb
place: $(BUILD)/3_place.odb
ci-flow: place

# content stamps
# A stage runs again only when the sums of its inputs or its settings change, whatever the file dates say.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis
$(BUILD)/1_synth.md5: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTHESIS_TOOL) LANES=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	rm -rf $@ $(BUILD)/1_synth_stages
	$(synthesize)

$(BUILD)/synth_cells.txt: $(BUILD)/1_synth.v tools/cell_counts.tcl
	$(call count_cells,$<,$@)

# layout
# Scripts in the flow folder other than the stage scripts are settings that every stage reads.
STAGE_SCRIPTS := $(FLOW)/floorplan.tcl $(FLOW)/global_place.tcl $(FLOW)/place.tcl
LAYOUT_SETTINGS := $(filter-out $(STAGE_SCRIPTS),$(sort $(shell find $(FLOW) -type f 2>/dev/null)))

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v $(SDC) $(FLOW)/floorplan.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/2_floorplan.md5
	$(call layout,$(FLOW)/floorplan.tcl,floorplan)

$(BUILD)/3_gpl.md5: $(BUILD)/2_floorplan.odb $(SDC) $(FLOW)/global_place.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS))

$(BUILD)/3_gpl.odb $(BUILD)/3_gpl.def $(BUILD)/3_gpl.v &: $(BUILD)/3_gpl.md5
	$(call layout,$(FLOW)/global_place.tcl,global_place)

$(BUILD)/3_place.md5: $(BUILD)/3_gpl.odb $(SDC) $(FLOW)/place.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS))

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_place.md5
	$(call layout,$(FLOW)/place.tcl,place)

# checks of the placed design
check-placed: $(BUILD)/3_gpl.odb
	$(check_placed)

# equivalence
equivalence-synth: $(BUILD)/1_synth.v
	$(call equivalence,$(BUILD)/1_synth.v,$(BUILD)/1_synth_stages,$(BUILD)/equivalence/synth)

equivalence: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	$(call equivalence,$(BUILD)/3_place.v,$(BUILD)/1_synth_stages,$(BUILD)/equivalence/place,scan)

# floorplan and scan targets of the placed design
OPENROAD := openroad -exit -no_init -no_splash
check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a placed design with a table SRAM turned
test-check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/3_place.def $(OPENROAD) tests/check_floorplan_turned_sram.tcl

picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/3_place.def IMAGE_FILE=$(BUILD)/3_place.png $(OPENROAD) $(FLOW)/picture.tcl

# the test that every landing runs
test:
	signoff run signoff/pct.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_function
	sh scripts/ci_flow.sh
