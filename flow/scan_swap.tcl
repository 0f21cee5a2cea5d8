set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_en drives nothing in the netlist, so the scan flops would have no enable"
}

set swapped 0
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $scan_twin $master_name]} {
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] ${name}_scan_twin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  } elseif {[regexp {^sg13g2_df} $master_name]} {
    lappend unknown "$name ($master_name)"
  }
}

# a flop with no scan twin would drop out of every chain
if {[llength $unknown]} {
  error "no scan twin for [llength $unknown] flops, such as [lindex $unknown 0]"
}
puts "scan swap: $swapped flops take their mux-D twin"
