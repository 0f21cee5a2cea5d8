LANES ?= 1
THREADS ?= 4
# The detailed route runs at its own fixed thread count, so that its result never depends on THREADS.
ROUTE_THREADS := 8
BUILD ?= build/pct
FLOW ?= flow

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/pct.sdc

include tools/tools.mk
include tools/bench.mk

.DELETE_ON_ERROR:
.PHONY: test synth floorplan global-place place ci-flow check-placed check-floorplan test-check-floorplan mouth-crossings test-mouth-crossings picture picture-final equivalence equivalence-synth FORCE
.PHONY: cts global-route route repair final gds clock-report picture-spares
.PHONY: reset-take test-reset-take reset-crossings test-reset-crossings bench-lanes views update-views check-views test-check-views timing-table test-timing-table scan-shift reset-known check-final-floorplan test-scan-shift test-reset-known test-check-final-floorplan test-clock-report signoff
.PHONY: check-spares test-check-spares sram-clock sram-clock-final test-sram-clock
.PHONY: proof-reference prove-release test-prove-release proof-reference-3-0 prove-release-3-0
.PHONY: dropin-reference check-dropin dropin-arrivals test-check-dropin power-report test-power-report
.PHONY: pin-places port-cells interface-places port-split split-table

synth: $(BUILD)/1_synth.v $(BUILD)/synth_cells.txt
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_gpl.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
repair: $(BUILD)/5_repair.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
clock-report: $(BUILD)/reports/clock_report.txt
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
STAGE_SCRIPTS += $(FLOW)/cts.tcl $(FLOW)/global_route.tcl $(FLOW)/route.tcl $(FLOW)/repair.tcl $(FLOW)/finish.tcl
STAGE_SCRIPTS += $(FLOW)/views.tcl $(FLOW)/views_parasitics.tcl $(FLOW)/views_timing.tcl $(FLOW)/views_sdc.tcl
STAGE_SCRIPTS += $(FLOW)/clock_latency.tcl $(FLOW)/clock_arrivals.tcl
LAYOUT_SETTINGS := $(filter-out $(STAGE_SCRIPTS),$(sort $(shell find $(FLOW) -type f 2>/dev/null)))

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v $(SDC) $(FLOW)/floorplan.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS) FLOORPLAN_CORE_SIZE=$(FLOORPLAN_CORE_SIZE))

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

$(BUILD)/4_cts.md5: $(BUILD)/3_place.odb $(SDC) $(FLOW)/cts.tcl $(LAYOUT_SETTINGS) $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def $(BUILD)/4_cts.v &: $(BUILD)/4_cts.md5
	$(call layout,$(FLOW)/cts.tcl,cts)

$(BUILD)/5_1_grt.md5: $(BUILD)/4_cts.odb $(SDC) $(FLOW)/global_route.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS))

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.md5
	$(call layout,$(FLOW)/global_route.tcl,global_route)

$(BUILD)/5_route.md5: $(BUILD)/5_1_grt.odb $(SDC) $(FLOW)/route.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(ROUTE_THREADS))

$(BUILD)/5_route.odb: $(BUILD)/5_route.md5
	$(call layout,$(FLOW)/route.tcl,route,$(ROUTE_THREADS))

# release 3.0's clock arrival at each port clock gate, in four passes on the routed layout
# Each pass extracts the routes as the views do, times the clock pins at the three corners and sets the chain of
# buffers and delay cells ahead of each gate that is off by more than the tolerance of the settings.
clock_pass = mkdir -p $(BUILD)/clock_pass_$(1) && \
	BUILD_DIR=$(BUILD) PARASITICS_DEF=$(2).def PARASITICS_DIR=$(BUILD)/clock_pass_$(1) $(OPENROAD) -threads $(ROUTE_THREADS) \
		$(FLOW)/views_parasitics.tcl > $(BUILD)/clock_pass_$(1)/parasitics.log 2>&1 && \
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) CLOCK_DB=$(2).odb \
		CLOCK_SPEF=$(BUILD)/clock_pass_$(1)/pct_top_$(corner).spef CLOCK_SDC=$(SDC) \
		CLOCK_ARRIVALS=$(BUILD)/clock_pass_$(1)/arrivals_$(corner).tsv \
		$(call layout,$(FLOW)/clock_arrivals.tcl,clock_pass_$(1)/arrivals_$(corner)) &&) \
	CLOCK_IN=$(2).odb CLOCK_ARRIVALS_DIR=$(BUILD)/clock_pass_$(1) CLOCK_OUT=$(3).odb \
		CLOCK_REPORT=$(BUILD)/reports/clock_latency_$(1).txt $(call layout,$(FLOW)/clock_latency.tcl,clock_latency_$(1),$(ROUTE_THREADS))

$(BUILD)/5_clock.md5: $(BUILD)/5_route.odb $(SDC) $(FLOW)/clock_latency.tcl $(FLOW)/clock_arrivals.tcl \
		$(FLOW)/views_parasitics.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(ROUTE_THREADS))

$(BUILD)/5_clock.odb: $(BUILD)/5_clock.md5
	$(call clock_pass,1,$(BUILD)/5_route,$(BUILD)/5_clock_1)
	$(call clock_pass,2,$(BUILD)/5_clock_1,$(BUILD)/5_clock_2)
	$(call clock_pass,3,$(BUILD)/5_clock_2,$(BUILD)/5_clock_3)
	$(call clock_pass,4,$(BUILD)/5_clock_3,$(BUILD)/5_clock)

