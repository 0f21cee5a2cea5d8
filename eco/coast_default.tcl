# release 2.2 on the release 2.1 layout: COAST_LIMIT resets to 0x1000, COAST waits for the first set with a head in
# its window after a core reset, and ID reads revision 0x03
set core_reset [net_at [register u_regs.core_srst] Q]
set address_bits [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "u_front.front_address\[$bit\]"}]

# COAST_LIMIT bit 12
# The bit's data input is forced high while core_srst is asserted, on the configuration clock gate that the reset
# already enables. Its flop, its loads and its scan link stay as they are.
set limit_bit [register u_regs.coast_limit\[12\]]
set limit_mux [take_spare spare_10_mux2]
connect $limit_mux A0 [net_at $limit_bit D]
connect $limit_mux A1 [group_tie 10 high]
connect $limit_mux S [buffered_copy $core_reset true $limit_mux]
connect $limit_bit D [drive $limit_mux X eco_coast_limit_reset]

# coast flag
# The spare flop of the register bank's group keeps its clock leaf, its tied reset pin and its place on the scan
# chain. It is cleared by core_srst and set at the edge after the unwrap stage registers a set with a head in its
# window, the edge that clears the coast count.
set flag [take_spare spare_11_flop]
set flag_inverter [take_spare spare_11_inv]
set flag_gate [take_spare spare_11_aoi21]
set unwrap_valid [net_at [register u_unwrap.out_valid] Q]
lassign [only [lsearch -all -inline -index 1 [nets_computing [fanout_nets $unwrap_valid 2] {
    valid {random u_unwrap.out_valid}
    all_out {random u_unwrap.all_out}
  } {$valid && !$all_out}] inverted] "the complement of the set in window"] set_in_window polarity
set flag_output [net_at $flag Q]
connect $flag_inverter A $flag_output
connect $flag_gate A1 [drive $flag_inverter Y eco_coast_closed]
connect $flag_gate A2 $set_in_window
connect $flag_gate B1 [buffered_copy $core_reset true $flag_gate]
connect $flag D [drive $flag_gate Y eco_coast_open_next]

# COAST set only with the flag
# The status bit's data gate takes the complement of coast_reached, which is held high while the flag is clear.
set coast_bit [register u_regs.status\[3\]]
set limit_bits [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "u_regs.coast_limit\[$bit\]"}]
set count_bits [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "u_regs.coast_count\[$bit\]"}]
foreach iterm [[net_at $coast_bit D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set status_gate [$iterm getInst]
  }
}
set gate_inputs [lmap iterm [$status_gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
lassign [only [nets_computing $gate_inputs [list \
    limit [list sparse $limit_bits] \
    count [list random $count_bits] \
    valid {random u_unwrap.out_valid} \
    all_out {random u_unwrap.all_out} \
  ] {$limit != 0 && (($valid && !$all_out) ? 0 : ($count == 0xFFFF ? $count : $count + 1)) >= $limit}] \
  "coast_reached at the COAST data gate"] coast_reached polarity
if {$polarity ne "inverted"} {
  error "ECO: coast_reached reaches the COAST data gate uninverted"
}
set coast_pin {}
foreach iterm [$status_gate getITerms] {
  if {[$iterm getNet] eq $coast_reached} {
    set coast_pin [[$iterm getMTerm] getName]
  }
}
set coast_mux [take_spare spare_11_mux2]
connect $coast_mux A0 [group_tie 11 high]
connect $coast_mux A1 $coast_reached
connect $coast_mux S $flag_output
connect $status_gate $coast_pin [drive $coast_mux X eco_coast_reached_gated]

# ID revision 0x03
# Bit 0 of the read data is a NAND of terms. A read of address 0 forces low the term with the most setup slack, which
# sets the bit and leaves the critical terms of the read mux as they were. The select is the product of two decode
# nets that already select the identifier's set bits.
set read_bit [register u_regs.core_rdata\[0\]]
set read_gate [driver_of [net_at $read_bit D]]
if {![string match sg13g2_nand* [[$read_gate getMaster] getName]]} {
  error "ECO: the read data bit 0 comes from [[$read_gate getMaster] getName], not from a NAND"
}
set term_pin {}
set term_slack -inf
foreach iterm [$read_gate getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [[$iterm getMTerm] getName]
    set slack [get_property [get_pins [$read_gate getName]/$pin] slack_max]
    if {$slack > $term_slack} {
      set term_slack $slack
      set term_pin $pin
    }
  }
}
set id_cells {}
foreach bit {1 10 12 14 16 17 22 24 30} {
  lappend id_cells {*}[fanin_cells [pin_of [register u_regs.core_rdata\[$bit\]] D] 6]
}
set selects {}
foreach pair [products_computing [lsort -unique $id_cells] [list address [list sparse $address_bits]] {$address == 0}] {
  if {[has_room [lindex $pair 0]] && [has_room [lindex $pair 1]]} {
    lappend selects $pair
  }
}
lassign [only $selects "the read select of ID with room for a load"] select_first select_second
set id_select [take_spare spare_11_nand2]
set id_mux [take_spare spare_23_mux2]
connect $id_select A $select_first
connect $id_select B $select_second
connect $id_mux S [drive $id_select Y eco_revision_select_n]
connect $id_mux A0 [group_tie 23 low]
connect $id_mux A1 [net_at $read_gate $term_pin]
connect $read_gate $term_pin [drive $id_mux X eco_revision_term]
