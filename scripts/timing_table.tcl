package require json

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set build_dir [env_or BUILD_DIR build/pct]
set signoff_dir [env_or SIGNOFF_OUT build/signoff/pct]
set timing_sdc [env_or TIMING_SDC constraints/pct.sdc]
set table_file [env_or TABLE_FILE $build_dir/reports/timing_table.txt]
set log_dir $build_dir/timing_table
set layout_def $build_dir/6_final.def
set modes {func shift}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set groups {clk_core clk_reg filter_update asynchronous}
set srams {
  log u_log.u_log_sram.u_macro
  table_0 u_trigger[0].u_unit.u_table.u_macro
  table_1 u_trigger[1].u_unit.u_table.u_macro
  table_2 u_trigger[2].u_unit.u_table.u_macro
  table_3 u_trigger[3].u_unit.u_table.u_macro
}
set tolerance 0.001

# SRAM figures asked at each corner
proc sram_figures {corner} {
  set kinds {read_hold}
  if {$corner eq "slow_1p08V_125C"} {
    lappend kinds read_setup input_setup input_hold
  } elseif {$corner eq "fast_1p32V_m40C"} {
    lappend kinds input_hold
  }
  set names {}
  foreach kind $kinds {
    foreach label [dict keys $::srams] {
      lappend names ${kind}_$label
    }
  }
  return $names
}