$(BUILD)/5_repair.md5: $(BUILD)/5_clock.odb $(SDC) $(FLOW)/repair.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(ROUTE_THREADS))

# The last timing repair works on the extracted routes and routes again what it changed.
$(BUILD)/5_repair.odb: $(BUILD)/5_repair.md5
	$(call layout,$(FLOW)/repair.tcl,repair,$(ROUTE_THREADS))

# the layout on the routed database of an earlier release
# The base release is rebuilt from its own commit and takes on the netlist of this RTL with its scan chains and
# spare cells, so only the cells and nets that the RTL changes reach are placed and routed again, and every other
# cell, wire and clock arrival stays the base release's. The base's earlier databases stand in for this layout's in
# the checks of placement and of the clock-tree stage. LAYOUT_BASE_STAGE names the base's routed database. The base
# is a clone of this repository, since its own build may take its base from an older commit in turn. An empty
# LAYOUT_BASE_COMMIT runs every stage on this netlist.
LAYOUT_BASE_COMMIT ?= ec34f57
LAYOUT_BASE_STAGE ?= 5_update
LAYOUT_BASE := build/base_$(LAYOUT_BASE_COMMIT)
BASE_BUILD := $(LAYOUT_BASE)/build/pct
LAYOUT_INPUT := $(if $(LAYOUT_BASE_COMMIT),5_update,5_repair)

$(BASE_BUILD)/$(LAYOUT_BASE_STAGE).odb $(BASE_BUILD)/6_final.v $(BASE_BUILD)/6_final.def &:
	rm -rf $(LAYOUT_BASE)
	git clone -q --no-checkout . $(LAYOUT_BASE)
	git -C $(LAYOUT_BASE) checkout -q $(LAYOUT_BASE_COMMIT)
	MAKEFLAGS= $(MAKE) -C $(LAYOUT_BASE) BUILD=build/pct THREADS=4 final > $(LAYOUT_BASE)/build.log 2>&1 \
		|| { tail -20 $(LAYOUT_BASE)/build.log; exit 1; }

$(BUILD)/eco_netlist.v: $(BUILD)/1_synth.v $(BASE_BUILD)/6_final.v scripts/eco_netlist.py
	python3 scripts/eco_netlist.py $(BUILD)/1_synth.v $(BASE_BUILD)/6_final.v $@ > $(BUILD)/eco_netlist.log \
		|| { cat $(BUILD)/eco_netlist.log; exit 1; }

$(BUILD)/5_update.md5: $(BUILD)/eco_netlist.v $(BASE_BUILD)/$(LAYOUT_BASE_STAGE).odb $(SDC) $(FLOW)/update.tcl $(LAYOUT_SETTINGS) \
		$(LAYOUT_HOOKS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(ROUTE_THREADS))

$(BUILD)/5_update.odb: $(BUILD)/5_update.md5
	mkdir -p $(BUILD)/reports
	cp $(addprefix $(BASE_BUILD)/,2_floorplan.odb 2_floorplan.def 3_place.def 4_cts.odb) $(BUILD)/
	cp $(BASE_BUILD)/reports/spare_cells.txt $(BUILD)/reports/
	BASE_DIR=$(BASE_BUILD) BASE_STAGE=$(LAYOUT_BASE_STAGE) ECO_NETLIST=$(BUILD)/eco_netlist.v $(call layout,$(FLOW)/update.tcl,update,$(ROUTE_THREADS))

$(BUILD)/6_final.md5: $(BUILD)/$(LAYOUT_INPUT).odb $(SDC) $(FLOW)/finish.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS) LAYOUT_INPUT=$(LAYOUT_INPUT))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.md5
	LAYOUT_INPUT=$(LAYOUT_INPUT) $(call layout,$(FLOW)/finish.tcl,finish)

# GDS of the final layout, with the kit's cells and SRAM merged in
$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(BUILD)/gds.log 2>&1 \
		|| { grep -v '^Warning' $(BUILD)/gds.log | tail -20; exit 1; }

# skew and insertion delay of each clock on the routed layout
$(BUILD)/reports/clock_report.txt: $(BUILD)/6_final.odb scripts/clock_report.tcl
	$(call layout,scripts/clock_report.tcl,clock_report)

# checks of the placed design
check-placed: $(BUILD)/3_gpl.odb
	$(check_placed)

# equivalence
equivalence-synth: $(BUILD)/1_synth.v
	$(call equivalence,$(BUILD)/1_synth.v,$(BUILD)/1_synth_stages,$(BUILD)/equivalence/synth)

equivalence: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	$(call equivalence,$(BUILD)/3_place.v,$(BUILD)/1_synth_stages,$(BUILD)/equivalence/place,scan)

# equivalence with releases 2.2 and 3.0
# The reference RTL comes from its commit, so the proofs rebuild from committed files alone. Each release has its
# own reference and output folders, so that both proofs can run at once.
PROOF_REFERENCE := c4019e6
PROOF_REFERENCE_3_0 := e1a936c
PROOFS := build/proofs
PROOF_UNCUT := pct_filter,pct_lookahead
# The unequal copies of the filter and look-ahead take a bounded search of up to 30 minutes ahead of PDR.
PROOF_SEARCH := 1800

define proof_reference
	rm -rf $(2)
	mkdir -p $(2)
	for file in $$(git ls-tree --name-only $(1) rtl/); do \
		git show $(1):$$file > $(2)/$$(basename $$file) || exit 1; done
