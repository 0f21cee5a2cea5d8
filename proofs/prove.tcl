#!/usr/bin/env tclsh
# usage: tclsh proofs/prove.tcl REFERENCE_DIR RTL_DIR OUT_DIR ?UNIT ...? ?-set MODULE.PARAMETER=VALUE ...?
#   ?-uncut MODULE,...? ?-search SECONDS?
# Exit status 0 when every unit is proved, 1 on a counterexample, 2 when a step gives no verdict.

set positional {}
set overrides {}
set uncut {}
set search_seconds 0
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-set"} {
    incr index
    lappend overrides [lindex $argv $index]
  } elseif {$word eq "-search"} {
    incr index
    set search_seconds [lindex $argv $index]
  } elseif {$word eq "-uncut"} {
    incr index
    lappend uncut {*}[split [lindex $argv $index] ,]
  } else {
    lappend positional $word
  }
}
if {[llength $positional] < 3} {
  puts stderr "usage: tclsh proofs/prove.tcl REFERENCE_DIR RTL_DIR OUT_DIR ?UNIT ...? ?-set MODULE.PARAMETER=VALUE ...?\
    ?-uncut MODULE,...? ?-search SECONDS?"
  exit 2
}
lassign $positional reference_dir rtl_dir out_dir
set unit_names [lrange $positional 3 end]

source [file join [file dirname [info script]] units.tcl]
if {![llength $unit_names]} {
  set unit_names [dict keys $units]
}

