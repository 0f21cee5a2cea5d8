# Coast limit of release 1.1 on the release 1.0 netlist. Each group names the lines of the patched RTL that it
# builds. Registers are found by their RTL names, and every query stops the ECO if its object is missing.

# registers by RTL name
set ::register_index [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
    dict set ::register_index [string map {\\ ""} $name] [$inst getName]
  }
}

proc register {name} {
  if {![dict exists $::register_index $name]} {
    error "ECO: no register $name"
  }
  return [dict get $::register_index $name]
}

proc register_q {name} {
  return [net_at [register $name] Q]
}

# gate that computes a register's D input, behind the buffers and inverters that repair added
# Returns the gate's output net and 1 if that net is the complement of the register's input.
proc source_behind_buffers {inst_name pin} {
  set net [net_at $inst_name $pin]
  set inverted 0
  while 1 {
    set driver [driver_pin $net]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $master -> kind]} {
      return [list $net $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# a new gate between an existing pin and the net that drove it, which the gate reads at its pin old_input
# New cells take the name of their output net with eco_ before its last part, since a cell and a net may not
# share a name. The gate goes beside the instance, whose old driver is its neighbour.
proc gate_pin {inst_name pin gate master inputs old_input output_pin} {
  set old [net_at $inst_name $pin]
  set new [new_net $gate]
  reconnect $inst_name $pin $new
  regsub {\.([^.]*)$} $gate {.eco_\1} cell
  new_cell $cell $master [concat $inputs [list $old_input $old $output_pin $new]]
  place_near $cell $inst_name
}

# base signals
set core_srst_register [register_q u_regs.core_srst]
set core_srst_sram [register_q u_regs.core_srst_sram]
set request_seen [register_q u_regs.u_request_sync.data_out]
set core_acknowledge [register_q u_regs.core_acknowledge]
set core_ready [register_q u_regs.core_ready]
set front_write [register_q u_front.front_write]
for {set bit 0} {$bit < 16} {incr bit} {
  set address($bit) [register_q "u_front.front_address\[$bit\]"]
  set wdata($bit) [register_q "u_front.front_wdata\[$bit\]"]
}
set unwrap_valid [register_q u_unwrap.out_valid]
set all_out [register_q u_unwrap.all_out]
set status_coast [register u_regs.status\[3\]]

# core_srst reaches the new logic through one new buffer, so that repair may buffer it further.
new_cell u_regs.eco_coast_reset sg13g2_buf_2 [list A $core_srst_register X [new_net u_regs.coast_reset]]
set core_srst u_regs.coast_reset

# address decode: global_hit with global_offset 0x00, 0x14 and 0x2C (pct_regs.sv, decode)
new_cell u_regs.eco_coast_high_zero_0 sg13g2_nor4_1 [list A $address(15) B $address(14) C $address(13) D $address(12) \
  Y [new_net u_regs.coast_high_zero_0]]
new_cell u_regs.eco_coast_high_zero_1 sg13g2_nor4_1 [list A $address(11) B $address(10) C $address(9) D $address(8) \
  Y [new_net u_regs.coast_high_zero_1]]
new_cell u_regs.eco_coast_aligned sg13g2_nor2_1 [list A $address(1) B $address(0) Y [new_net u_regs.coast_aligned]]
new_cell u_regs.eco_coast_global_hit sg13g2_and3_1 [list A u_regs.coast_high_zero_0 B u_regs.coast_high_zero_1 \
  C u_regs.coast_aligned X [new_net u_regs.coast_global_hit]]

new_cell u_regs.eco_coast_offset_2c_zero sg13g2_nor3_1 [list A $address(7) B $address(6) C $address(4) \
  Y [new_net u_regs.coast_offset_2c_zero]]
new_cell u_regs.eco_coast_offset_2c_one sg13g2_and4_1 [list A u_regs.coast_global_hit B $address(5) C $address(3) \
  D $address(2) X [new_net u_regs.coast_offset_2c_one]]
new_cell u_regs.eco_coast_select sg13g2_and2_1 [list A u_regs.coast_offset_2c_one B u_regs.coast_offset_2c_zero \
  X [new_net u_regs.coast_select]]

new_cell u_regs.eco_status_offset_zero sg13g2_nor4_1 [list A $address(7) B $address(6) C $address(5) D $address(3) \
  Y [new_net u_regs.status_offset_zero]]
new_cell u_regs.eco_status_select sg13g2_and4_1 [list A u_regs.coast_global_hit B $address(4) C $address(2) \
  D u_regs.status_offset_zero X [new_net u_regs.status_select]]

new_cell u_regs.eco_id_offset_zero_0 sg13g2_nor4_1 [list A $address(7) B $address(6) C $address(5) D $address(4) \
  Y [new_net u_regs.id_offset_zero_0]]
new_cell u_regs.eco_id_offset_zero_1 sg13g2_nor2_1 [list A $address(3) B $address(2) Y [new_net u_regs.id_offset_zero_1]]
new_cell u_regs.eco_id_select sg13g2_and3_1 [list A u_regs.coast_global_hit B u_regs.id_offset_zero_0 \
  C u_regs.id_offset_zero_1 X [new_net u_regs.id_select]]

# global_write: active && ready && front_write, where ready is 1 for a global address (pct_regs.sv, decode)
new_cell u_regs.eco_coast_request_open sg13g2_and3_1 [list A $request_seen B $core_ready C $front_write \
  X [new_net u_regs.coast_request_open]]
new_cell u_regs.eco_coast_request_free sg13g2_nor2_1 [list A $core_acknowledge B $core_srst_sram \
  Y [new_net u_regs.coast_request_free]]
new_cell u_regs.eco_coast_global_write sg13g2_and2_1 [list A u_regs.coast_request_open B u_regs.coast_request_free \
  X [new_net u_regs.coast_global_write]]

# coast_write = global_write && global_offset == 8'h2C
new_cell u_regs.eco_coast_write sg13g2_and2_1 [list A u_regs.coast_global_write B u_regs.coast_select \
  X [new_net u_regs.coast_write]]

# coast_limit: cleared by core_srst, loaded from front_wdata[15:0] by coast_write
for {set bit 0} {$bit < 16} {incr bit} {
  set q [new_net "u_regs.coast_limit\[$bit\]"]
  new_cell "u_regs.eco_coast_limit_load\[$bit\]" sg13g2_mux2_1 [list A0 $q A1 $wdata($bit) S u_regs.coast_write \
    X [new_net "u_regs.coast_limit_load\[$bit\]"]]
  new_cell "u_regs.eco_coast_limit_next\[$bit\]" sg13g2_nor2b_1 [list A $core_srst B_N "u_regs.coast_limit_load\[$bit\]" \
    Y [new_net "u_regs.coast_limit_next\[$bit\]"]]
  new_flop "u_regs.coast_limit\[$bit\]\$_SDFFE_PP0P_" sg13g2_sdfrbpq_1 "u_regs.coast_limit_next\[$bit\]" $q
}

# set_in_window = unwrap_valid && !all_out (pct_top.sv), and the count's clear, core_srst or set_in_window
new_cell u_regs.eco_set_outside_window sg13g2_nand2b_1 [list A_N $all_out B $unwrap_valid \
  Y [new_net u_regs.set_outside_window]]
new_cell u_regs.eco_coast_clear sg13g2_nand2b_1 [list A_N $core_srst B u_regs.set_outside_window \
  Y [new_net u_regs.coast_clear]]

# coast_next: coast_count + 1, held at 16'hFFFF (pct_regs.sv, coast_next)
# The saturation is the carry into bit 0, so the sum holds at all ones.
for {set bit 0} {$bit < 16} {incr bit} {
  new_net "u_regs.coast_count\[$bit\]"
}
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  new_cell "u_regs.eco_coast_full_group\[$group\]" sg13g2_and4_1 [list A "u_regs.coast_count\[$base\]" \
    B "u_regs.coast_count\[[expr {$base + 1}]\]" C "u_regs.coast_count\[[expr {$base + 2}]\]" \
    D "u_regs.coast_count\[[expr {$base + 3}]\]" X [new_net "u_regs.coast_full_group\[$group\]"]]
}
new_cell u_regs.eco_coast_full sg13g2_and4_1 [list A "u_regs.coast_full_group\[0\]" B "u_regs.coast_full_group\[1\]" \
  C "u_regs.coast_full_group\[2\]" D "u_regs.coast_full_group\[3\]" X [new_net u_regs.coast_full]]

new_cell "u_regs.eco_coast_sum\[0\]" sg13g2_xnor2_1 [list A "u_regs.coast_count\[0\]" B u_regs.coast_full \
  Y [new_net "u_regs.coast_sum\[0\]"]]
new_cell "u_regs.eco_coast_carry\[1\]" sg13g2_nor2b_1 [list A u_regs.coast_full B_N "u_regs.coast_count\[0\]" \
  Y [new_net "u_regs.coast_carry\[1\]"]]

# The carry into each group of four bits comes from the groups below it, and ripples only inside the group.
new_cell "u_regs.eco_coast_carry\[4\]" sg13g2_nor2b_1 [list A u_regs.coast_full B_N "u_regs.coast_full_group\[0\]" \
  Y [new_net "u_regs.coast_carry\[4\]"]]
foreach bit {8 12} {
  new_cell "u_regs.eco_coast_carry\[$bit\]" sg13g2_and2_1 [list A "u_regs.coast_carry\[[expr {$bit - 4}]\]" \
    B "u_regs.coast_full_group\[[expr {$bit / 4 - 1}]\]" X [new_net "u_regs.coast_carry\[$bit\]"]]
}
for {set bit 2} {$bit < 16} {incr bit} {
  if {$bit % 4 != 0} {
    new_cell "u_regs.eco_coast_carry\[$bit\]" sg13g2_and2_1 [list A "u_regs.coast_carry\[[expr {$bit - 1}]\]" \
      B "u_regs.coast_count\[[expr {$bit - 1}]\]" X [new_net "u_regs.coast_carry\[$bit\]"]]
  }
}
for {set bit 1} {$bit < 16} {incr bit} {
  new_cell "u_regs.eco_coast_sum\[$bit\]" sg13g2_xor2_1 [list A "u_regs.coast_count\[$bit\]" B "u_regs.coast_carry\[$bit\]" \
    X [new_net "u_regs.coast_sum\[$bit\]"]]
}

# coast_count: cleared by core_srst, else takes coast_next
for {set bit 0} {$bit < 16} {incr bit} {
  new_cell "u_regs.eco_coast_count_next\[$bit\]" sg13g2_nor2b_1 [list A u_regs.coast_clear B_N "u_regs.coast_sum\[$bit\]" \
    Y [new_net "u_regs.coast_count_next\[$bit\]"]]
  new_flop "u_regs.coast_count\[$bit\]\$_SDFF_PP0_" sg13g2_sdfrbpq_1 "u_regs.coast_count_next\[$bit\]" \
    "u_regs.coast_count\[$bit\]"
}

# coast_reached = coast_limit != 0 && coast_next >= coast_limit
# coast_next is 0 in a cycle with set_in_window, which no limit but 0 reaches, so the sum is compared and the
# result is gated with set_in_window. Each half of the compare runs from its low bit up: a higher bit that differs
# decides, an equal one passes the lower result on. The high half is built for both results of the low half, so
# that the two halves settle side by side.
for {set bit 0} {$bit < 16} {incr bit} {
  new_cell "u_regs.eco_coast_equal\[$bit\]" sg13g2_xnor2_1 [list A "u_regs.coast_sum\[$bit\]" \
    B "u_regs.coast_limit\[$bit\]" Y [new_net "u_regs.coast_equal\[$bit\]"]]
}
new_cell "u_regs.eco_coast_at_least\[0\]" sg13g2_nand2b_1 [list A_N "u_regs.coast_sum\[0\]" B "u_regs.coast_limit\[0\]" \
  Y [new_net "u_regs.coast_at_least\[0\]"]]
for {set bit 1} {$bit < 8} {incr bit} {
  new_cell "u_regs.eco_coast_at_least\[$bit\]" sg13g2_mux2_1 [list A0 "u_regs.coast_sum\[$bit\]" \
    A1 "u_regs.coast_at_least\[[expr {$bit - 1}]\]" S "u_regs.coast_equal\[$bit\]" \
    X [new_net "u_regs.coast_at_least\[$bit\]"]]
}
new_cell "u_regs.eco_coast_high_at_least\[8\]" sg13g2_or2_1 [list A "u_regs.coast_sum\[8\]" B "u_regs.coast_equal\[8\]" \
  X [new_net "u_regs.coast_high_at_least\[8\]"]]
new_cell "u_regs.eco_coast_high_greater\[8\]" sg13g2_nor2b_1 [list A "u_regs.coast_equal\[8\]" B_N "u_regs.coast_sum\[8\]" \
  Y [new_net "u_regs.coast_high_greater\[8\]"]]
for {set bit 9} {$bit < 16} {incr bit} {
  foreach result {at_least greater} {
    new_cell "u_regs.eco_coast_high_$result\[$bit\]" sg13g2_mux2_1 [list A0 "u_regs.coast_sum\[$bit\]" \
      A1 "u_regs.coast_high_$result\[[expr {$bit - 1}]\]" S "u_regs.coast_equal\[$bit\]" \
      X [new_net "u_regs.coast_high_$result\[$bit\]"]]
  }
}
new_cell "u_regs.eco_coast_at_least\[15\]" sg13g2_mux2_1 [list A0 "u_regs.coast_high_greater\[15\]" \
  A1 "u_regs.coast_high_at_least\[15\]" S "u_regs.coast_at_least\[7\]" X [new_net "u_regs.coast_at_least\[15\]"]]
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  new_cell "u_regs.eco_coast_limit_set_group\[$group\]" sg13g2_or4_1 [list A "u_regs.coast_limit\[$base\]" \
    B "u_regs.coast_limit\[[expr {$base + 1}]\]" C "u_regs.coast_limit\[[expr {$base + 2}]\]" \
    D "u_regs.coast_limit\[[expr {$base + 3}]\]" X [new_net "u_regs.coast_limit_set_group\[$group\]"]]
}
new_cell u_regs.eco_coast_limit_set sg13g2_or4_1 [list A "u_regs.coast_limit_set_group\[0\]" \
  B "u_regs.coast_limit_set_group\[1\]" C "u_regs.coast_limit_set_group\[2\]" D "u_regs.coast_limit_set_group\[3\]" \
  X [new_net u_regs.coast_limit_set]]