endef

proof-reference:
	$(call proof_reference,$(PROOF_REFERENCE),$(PROOFS)/reference)

proof-reference-3-0:
	$(call proof_reference,$(PROOF_REFERENCE_3_0),$(PROOFS)/reference_3_0)

prove-release: proof-reference
	tclsh proofs/prove.tcl $(PROOFS)/reference rtl $(PROOFS)/release -uncut $(PROOF_UNCUT)

prove-release-3-0: proof-reference-3-0
	tclsh proofs/prove.tcl $(PROOFS)/reference_3_0 rtl $(PROOFS)/release_3_0 -uncut $(PROOF_UNCUT)

# copy of the RTL with one test patch
define patched_rtl
	rm -rf $(PROOFS)/$(1)
	mkdir -p $(PROOFS)/$(1)/rtl
	cp rtl/*.sv $(PROOFS)/$(1)/rtl/
	patch -s -d $(PROOFS)/$(1) -p0 < tests/cases/$(1).patch
endef

# The proof must end in a counterexample on read data loaded an edge late, on a request copy taken an edge late, on a
# filter copy whose gate misses a change of bit 20 alone, on a previous look-ahead copy that compares the wrong source,
# and on clocks that may put fewer than two clk_core edges in a clk_reg cycle.
test-prove-release: proof-reference
	$(call patched_rtl,late_read_data)
	$(call patched_rtl,late_request_copy)
	$(call patched_rtl,broadcast_gate_without_bit_20)
	$(call patched_rtl,previous_copy_against_position)
	tclsh proofs/prove.tcl $(PROOFS)/reference $(PROOFS)/late_read_data/rtl $(PROOFS)/late_read_data/proof \
		-uncut $(PROOF_UNCUT); test $$? -eq 1
	tclsh proofs/prove.tcl $(PROOFS)/reference $(PROOFS)/late_request_copy/rtl $(PROOFS)/late_request_copy/proof \
		-uncut $(PROOF_UNCUT); test $$? -eq 1
	tclsh proofs/prove.tcl $(PROOFS)/reference $(PROOFS)/broadcast_gate_without_bit_20/rtl \
		$(PROOFS)/broadcast_gate_without_bit_20/proof -uncut $(PROOF_UNCUT) -search $(PROOF_SEARCH); test $$? -eq 1
	tclsh proofs/prove.tcl $(PROOFS)/reference $(PROOFS)/previous_copy_against_position/rtl \
		$(PROOFS)/previous_copy_against_position/proof -uncut $(PROOF_UNCUT) -search $(PROOF_SEARCH); test $$? -eq 1
	tclsh proofs/prove.tcl $(PROOFS)/reference rtl $(PROOFS)/interleaved -set proof_environment.RATIO=0 \
		-uncut $(PROOF_UNCUT); test $$? -eq 1

# floorplan and scan targets of the placed design
OPENROAD := openroad -exit -no_init -no_splash
check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a placed design with a table SRAM turned, and on a floorplan with a tenth of the cells gone
test-check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/3_place.def $(OPENROAD) tests/check_floorplan_turned_sram.tcl
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/3_place.def $(OPENROAD) tests/check_floorplan_utilization.tcl

# nets across the band's west mouth against its horizontal tracks after the router's reserve
mouth-crossings: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/reports
	PLACED_DEF=$< MOUTH_REPORT=$(BUILD)/reports/mouth_crossings.txt $(OPENROAD) scripts/mouth_crossings.tcl

# the count must fail when a reserve of 95% on both horizontal layers leaves only a few dozen tracks
test-mouth-crossings: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/tests
	! PLACED_DEF=$< MOUTH_REPORT=$(BUILD)/tests/mouth_crossings_reserve.txt \
		MOUTH_ADJUSTMENT="Metal2 0.5 Metal3 0.95 Metal4 0.15 Metal5 0.95" $(OPENROAD) scripts/mouth_crossings.tcl > /dev/null
	grep -q '^FAIL mouth' $(BUILD)/tests/mouth_crossings_reserve.txt

# the committed pictures in doc/images are these, reduced to a few colours
picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/3_place.def IMAGE_FILE=$(BUILD)/3_place.png $(OPENROAD) $(FLOW)/picture.tcl
	convert $(BUILD)/3_place.png -resize 560x -colors 6 -depth 4 PNG8:$(BUILD)/pct_placed.png

picture-final: $(BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/6_final.def IMAGE_FILE=$(BUILD)/6_final.png $(OPENROAD) $(FLOW)/picture.tcl
	convert $(BUILD)/6_final.png -resize 560x -colors 6 -depth 4 PNG8:$(BUILD)/pct_routed.png

# the final layout with the spare cells marked
picture-spares: $(BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/6_final.def CELL_LIST=$(BUILD)/reports/spare_cells.txt \
		IMAGE_FILE=$(BUILD)/6_final_spares.png MARK_FILE=$(BUILD)/reports/spare_marks.txt $(OPENROAD) eco/picture.tcl
	convert $(BUILD)/6_final_spares.png -fill none -stroke '#1030ff' -strokewidth 2 \
		-draw "$$(cat $(BUILD)/reports/spare_marks.txt)" -resize 560x -colors 8 -depth 4 PNG8:$(BUILD)/pct_spares.png

# hand-off views
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES := $(VIEWS)/pct_top.gds $(VIEWS)/pct_top.lef $(VIEWS)/pct_top.v $(VIEWS)/pct_top_func.sdc \
	$(VIEWS)/pct_top_shift.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pct_top_$(corner).lib $(VIEWS)/pct_top_$(corner).spef)
views: $(VIEW_FILES)

$(VIEWS)/views.md5: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds $(SDC) $(FLOW)/views.tcl \
		$(FLOW)/views_parasitics.tcl $(FLOW)/views_timing.tcl $(FLOW)/views_sdc.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS))

$(VIEWS)/pct_top.gds: $(VIEWS)/views.md5
	cp $(BUILD)/6_final.gds $@

# The committed views name the make target that wrote them in their first line, in place of the tool.
view_header = sed -i '1s/generated-by: [^*]*/generated by make views from the final layout /' $(1)

