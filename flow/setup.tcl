set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [env_or BUILD_DIR build/pct]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build_dir/reports

set sdc_file [env_or SDC_FILE constraints/pct.sdc]

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

proc read_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::kit_dir/sg13g2_sram/lef/$::sram_master.lef
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

proc set_signal_layers {} {
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::signal_layer_bottom-$::signal_layer_top
}

proc sram_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set name [$inst getName]
    if {[string match *u_log* $name]} {
      dict lappend found log $inst
    } elseif {[regexp {u_trigger\W*(\d+)} $name -> channel]} {
      dict lappend found $channel $inst
    } else {
      error "SRAM $name is neither in u_log nor in a u_trigger channel"
    }
  }
  foreach role {log 0 1 2 3} {
    if {![dict exists $found $role] || [llength [dict get $found $role]] != 1} {
      error "expected exactly one $::sram_master for $role, found [expr {[dict exists $found $role] ? [llength [dict get $found $role]] : 0}]"
    }
  }
  return $found
}

proc box_microns {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_full_name $port]
  }
  return $names
}