new_cell u_regs.eco_coast_reached sg13g2_and3_1 [list A "u_regs.coast_at_least\[15\]" B u_regs.coast_limit_set \
  C u_regs.set_outside_window X [new_net u_regs.coast_reached]]

# status[3]: set by coast_reached, cleared by a write of 1 to STATUS bit 3, the event winning; STATUS_BITS now
# keeps bit 3 (pct_regs.sv, status)
new_cell u_regs.eco_coast_status_clear sg13g2_and3_1 [list A u_regs.coast_global_write B u_regs.status_select \
  C $wdata(3) X [new_net u_regs.coast_status_clear]]
new_cell u_regs.eco_coast_status_kept sg13g2_nor2b_1 [list A u_regs.coast_status_clear B_N [net_at $status_coast Q] \
  Y [new_net u_regs.coast_status_kept]]
new_cell u_regs.eco_coast_status_set sg13g2_or2_1 [list A u_regs.coast_reached B u_regs.coast_status_kept \
  X [new_net u_regs.coast_status_set]]
new_cell u_regs.eco_coast_status_next sg13g2_nor2b_1 [list A $core_srst B_N u_regs.coast_status_set \
  Y [new_net u_regs.coast_status_next]]
reconnect $status_coast D u_regs.coast_status_next

# read data: 8'h2C returns coast_limit, and ID's low byte is 8'h02 (pct_regs.sv, read data)
# Release 1.0 read 0 at 0x2C, so the limit is ORed into core_rdata's input there.
for {set bit 0} {$bit < 16} {incr bit} {
  set rdata_register [register "u_regs.core_rdata\[$bit\]"]
  if {$bit == 0} {
    gate_pin $rdata_register D u_regs.id_revision_0 sg13g2_nor2b_1 [list A u_regs.id_select] B_N Y
  } elseif {$bit == 1} {
    gate_pin $rdata_register D u_regs.id_revision_1 sg13g2_or2_1 [list A u_regs.id_select] B X
  }
  gate_pin $rdata_register D "u_regs.coast_rdata\[$bit\]" sg13g2_a21o_1 \
    [list A1 u_regs.coast_select A2 "u_regs.coast_limit\[$bit\]"] B1 X
}