$(VIEWS)/pct_top.lef $(VIEWS)/pct_top.v &: $(VIEWS)/views.md5
	$(call layout,$(FLOW)/views.tcl,views)
	$(call view_header,$(VIEWS)/pct_top.lef)

# The timing models read a copy of the constraints without driving cells, made here so that it follows them.
$(VIEWS)/pct_views.sdc: $(SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# One nominal extraction by the open extractor, as at sign-off, gives the parasitics of every corner. The layout
# tool's own extraction reads about 4% more wire capacitance, which put the models' clk_core minimum period up to
# 27 ps above sign-off's.
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pct_top_$(corner).spef)
$(VIEW_SPEFS) &: $(VIEWS)/views.md5
	BUILD_DIR=$(BUILD) $(OPENROAD) -threads $(THREADS) $(FLOW)/views_parasitics.tcl > $(BUILD)/views_parasitics.log 2>&1 \
		|| { grep -E '^\[(ERROR|WARNING)|^Error' $(BUILD)/views_parasitics.log | tail -20; exit 1; }

$(VIEWS)/pct_top_%.lib: $(VIEWS)/pct_top_%.spef $(VIEWS)/pct_views.sdc
	CORNER=$* MODE=func TIMING_SDC=$(VIEWS)/pct_views.sdc $(call layout,$(FLOW)/views_timing.tcl,views_$*)
	$(call view_header,$(VIEWS)/pct_top_$*.lib)

$(VIEWS)/pct_top_%.sdc: $(VIEWS)/views.md5 $(VIEWS)/pct_top_slow_1p08V_125C.spef
	MODE=$* $(call layout,$(FLOW)/views_sdc.tcl,views_$*)
	$(call view_header,$@)

# committed copies, which sign-off compares with every rebuild
update-views: $(VIEW_FILES)
	mkdir -p lef lib sdc
	cp $(VIEWS)/pct_top.lef lef/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pct_top_$(corner).lib) lib/
	cp $(VIEWS)/pct_top_func.sdc $(VIEWS)/pct_top_shift.sdc sdc/

# own checks of the final layout
GATE_NETLIST ?= $(VIEWS)/pct_top.v
CHECKS ?= $(BUILD)/checks

# the timing models against sign-off's report of the same layout
SIGNOFF_OUT ?= build/signoff/pct
check-views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS) LAYOUT_DEF=$(BUILD)/6_final.def SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_DIR=$(CHECKS)/views \
		$(OPENROAD) -threads 1 scripts/check_views.tcl

# worst slack by path group, SRAM and register read crossing for the run record, from sign-off's parasitics of
# the same layout, in one session a mode and corner
timing-table:
	BUILD_DIR=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) TIMING_SDC=$(SDC) $(OPENROAD) -threads 2 scripts/timing_table.tcl

# each SRAM's clock against its capture and launch registers, with its read capture, input setup and input hold
# The table is shown whether the check passes or fails.
sram_clock = rm -f $(2); ($(3) SRAM_CLOCK_REPORT=$(2) $(call layout,scripts/sram_clock.tcl,$(1))); \
	status=$$?; cat $(2); exit $$status

sram-clock: $(BUILD)/4_cts.odb
	$(call sram_clock,sram_clock_cts,$(BUILD)/reports/sram_clock_cts.txt)

sram-clock-final: $(BUILD)/6_final.odb
	$(call sram_clock,sram_clock_final,$(BUILD)/reports/sram_clock_final.txt,SRAM_CLOCK_DB=$< \
		SRAM_CLOCK_PARASITICS=$(SIGNOFF_OUT)/parasitics)

# the check must fail on a copy of the clock-tree database with two delay cells ahead of table 2's clock pin, at its
# read capture and its fast input hold, and on no other SRAM
SRAM_CLOCK_DELAYED := $(BUILD)/tests/sram_clock_delayed
test-sram-clock: $(BUILD)/4_cts.odb
	mkdir -p $(BUILD)/tests
	DELAYED_DB=$(SRAM_CLOCK_DELAYED).odb $(call layout,tests/sram_clock_delayed.tcl,tests/sram_clock_delayed_edit)
	! ($(call sram_clock,tests/sram_clock_delayed,$(SRAM_CLOCK_DELAYED).txt,SRAM_CLOCK_DB=$(SRAM_CLOCK_DELAYED).odb))
	grep -q '^FAIL read_setup table_2 slow_1p08V_125C' $(SRAM_CLOCK_DELAYED).txt
	grep -q '^FAIL input_hold table_2 fast_1p32V_m40C' $(SRAM_CLOCK_DELAYED).txt
	! grep '^FAIL' $(SRAM_CLOCK_DELAYED).txt | grep -v ' table_2 '

