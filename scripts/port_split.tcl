source [file join [file dirname [info script]] .. flow settings.tcl]
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set out_file $::env(SPLIT_FILE)

# the timing models' own setting
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[string map {m40C m55C} $corner].lib
read_db $build_dir/6_final.odb
read_spef $build_dir/views/pct_top_$corner.spef
set ::clock_tree_built 1
read_sdc $build_dir/views/pct_views.sdc

# worst path through each port, late and early
# Every record is one report in JSON with the cells' places, so the port's clock, register and wires can be told
# apart.
file delete $out_file
set ports {}
foreach port_object [get_ports *] {
  lappend ports [get_full_name $port_object]
}
foreach port [lsort $ports] {
  if {[string match clk_* $port]} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  foreach delay {max min} {
    set file [open $out_file a]
    puts $file "## $port $direction $delay"
    close $file
    sta::redirect_file_append_begin $out_file
    if {$direction eq "output"} {
      report_checks -to [get_ports $port] -path_delay $delay -format json -digits 4
    } else {
      report_checks -from [get_ports $port] -path_delay $delay -format json -digits 4
    }
    sta::redirect_file_end
  }
}

# clock latency at the registers, for the models' tree arcs
sta::redirect_file_append_begin $out_file
puts "## clocks"
report_clock_latency -digits 4
sta::redirect_file_end