# coast_stop = status[3], one driver for the four channels
new_cell u_regs.eco_coast_stop sg13g2_buf_2 [list A [net_at $status_coast Q] X [new_net u_regs.coast_stop]]

# channels: fire = hit & !blocked & !coast_stop, and decided_record <= retire & !coast_stop (pct_trigger.sv, decision)
# decided_missed takes !fire straight from the decision gate in release 1.0, so that gate is found behind the
# buffers and inverters on decided_missed's D. All readers of fire hang below its output.
for {set channel 0} {$channel < 4} {incr channel} {
  set unit "u_trigger\[$channel\].u_unit"
  lassign [source_behind_buffers [register $unit.decided_missed] D] decision inverted
  set decision_pin [driver_pin $decision]
  set decision_gate [[$decision_pin getInst] getName]
  set raw [new_net $unit.coast_decision]
  reconnect $decision_gate [[$decision_pin getMTerm] getName] $raw
  if {$inverted} {
    # the gate computes fire
    new_cell $unit.eco_coast_fire sg13g2_nor2b_1 [list A u_regs.coast_stop B_N $raw Y $decision]
  } else {
    # the gate computes !fire
    new_cell $unit.eco_coast_fire sg13g2_or2_1 [list A $raw B u_regs.coast_stop X $decision]
  }
  place_near $unit.eco_coast_fire $decision_gate

  gate_pin [register $unit.decided_record] D $unit.coast_record sg13g2_nor2b_1 [list A u_regs.coast_stop] B_N Y
}