# the table must refuse sign-off figures of another layout
test-timing-table:
	mkdir -p $(BUILD)/tests/timing_table_other/pct
	head -c 1000 $(BUILD)/6_final.def > $(BUILD)/tests/timing_table_other/pct/6_final.def
	! BUILD_DIR=$(BUILD)/tests/timing_table_other/pct SIGNOFF_OUT=$(SIGNOFF_OUT) TIMING_SDC=$(SDC) $(OPENROAD) -threads 2 \
		scripts/timing_table.tcl > $(BUILD)/tests/timing_table_other.log 2>&1
	grep -q '^FAIL record' $(BUILD)/tests/timing_table_other.log

# power by group, unit, net, clock gate and clock tree from a sign-off's power check
OUT ?= $(BUILD)/reports/power
power-report:
	python3 scripts/power_report.py $(SIGNOFF_OUT) $(OUT) signoff/pct.toml

# the report must refuse a sign-off folder without the workload's activity
NO_ACTIVITY := $(BUILD)/tests/power_no_activity
test-power-report:
	rm -rf $(NO_ACTIVITY) && mkdir -p $(NO_ACTIVITY)
	$(foreach part,power layout report.json,ln -s $(abspath $(SIGNOFF_OUT))/$(part) $(NO_ACTIVITY)/$(part) &&) true
	! python3 scripts/power_report.py $(NO_ACTIVITY) $(NO_ACTIVITY)/out signoff/pct.toml > $(NO_ACTIVITY).log 2>&1
	grep -q '^FAIL missing input .*activity.tcl' $(NO_ACTIVITY).log

scan-shift: $(GATE_NETLIST)
	tclsh scripts/scan_shift.tcl $(GATE_NETLIST) $(BUILD)/reports/scan_chains.txt $(CHECKS)/scan_shift
	$(call simulate,$(CHECKS)/scan_shift,pct_scan_tb,$(GATE_NETLIST) $(CHECKS)/scan_shift/pct_scan_tb.sv)

reset-known: $(GATE_NETLIST)
	$(call simulate,$(CHECKS)/reset_known,pct_reset_tb,$(GATE_NETLIST) scripts/pct_reset_tb.sv)

check-final-floorplan: $(BUILD)/6_final.def
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/6_final.def $(OPENROAD) scripts/check_floorplan.tcl

# every spare pin keeps a landing that no other net's wire or via covers
check-spares: $(BUILD)/6_final.def
	LAYOUT_DEF=$< $(OPENROAD) scripts/check_spares.tcl

# each own check must fail on a netlist or layout with a planted fault
test-scan-shift: $(GATE_NETLIST)
	tclsh tests/scan_shift_faults.tcl $(GATE_NETLIST) $(BUILD)/reports/scan_chains.txt $(BUILD)/tests

test-reset-known: $(GATE_NETLIST)
	tclsh tests/reset_known_fault.tcl $(GATE_NETLIST) $(BUILD)/tests

# the spread check must fail against a limit that no tree meets
test-clock-report: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/tests
	CLOCK_REPORT=$(BUILD)/tests/clock_report_tight.txt CLOCK_SPREAD_LIMIT=0.005 $(call layout,scripts/clock_report.tcl,clock_report_tight)
	grep -q '^FAIL spread clk_core' $(BUILD)/tests/clock_report_tight.txt

# the spare check must fail on the final layout with a spare output under a tie net's wire and another under its via
test-check-spares: $(BUILD)/6_final.def
	LAYOUT_DEF=$< $(OPENROAD) tests/check_spares_covered.tcl

test-check-final-floorplan: $(BUILD)/6_final.def
	FLOORPLAN_DEF=$(BUILD)/2_floorplan.def PLACED_DEF=$(BUILD)/6_final.def $(OPENROAD) tests/check_floorplan_turned_sram.tcl

# the view check must fail on models written with another corner's wire capacitance
# The slow and fast models take the nominal parasitics, and the typical model takes the slow corner's.
WRONG_VIEWS := $(BUILD)/tests/views_wrong_capacitance
test-check-views: $(VIEW_FILES)
	mkdir -p $(WRONG_VIEWS)
	cp $(VIEWS)/pct_top.v $(VIEWS)/pct_top.lef $(WRONG_VIEWS)/
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,cp $(VIEWS)/pct_top_typ_1p20V_25C.spef $(WRONG_VIEWS)/pct_top_$(corner).spef &&) true
	cp $(VIEWS)/pct_top_slow_1p08V_125C.spef $(WRONG_VIEWS)/pct_top_typ_1p20V_25C.spef
	$(foreach corner,$(VIEW_CORNERS),VIEWS_DIR=$(WRONG_VIEWS) CORNER=$(corner) MODE=func TIMING_SDC=$(VIEWS)/pct_views.sdc \
		$(call layout,$(FLOW)/views_timing.tcl,views_wrong_$(corner)) &&) true
	! VIEWS_DIR=$(WRONG_VIEWS) LAYOUT_DEF=$(BUILD)/6_final.def SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_DIR=$(CHECKS)/views_wrong_capacitance \
		$(OPENROAD) -threads 1 scripts/check_views.tcl > $(BUILD)/tests/check_views_wrong_capacitance.log
	$(foreach corner,$(VIEW_CORNERS),grep -q '^FAIL minimum_period $(corner)' $(BUILD)/tests/check_views_wrong_capacitance.log &&) true