# one session a mode and corner
# With several corners loaded in one session the latencies of generated clocks are mixed between them, so each
# session reads the libraries and parasitics of one corner alone.
if {![info exists ::env(TABLE_CORNER)]} {
  file delete $table_file
  set failed 0
  set rows {}
  foreach file [list $signoff_dir/report.json $layout_def $timing_sdc] {
    if {![file readable $file]} {
      puts "FAIL read: cannot read $file"
      exit 1
    }
  }
  set report [json::json2dict [read_file $signoff_dir/report.json]]
  set signoff_figures [dict get $report figures]
  if {[lindex [exec sha256sum $layout_def] 0] ni [dict values [dict get $report inputs]]} {
    puts "FAIL record: $signoff_dir judged another layout than $layout_def"
    exit 1
  }

  file mkdir $log_dir
  foreach mode $modes {
    # In shift the clears are driven from the reset pins, whose paths fall under the reset bound, so no path
    # is left in the asynchronous group.
    set required_groups $groups
    if {$mode eq "shift"} {
      set required_groups [lsearch -all -inline -not $groups asynchronous]
    }
    foreach corner $corners {
      set ::env(MODE) $mode
      set ::env(TABLE_CORNER) $corner
      set ::env(FIGURE_FILE) $log_dir/${mode}_$corner.txt
      set log_file $log_dir/${mode}_$corner.log
      file delete $::env(FIGURE_FILE)
      set start [clock seconds]
      catch {exec openroad -exit -no_init -no_splash -threads [thread_count] [info script] >& $log_file}
      puts [format "session %s %s: %d s, log %s" $mode $corner [expr {[clock seconds] - $start}] $log_file]

      set found [dict create]
      if {[file readable $::env(FIGURE_FILE)]} {
        foreach line [split [string trim [read_file $::env(FIGURE_FILE)]] \n] {
          lassign [split $line " "] name slack start_pin end_pin
          dict set found $name [list $slack $start_pin $end_pin]
        }
      }
      if {![dict size $found]} {
        puts "FAIL session $mode $corner: no figures"
        foreach line [lrange [split [read_file $log_file] \n] end-10 end] {
          puts $line
        }
        incr failed
        continue
      }

      set expected {}
      foreach side {setup hold} {
        foreach group $required_groups {
          lappend expected ${side}_$group
        }
      }
      lappend expected register_read_crossing register_read_data {*}[sram_figures $corner]
      foreach name $expected {
        if {![dict exists $found $name]} {
          dict set found $name {none - -}
        }
      }
      dict for {name figure} $found {
        lassign $figure slack start_pin end_pin
        if {$slack eq "none"} {
          puts "FAIL figure $mode $corner $name: no path found"
          incr failed
        }
        lappend rows [list $mode $corner $name $slack $start_pin $end_pin]
      }

      # worst of all path groups against sign-off
      foreach side {setup hold} {
        set worst {}
        dict for {name figure} $found {
          set slack [lindex $figure 0]
          if {[string match ${side}_* $name] && $slack ne "none" && (![llength $worst] || $slack < $worst)} {
            set worst $slack
          }
        }
        set key ${side}_slack_${mode}_${corner}_ns
        if {![dict exists $signoff_figures $key]} {
          puts "FAIL $key: sign-off's record has no such figure"
          incr failed
          continue
        }
        set reference [dict get $signoff_figures $key]
        if {![llength $worst]} {
          puts "FAIL $key: no $side figure of any path group"
          incr failed
          continue
        }
        set difference [expr {$worst - $reference}]
        set text [format "%s: worst of the path groups %.6f ns, sign-off %.6f ns, difference %+.3f ps" $key $worst \
          $reference [expr {$difference * 1000}]]
        if {abs($difference) > $tolerance} {
          puts "FAIL $text (at most [expr {$tolerance * 1000}])"
          incr failed
        } else {
          puts "PASS $text"
        }
      }
    }
  }

  # A long string in one puts comes out garbled on the tool's standard output, so the table goes out line by line.
  set lines [list [format "%-5s %-15s %-26s %9s  %s" mode corner figure slack_ns "start end"]]
  foreach row $rows {
    lassign $row mode corner name slack start_pin end_pin
    if {$slack ne "none"} {
      set slack [format %.4f $slack]
    }
    lappend lines [format "%-5s %-15s %-26s %9s  %s %s" $mode $corner $name $slack $start_pin $end_pin]
  }
  foreach line $lines {
    puts $line
  }
  if {$failed} {
    puts "$failed failures, so $table_file is not written"
    exit 1
  }
  file mkdir [file dirname $table_file]
  set channel [open $table_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $table_file"
  exit 0
}

set mode $::env(MODE)
set corner $::env(TABLE_CORNER)
source flow/settings.tcl

# layout, libraries and parasitics of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
# The kit's fast SRAM model is characterized at -55 C.
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_[string map {m40C m55C} $corner].lib
read_def $layout_def
read_spef $signoff_dir/parasitics/$corner.spef

# constraints of the mode
set ::clock_tree_built 1
read_sdc $timing_sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst path of each figure
set figure_file [open $::env(FIGURE_FILE) w]
proc worst_path {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc emit {name path_end} {
  if {$path_end eq ""} {
    puts $::figure_file "$name none - -"
    return
  }
  puts $::figure_file [format "%s %.6f %s %s" $name [expr {[$path_end slack] * 1e9}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# path groups
# A group without paths on a side is left out, such as the path delay group, whose bounds are on setup alone.
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {side path_delay} {setup max hold min} {
    set path_end [worst_path -path_delay $path_delay -path_group [list $group]]
    if {$path_end ne ""} {
      emit ${side}_[string map {{ } _} $group] $path_end
    }
  }
}

# register read crossing
# The core captures the front end's held address in copy and decode registers, and the read multiplexer runs from
# them into the read data, so the crossing ends in the register bank and the read data is a clk_core path.
emit register_read_crossing [worst_path -path_delay max -from [get_cells u_front.front_address*] \
  -to [get_cells u_regs.*]]
emit register_read_data [worst_path -path_delay max \
  -from [get_cells {u_regs.request_address* u_regs.request_write* u_regs.*_hit*}] -to [get_cells u_regs.core_rdata*]]

# SRAMs
set macros [dict create]
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
  dict set macros [get_full_name $cell] $cell
}
foreach name [sram_figures $corner] {
  regexp {^(read|input)_(setup|hold)_(.*)$} $name -> kind side label
  set instance [dict get $srams $label]
  if {![dict exists $macros $instance]} {
    emit $name ""
    continue
  }
  set cell [dict get $macros $instance]
  set path_delay [expr {$side eq "setup" ? "max" : "min"}]
  if {$kind eq "read"} {
    set through [get_pins -of_objects $cell -filter "lib_pin_name =~ A_DOUT*"]
    emit $name [worst_path -path_delay $path_delay -through $through]
  } else {
    set inputs {}
    foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} {
      lappend inputs {*}[get_pins -of_objects $cell -filter "lib_pin_name =~ $pattern"]
    }
    emit $name [worst_path -path_delay $path_delay -to $inputs]
  }
}
close $figure_file
