# clock tree options
# The tree builder spends skew on data paths unless a limit bounds it. The port registers must stay near the
# mean arrival, so the tree is built plain within the skew limit of the settings.
set tree_options [list -max_skew $cts_max_skew -useful_skew 0]

# new netlist on a routed layout
# The layout tool pairs registers, blocks and ports by name, proves which nets of the new netlist the standing
# cells already carry, and keeps those cells and their wires. It places, repairs and routes globally only what
# changes, on extracted parasitics of the routed nets.
proc take_netlist {netlist extract_args setup_margin} {
  update_layout -extract_args $extract_args -setup_margin $setup_margin $netlist
}