# drop-in comparison with release 3.0
# The reference views come from release 3.0's commit, since a build of a later release overwrites lef/ and lib/.
DROPIN_RELEASE := e1a936c
DROPIN_ARRIVALS := runs/release_3_0_clock_arrivals.csv
DROPIN := build/dropin

dropin-reference:
	rm -rf $(DROPIN)/reference
	mkdir -p $(DROPIN)/reference
	git show $(DROPIN_RELEASE):lef/pct_top.lef > $(DROPIN)/reference/pct_top.lef
	$(foreach corner,$(VIEW_CORNERS),git show $(DROPIN_RELEASE):lib/pct_top_$(corner).lib \
		> $(DROPIN)/reference/pct_top_$(corner).lib &&) true

# the pins, clock arrivals, port timing and input capacitance of the views against release 3.0's, with every failing
# table listed in dropin_tables.csv of the build folder
check-dropin: dropin-reference
	python3 scripts/check_dropin.py --tables $(BUILD)/dropin_tables.csv $(DROPIN)/reference $(DROPIN_ARRIVALS) $(VIEWS) \
		$(SIGNOFF_OUT)/report.json

# release 3.0's pins and port buffer cells, written once for the layout flow
# RELEASE_3_0_BUILD is a build folder of commit e1a936c with its final layout.
pin-places: dropin-reference
	python3 scripts/pin_places.py $(DROPIN)/reference/pct_top.lef > $(FLOW)/pin_places.tcl

port-cells:
	python3 scripts/port_cells.py $(RELEASE_3_0_BUILD)/6_final.def > $(FLOW)/port_cells.tcl

# release 3.0's port registers, port paths, scan chain ends and port clock trees, written once for the layout flow
interface-places:
	mkdir -p $(BUILD)/release_3_0
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) CLOCK_DB=$(RELEASE_3_0_BUILD)/6_final.odb \
		CLOCK_SPEF=$(RELEASE_3_0_BUILD)/views/pct_top_$(corner).spef CLOCK_SDC=$(SDC) \
		CLOCK_ARRIVALS=$(BUILD)/release_3_0/clock_arrivals_$(corner).tsv \
		$(call layout,$(FLOW)/clock_arrivals.tcl,release_3_0/clock_arrivals_$(corner)) &&) true
	python3 scripts/interface_places.py $(RELEASE_3_0_BUILD)/6_final.def $(RELEASE_3_0_BUILD)/reports/scan_chains.txt \
		$(foreach corner,$(VIEW_CORNERS),$(BUILD)/release_3_0/clock_arrivals_$(corner).tsv) > $(FLOW)/interface_places.tcl

# the worst path through each port of a final layout with its views, late and early at each corner, and the split
# of the failing drop-in tables into causes against release 3.0's layout (SPLIT_REFERENCE, a build folder of commit
# e1a936c after make port-split)
port-split:
	mkdir -p $(BUILD)/reports
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) SPLIT_FILE=$(BUILD)/reports/port_split_$(corner).txt \
		$(call layout,scripts/port_split.tcl,port_split_$(corner)) &&) true

split-table: port-split
	python3 scripts/port_split.py $(SPLIT_REFERENCE)/reports $(BUILD)/reports $(BUILD)/dropin_tables.csv \
		$(BUILD)/reports/split_summary.csv

# release 3.0's clock arrivals, written once from the sign-off report of its release run
DROPIN_ARRIVALS_RUN := mean arrivals in func from the sign-off report of the release run of release 3.0 (commit\
	$(DROPIN_RELEASE), SIGNOFF PASS), by make dropin-arrivals SIGNOFF_OUT=<its sign-off folder>
dropin-arrivals: dropin-reference
	grep -q $$(sha256sum $(DROPIN)/reference/pct_top_slow_1p08V_125C.lib | cut -c1-64) $(SIGNOFF_OUT)/report.json
	{ echo '# $(DROPIN_ARRIVALS_RUN)'; \
		python3 scripts/check_dropin.py --arrivals $(SIGNOFF_OUT)/report.json; } > $(DROPIN_ARRIVALS).next
	mv $(DROPIN_ARRIVALS).next $(DROPIN_ARRIVALS)

# The comparison must pass on release 3.0's own views, and fail on a moved pin, a later output, a slower output
# transition, a larger input capacitance, a later clock and on release 3.1's committed views (commit 14b290b).
test-check-dropin: dropin-reference
	rm -rf $(DROPIN)/release_3_1
	mkdir -p $(DROPIN)/release_3_1
	git show 14b290b:lef/pct_top.lef > $(DROPIN)/release_3_1/pct_top.lef
	$(foreach corner,$(VIEW_CORNERS),git show 14b290b:lib/pct_top_$(corner).lib \
		> $(DROPIN)/release_3_1/pct_top_$(corner).lib &&) true
	python3 tests/check_dropin_faults.py $(DROPIN)/reference $(DROPIN_ARRIVALS) $(DROPIN)/release_3_1 $(DROPIN)/tests

# sign-off
# The script runs every item even after one fails, and fails at the end if any did.
signoff:
	+MAKE="$(MAKE)" BUILD=$(BUILD) sh scripts/signoff.sh