# The SRAM wrapper names the kit's macro, whose model is read only for its ports.
set sram_models [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
set limit_seconds 3600

proc read_design {rtl formal_files bind_files top cut} {
  global sram_models overrides
  set lines [list "read_verilog -formal [join $formal_files]"]
  foreach setting $overrides {
    if {![regexp {^([^.=]+)\.([^.=]+)=(.+)$} $setting -> module parameter value]} {
      error "$setting is not MODULE.PARAMETER=VALUE"
    }
    lappend lines "chparam -set $parameter $value $module"
  }
  set boxes [lmap module $cut {string cat "--blackboxed-module " $module}]
  set sources [concat proofs/sg13g2_slgcp_1.sv $sram_models [lsort [glob $rtl/*.sv]] $bind_files]
  lappend lines "read_slang [join $sources] --top $top [join $boxes]"
  lappend lines "hierarchy -top $top" "proc" "flatten"
  lappend lines "expose -evert [join [lmap module $cut {string cat t: $module}]]"
  return $lines
}

# Gated clocks become enables, then every flop and latch samples on the solver's step, which lets the two clocks
# interleave as the environment allows. Flops start at zero in both designs.
set prepare {
  "formalff -declockgate"
  "clk2fflogic"
  "setundef -zero -init"
  "setundef -undriven -anyseq"
  "delete -output"
  "opt -fast"
  "techmap"
  "opt -fast"
  "aigmap"
  "opt_clean"
}

proc run_yosys {script lines} {
  set file [open $script w]
  puts $file [join $lines \n]
  close $file
  if {[catch {exec -ignorestderr yosys -q -l [file rootname $script].log -s $script 2>@1}]} {
    error "yosys failed on $script, see [file rootname $script].log"
  }
}

proc run_abc {log commands} {
  global limit_seconds
  catch {exec timeout $limit_seconds yosys-abc -c [join $commands "; "] > $log 2>@1}
  set file [open $log]
  set text [read $file]
  close $file
  return $text
}

# Returns the literal of the one output of a binary AIGER file, which is 0 or 1 for a constant.
proc output_literal {aiger} {
  set file [open $aiger rb]
  lassign [gets $file] format maximum inputs latches outputs
  if {$format ne "aig" || $outputs != 1} {
    close $file
    error "$aiger has $outputs outputs"
  }
  for {set latch 0} {$latch < $latches} {incr latch} {
    gets $file
  }
  set literal [lindex [gets $file] 0]
  close $file
  return $literal
}

proc aig_size {text} {
  if {[regexp {lat =\s*(\d+)\s+and =\s*(\d+)} $text -> latches nodes]} {
    return "$latches flops, $nodes and-nodes"
  }
  return "size unknown"
}

# Constraints are folded into the property and the outputs ORed, then PDR decides the rest unless the
# simplification left a constant.
proc decide {base reduce_commands {search_seconds 0}} {
  global limit_seconds

  # a bounded search from reset first, where asked, since PDR finds deep counterexamples slowly on this model
  # A counterexample that the search finds is one of the whole model, and a pass still needs what follows.
  if {$search_seconds > 0} {
    set text [run_abc $base.search [list "read_aiger $base.aig" "print_stats" "fold" "orpos" "strash" "bmc3 -T $search_seconds"]]
    if {[regexp {was asserted in frame (\d+)} $text -> frame]} {
      return [list counterexample "counterexample at step $frame in the bounded search" [aig_size $text]]
    }
  }

  set text [run_abc $base.abc [concat [list "read_aiger $base.aig" "print_stats"] $reduce_commands \
    [list "fold" "orpos" "strash" "write_aiger $base.reduced.aig"]]]
  set size [aig_size $text]
  if {![file exists $base.reduced.aig]} {
    return [list nothing "no reduced model ($base.abc)" $size]
  }
  set literal [output_literal $base.reduced.aig]
  if {$literal == 0} {
    return [list proved "proved by simplification" $size]
  }
  if {$literal == 1} {
    return [list counterexample "property false from the start" $size]
  }
  set text [run_abc $base.pdr [list "read_aiger $base.reduced.aig" "pdr -T [expr {$limit_seconds - 60}]"]]
  if {[regexp {Property proved} $text]} {
    return [list proved "proved by PDR" $size]
  }
  if {[regexp {was asserted in frame (\d+)} $text -> frame]} {
    return [list counterexample "counterexample at step $frame" $size]
  }
  return [list nothing "no verdict ($base.pdr)" $size]
}

file mkdir $out_dir
set worst 0
foreach unit_name $unit_names {
  if {![dict exists $units $unit_name]} {
    puts "FAIL $unit_name: no such unit"
    set worst 2
    continue
  }
  set unit [dict get $units $unit_name]
  set top [dict get $unit top]
  set cut [dict get $unit cut]
  set lemma [expr {[dict exists $unit lemma] ? [dict get $unit lemma] : {}}]
  set lemma_cut [expr {[dict exists $unit lemma_cut] ? [dict get $unit lemma_cut] : {}}]
  set environment [dict get $unit environment]
  set directory [file join $out_dir $unit_name]
  file delete -force $directory
  file mkdir $directory
  set results {}

  # cut modules must be the same in both
  set changed {}
  foreach module $cut {
    set reference_file [file join $reference_dir $module.sv]
    set rtl_file [file join $rtl_dir $module.sv]
    if {![file exists $reference_file] || ![file exists $rtl_file]} {
      lappend changed $module
      continue
    }
    set file [open $reference_file]
    set reference_text [read $file]
    close $file
    set file [open $rtl_file]
    set rtl_text [read $file]
    close $file
    if {$reference_text ne $rtl_text} {
      lappend changed $module
    }
  }
  set blocking {}
  foreach module $changed {
    if {$module ni $uncut} {
      lappend blocking $module
    }
  }
  if {[llength $blocking]} {
    puts "FAIL $unit_name: cut modules differ from the reference or are missing: $blocking"
    set worst 2
    continue
  }

  # modules named on the command line leave the cut of the equivalence
  # The lemma keeps them cut, because a lemma proved with their outputs free holds whatever they drive.
  set lemma_cut [concat $cut $lemma_cut]
  set left {}
  set kept {}
  foreach module $cut {
    if {$module in $uncut} {
      lappend left $module
    } else {
      lappend kept $module
    }
  }
  set cut $kept
  if {![llength $left]} {
    set left none
  }
  lappend results "left the cut: $left"

  set formal [lsearch -all -inline -glob $environment *.v]
  set binds [lsearch -all -inline -glob $environment *.sv]
  set lemma_formal [lsearch -all -inline -glob $lemma *.v]
  set lemma_binds [lsearch -all -inline -glob $lemma *.sv]

  # runs that the RTL changes on purpose, left out of the equivalence
  set mended [expr {[dict exists $unit mended] ? [dict get $unit mended] : {}}]
  set mended_formal [lsearch -all -inline -glob $mended *.v]
  set mended_binds [lsearch -all -inline -glob $mended *.sv]
  if {[llength $mended]} {
    lappend results "mended runs left out: [join $mended]"
  } else {
    lappend results "mended runs left out: none"
  }

  # lemma on the new RTL
  set status proved
  if {[llength $lemma]} {
    set start [clock milliseconds]
    set base [file join $directory lemma]
    if {[catch {
      run_yosys $base.ys [concat \
        [read_design $rtl_dir [concat $formal $lemma_formal] [concat $binds $lemma_binds] $top $lemma_cut] \
        $prepare [list "write_aiger -I -B -zinit $base.aig"]]
      lassign [decide $base {}] status detail size
    } message]} {
      lassign [list nothing $message "size unknown"] status detail size
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend results [format "%-12s %-14s %8.1f s  %s, %s" lemma $status $seconds $detail $size]
  }

  # equivalence with the lemma assumed
  if {$status eq "proved"} {
    set start [clock milliseconds]
    set base [file join $directory equivalence]
    set lines [read_design $reference_dir $formal $binds $top $cut]
    lappend lines "rename $top gold" "design -stash gold"
    lappend lines {*}[read_design $rtl_dir [concat $formal $lemma_formal $mended_formal] \
      [concat $binds $lemma_binds $mended_binds] $top $cut]
    lappend lines "chformal -assert2assume" "rename $top gate" "design -stash gate"
    lappend lines "design -copy-from gold -as gold gold" "design -copy-from gate -as gate gate"
    lappend lines "miter -equiv -flatten -make_assert gold gate miter" "hierarchy -top miter"
    if {[catch {
      run_yosys $base.ys [concat $lines $prepare [list "write_aiger -I -B -zinit $base.aig"]]
      lassign [decide $base {"scorr -c"} $search_seconds] status detail size
    } message]} {
      lassign [list nothing $message "size unknown"] status detail size
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend results [format "%-12s %-14s %8.1f s  %s, %s" equivalence $status $seconds $detail $size]
  }

  set file [open [file join $directory result.txt] w]
  puts $file [join $results \n]
  close $file
  foreach line $results {
    puts "$unit_name $line"
  }
  switch $status {
    proved {
      puts "PROVED $unit_name"
    }
    counterexample {
      puts "FAIL $unit_name: counterexample"
      set worst [expr {max($worst, 1)}]
    }
    default {
      puts "FAIL $unit_name: no verdict"
      set worst 2
    }
  }
}
exit $worst
