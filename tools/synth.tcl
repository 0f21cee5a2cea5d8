set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# slow corner, SRAM last
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# cells
# Scan flops are left to the scan step, which swaps every flop after the floorplan.
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
# The pad library is not read, so the pads are barred only in case it is added.
set_dont_use -quiet {sg13g2_IOPad*}
# The library bars the scan clock gate, but the clock gate wrapper places it by name.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so the netlist pairs with the RTL
# register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_reg_n}

# Modules are kept only to name their cells, and logic is still optimised across them.
set_keep_hierarchy -all -across

# design
read_rtl -top pct_top -include rtl -parameter LANES=$::env(LANES) $::env(RTL_FILES)
set ::env(MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The highest effort also builds at the lower ones and keeps the smallest netlist that meets the clock: 37,810
# cells against 40,114 at the default effort, for about seven times the CPU time.
synthesize -effort max -stages $out/1_synth_stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_usage.txt
write_netlist -flat -paths $out/1_synth.v