# the testbench at other lane counts and at the 120 MHz grade's period
# Two and four lanes run at the period of design.json, and one lane at 8.333 ns, so the part still passes at the
# slower grade's clock ratio between the sample stream and the register port.
BENCH_RUNS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"])'))
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench-lanes:
	($(call bench_lanes,2,$(BENCH_RUNS),$(BUILD)/bench_lanes2,,$(CORE_PERIOD))) && \
	($(call bench_lanes,4,$(BENCH_RUNS),$(BUILD)/bench_lanes4,,$(CORE_PERIOD))) && \
	($(call bench_lanes,1,$(BENCH_RUNS),$(BUILD)/bench_lanes1_8333,,8.333))

# metal-only ECO
# The ECO script edits a copy of the final database with the change list ECO_CHANGES, using spare cells and metal
# alone. The GDS, views and checks of the ECO come from the rules above, run by a second make with BUILD set to the
# ECO's folder, which takes the ECO's layout files as given. The base layout's floorplan and scan chains are the ECO's
# too. A functional change also needs its RTL and testbench patches and a sign-off configuration of its own.
ECO_BUILD ?= build/eco
ECO_CHANGES ?= eco/empty.tcl
ECO_SCRIPTS := eco/eco.tcl eco/edit.tcl eco/query.tcl $(ECO_CHANGES)
ECO_LAYOUT := $(addprefix $(ECO_BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.spef reports/eco_record.txt \
	reports/eco_nets.txt reports/eco_spares.txt reports/spare_cells.txt)
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) $(addprefix -o ,$(ECO_LAYOUT) $(ECO_BUILD)/6_final.md5 $(ECO_BUILD)/2_floorplan.def \
	$(ECO_BUILD)/reports/scan_chains.txt)
EMPTY_ECO_BUILD := build/eco_empty
.PHONY: eco-layout eco check-empty-eco
.PHONY: picture-eco compare-eco-gds test-compare-gds eco-paths test-eco-metal-only

ifneq ($(BUILD),$(ECO_BUILD))
eco-layout: $(ECO_LAYOUT)

$(ECO_BUILD)/6_final.md5: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC) $(ECO_SCRIPTS) $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(LAYOUT_TOOL) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS))

# The layout macro runs with the ECO's folder as BUILD, where it writes and keeps its log. The GDS of an earlier
# ECO goes first, because the second make takes the new DEF as given and would keep it.
$(ECO_LAYOUT): private ECO_BASE := $(BUILD)
$(ECO_LAYOUT): private BUILD := $(ECO_BUILD)
$(ECO_LAYOUT) &: $(ECO_BUILD)/6_final.md5
	rm -f $(BUILD)/6_final.gds
	mkdir -p $(BUILD)/reports
	cp $(ECO_BASE)/2_floorplan.def $(BUILD)/2_floorplan.def
	cp $(ECO_BASE)/reports/scan_chains.txt $(BUILD)/reports/scan_chains.txt
	BASE_DIR=$(ECO_BASE) ECO_CHANGES=$(ECO_CHANGES) ROUTE_THREADS=$(ROUTE_THREADS) $(call layout,eco/eco.tcl,eco)

# GDS, views and clock report of the ECO layout
eco: $(ECO_LAYOUT)
	$(ECO_MAKE) gds views clock-report

# worst setup and hold through every net that the ECO touched, on both layouts, at both corners in both modes
eco_paths = MODE=$(2) PATH_DB=$(1)/6_final.odb PATH_SPEF=$(1)/6_final.spef PATH_NETS=$(BUILD)/reports/eco_nets.txt \
	PATH_REPORT=$(BUILD)/reports/paths_$(3)_$(2).txt $(call layout,eco/paths.tcl,paths_$(3)_$(2))
eco-paths: $(ECO_BUILD)/reports/eco_paths.txt

$(ECO_BUILD)/reports/eco_paths.txt: private ECO_BASE := $(BUILD)
$(ECO_BUILD)/reports/eco_paths.txt: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/reports/eco_paths.txt: $(ECO_LAYOUT) eco/paths.tcl
	$(foreach mode,func shift,$(call eco_paths,$(ECO_BASE),$(mode),base) && $(call eco_paths,$(BUILD),$(mode),eco) &&) true
	{ echo "net corner mode setup_before hold_before setup_after hold_after"; \
		for mode in func shift; do paste -d ' ' $(BUILD)/reports/paths_base_$$mode.txt $(BUILD)/reports/paths_eco_$$mode.txt \
		| awk -v mode=$$mode '{print $$1, $$2, mode, $$3, $$4, $$7, $$8}'; done; } | column -t > $@

# The empty change list must leave every net and cell as it was and rebuild the committed views.
check-empty-eco: $(BUILD)/6_final.odb
	$(MAKE) ECO_BUILD=$(EMPTY_ECO_BUILD) ECO_CHANGES=eco/empty.tcl eco
	grep -qx 'nets rerouted 0' $(EMPTY_ECO_BUILD)/reports/eco_record.txt
	cmp $(EMPTY_ECO_BUILD)/views/pct_top.lef lef/pct_top.lef
	$(foreach corner,$(VIEW_CORNERS),cmp $(EMPTY_ECO_BUILD)/views/pct_top_$(corner).lib lib/pct_top_$(corner).lib &&) true
	cmp $(EMPTY_ECO_BUILD)/views/pct_top_func.sdc sdc/pct_top_func.sdc
	cmp $(EMPTY_ECO_BUILD)/views/pct_top_shift.sdc sdc/pct_top_shift.sdc

