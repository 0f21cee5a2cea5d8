set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(BUILD_DIR)/3_gpl.odb

# The run is started with --no-guess, so a constraint whose name matches nothing stops it here.
read_sdc $::env(SDC_FILE)
check_run {clocked timed}

# constraints
if {![check_setup -verbose]} {
    check_run -note {constraints fail "check_setup found unconstrained ends or missing port delays"}
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[string compare $name [$other getName]] < 0 && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
puts "macros: [llength $macros], faults: [llength $faults]"
foreach fault $faults {
    puts "  $fault"
}
if {[llength $macros] != 5 || [llength $faults]} {
    check_run -note {macros fail "the five SRAMs are not all fixed inside the core without overlap"}
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        check_run -note [list supply_$net fail $message]
    }
}
