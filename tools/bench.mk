# testbench in the simulator
# bench_lanes runs the bench runs $(2) at the lane count $(1) and writes one log per run into $(3), with the files
# of the design description $(4) (design.json if it is not given), with the clk_core period $(5) in ns. RTL_DUT passes
# the lane count on to the RTL of the DUT. A run passes only when the simulator exits 0 and the last line of the
# bench's output is its pass line. The simulator's own warnings go to a second file, because they are printed after
# the bench has finished.
bench_sources = $(shell python3 -c 'import json; design = json.load(open("$(1)")); \
	print(*design["bench"]["files"], *design["files"])')
bench_includes = $(shell python3 -c 'import json; print(*json.load(open("$(1)"))["bench"]["inc"])')
BENCH_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
bench_lanes = mkdir -p $(3) && failed=0; \
	for run in $(2); do \
		start=$$(date +%s%N); \
		poppy sim --threads 1 -G LANES=$(1) -D RTL_DUT --top pct_tb $(addprefix -I ,$(call bench_includes,$(or $(4),design.json))) \
			$(call bench_sources,$(or $(4),design.json)) $(BENCH_MODELS) -nospecify +test=$$run +period_ns=$(5) > $(3)/$$run.log 2> $(3)/$$run.warnings; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/$$run.log)" = "BENCH PASS" ]; then verdict=pass; \
		else verdict=fail; failed=1; grep -E '^FAIL|error' $(3)/$$run.log $(3)/$$run.warnings | head -10; fi; \
		latency=$$(sed -n 's/^FIGURE trigger_latency_cycles //p' $(3)/$$run.log); \
		printf '%s LANES=%s period %s ns %s, exit %s, %d ms, trigger latency %s cycles\n' $$verdict $(1) $(5) $$run $$status $$milliseconds "$${latency:-none}"; \
	done; \
	exit $$failed