# the stage must refuse a change list that moves a cell, and write no database
test-eco-metal-only: private ECO_BASE := $(BUILD)
test-eco-metal-only: private BUILD := $(ECO_BUILD)/tests/moved
test-eco-metal-only: $(BUILD)/6_final.odb
	rm -rf $(BUILD)
	mkdir -p $(BUILD)/reports
	! (BASE_DIR=$(ECO_BASE) ECO_CHANGES=tests/eco_not_metal_only.tcl $(call layout,eco/eco.tcl,eco))
	grep -F 'ECO: the change is not metal-only: spare_11_buf moved' $(BUILD)/eco.log
	test ! -e $(BUILD)/6_final.odb

# metal and via layers that the ECO changed, from the two GDS files
compare-eco-gds: $(BUILD)/6_final.gds eco
	klayout -b -r scripts/compare_gds_layers.py -rd old=$(BUILD)/6_final.gds -rd new=$(ECO_BUILD)/6_final.gds \
		-rd report=$(ECO_BUILD)/reports/gds_layers.txt > $(ECO_BUILD)/gds_layers.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/gds_layers.log; exit 1; }
	cat $(ECO_BUILD)/reports/gds_layers.txt

# the comparison must report base layers on a GDS with one cell moved by a site, and none on an unchanged copy
test-compare-gds: $(BUILD)/6_final.gds
	klayout -b -r tests/compare_gds_moved_cell.py -rd gds=$< -rd work=$(BUILD)/tests/compare_gds -rd case=unchanged
	klayout -b -r tests/compare_gds_moved_cell.py -rd gds=$< -rd work=$(BUILD)/tests/compare_gds -rd case=moved

# layout picture with the spare cells that the ECO took marked
picture-eco: $(ECO_LAYOUT)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_BUILD)/6_final.def CELL_LIST=$(ECO_BUILD)/reports/eco_spares.txt \
		IMAGE_FILE=$(ECO_BUILD)/6_final.png MARK_FILE=$(ECO_BUILD)/reports/eco_marks.txt $(OPENROAD) eco/picture.tcl
	convert $(ECO_BUILD)/6_final.png -fill none -stroke '#1030ff' -strokewidth 2 \
		-draw "$$(cat $(ECO_BUILD)/reports/eco_marks.txt)" -resize 560x -colors 8 -depth 4 PNG8:$(ECO_BUILD)/pct_eco.png
endif

# the test that every landing runs
# The flow through placement runs beside the function checks, and its log follows theirs.
# the core reset's take flag against the register port's handshake
# Timing does not trace the clears' arcs by default, so each corner is traced in a session of its own and every
# handshake register's input must be reached within 7.5 ns of the fall of rst_core_n. The test sets the bound to 2 ns,
# below the measured paths, and the check must fail.
reset-take:
	mkdir -p $(BUILD)/reports
	rm -f $(BUILD)/reports/reset_take.txt
	failed=0; for corner in $(VIEW_CORNERS); do \
		BUILD_DIR=$(BUILD) CORNER=$$corner REPORT=$(BUILD)/reports/reset_take_$$corner.txt \
			sta -no_splash -exit scripts/reset_take.tcl > $(BUILD)/reports/reset_take_$$corner.log 2>&1 || failed=1; \
		cat $(BUILD)/reports/reset_take_$$corner.txt >> $(BUILD)/reports/reset_take.txt || failed=1; \
	done; cat $(BUILD)/reports/reset_take.txt; exit $$failed

test-reset-take:
	BUILD_DIR=$(BUILD) CORNER=slow_1p08V_125C REPORT=$(BUILD)/reports/reset_take_fault.txt BOUND=2.0 \
		sta -no_splash -exit scripts/reset_take.tcl > $(BUILD)/reports/reset_take_fault.log 2>&1; test $$? -eq 1
	grep -q '^FAIL ' $(BUILD)/reports/reset_take_fault.txt

# reset crossings of the RTL
# Every register, clock gate and SRAM input that takes data from an asynchronous clear of another reset must be
# listed with its reason. The test plants release 3.3's enable of the transfer buffer's clock gate, which takes the
# core-reset flag of the register port, and the check must fail on it.
reset-crossings:
	python3 scripts/reset_crossings.py design.json scripts/reset_crossings.txt

test-reset-crossings:
	rm -rf $(BUILD)/reset_crossings_fault
	mkdir -p $(BUILD)/reset_crossings_fault
	cp rtl/*.sv $(BUILD)/reset_crossings_fault/
	patch -s -d $(BUILD)/reset_crossings_fault -p1 < tests/cases/buffer_gate_takes_flag.patch
	python3 scripts/reset_crossings.py design.json scripts/reset_crossings.txt $(BUILD)/reset_crossings_fault \
		> $(BUILD)/reset_crossings_fault/report.txt; test $$? -eq 1
	grep -q 'FAIL not allowed u_front.u_buffer_gate.u_cell <- u_front.ready_current' \
		$(BUILD)/reset_crossings_fault/report.txt

test:
	mkdir -p $(BUILD)
	sh scripts/ci_flow.sh > $(BUILD)/ci_flow.log 2>&1 & flow=$$!; status=0; \
	signoff run signoff/pct.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function || status=1; \
	$(MAKE) bench-lanes || status=1; \
	$(MAKE) reset-crossings test-reset-crossings || status=1; \
	wait $$flow || status=1; \
	cat $(BUILD)/ci_flow.log; \
	exit $$status
