# usage: sta reset_take.tcl with BUILD_DIR, CORNER, REPORT and optionally BOUND (ns)
# The clear of the register port's take flag reaches the handshake registers through the flops' clear-to-output
# arcs, which timing does not trace by default, so the reset bound of the constraints does not reach them. This
# traces them from rst_core_n at one corner and fails if any arrives later than the bound after the pin's fall.
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set bound [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 7.5}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set report [open $::env(REPORT) w]
foreach file [list $build_dir/views/pct_top.v $build_dir/views/pct_top_$corner.spef] {
  if {![file readable $file]} {
    puts $report "FAIL $corner: cannot read $file"
    close $report
    exit 1
  }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[string map {m40C m55C} $corner].lib
read_verilog $build_dir/views/pct_top.v
link_design pct_top
read_spef $build_dir/views/pct_top_$corner.spef
set ::clock_tree_built 1
set ::env(MODE) func
source constraints/pct.sdc
set sta_preset_clear_arcs_enabled 1

# arrival at each register's inputs, counted from the pin
set failed 0
foreach register {front_request read_waiting reg_ack} {
  set pins [get_pins -of_objects [get_cells "u_front.${register}*"] -filter "direction == input"]
  set path [find_timing_paths -from [get_ports rst_core_n] -to $pins -path_delay max]
  if {[llength $path] == 0} {
    puts $report "FAIL $register: no path from rst_core_n"
    incr failed
    continue
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set verdict [expr {$delay <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [format "%s %s %s: %.3f ns from the fall of rst_core_n, bound %.3f ns" $verdict $corner $register \
    $delay $bound]
}
close $report
exit [expr {$failed ? 1 : 0}]
