#!/usr/bin/env tclsh
# usage: scan_shift.tcl NETLIST STITCH_REPORT OUT_DIR

lassign $argv netlist_file report_file out_dir
if {[llength $argv] != 3} {
  puts "FAIL usage: scan_shift.tcl NETLIST STITCH_REPORT OUT_DIR"
  exit 2
}
foreach file [list $netlist_file $report_file] {
  if {![file readable $file]} {
    puts "FAIL read: cannot read $file"
    exit 2
  }
}

# chains as stitched
set handle [open $report_file]
set chain_count 0
while {[gets $handle line] >= 0} {
  if {![regexp {^chain (\d+) (\S+) (\d+) flops from (\S+) to (\S+)$} $line -> index domain length first last]} {
    continue
  }
  set stitched($index) [list $domain $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
  incr chain_count
}
close $handle
if {$chain_count != 8} {
  puts "FAIL read: $report_file lists $chain_count chains, 8 expected"
  exit 2
}

# netlist connections
proc net_name {text} {
  return [string trim [string trimleft [string trim $text] \\]]
}

set handle [open $netlist_file]
set text [read $handle]
close $handle
if {![regexp {module\s+pct_top\s*\(} $text]} {
  puts "FAIL read: $netlist_file holds no module pct_top"
  exit 2
}

set scan_flops {}
set loads [dict create]
set aliases [dict create]
set outputs [dict create]
foreach statement [split $text \;] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    dict lappend aliases [net_name $source] [net_name $target]
    continue
  }
  if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name connections]} {
    continue
  }
  set name [net_name $name]
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
    dict set pins $pin [net_name $net]
  }
  if {[dict exists $pins SCD]} {
    dict lappend loads [dict get $pins SCD] [list scan $name]
    dict set outputs $name [dict get $pins Q]
    lappend scan_flops $name
  } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $cell -> kind] && [dict exists $pins A]} {
    # spare buffers and inverters have no output net
    set inverts [expr {$kind eq "inv"}]
    set output_pin [expr {$inverts ? "Y" : "X"}]
    if {[dict exists $pins $output_pin]} {
      dict lappend loads [dict get $pins A] [list [expr {$inverts ? "inv" : "buf"}] [dict get $pins $output_pin]]
    }
  }
}
unset text

# each chain traced from its scan_in port
# A chain keeps its order through buffers and inverters that repair puts on it, and the polarity of each flop is
# noted.
proc reached {net polarity} {
  set found {}
  set ports {}
  set nets [list [list $net $polarity]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net polarity
    set nets [lrange $nets 1 end]
    if {[dict exists $::aliases $net]} {
      foreach alias [dict get $::aliases $net] {
        lappend nets [list $alias $polarity]
      }
    }
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      lappend ports [list $index $polarity]
    }
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load kind target
      switch $kind {
        scan {lappend found [list $target $polarity]}
        buf {lappend nets [list $target $polarity]}
        inv {lappend nets [list $target [expr {!$polarity}]]}
      }
    }
  }
  return [list $found $ports]
}

set structure {}
set on_chain [dict create]
for {set index 0} {$index < 8} {incr index} {
  set flops {}
  set polarity 0
  set net "scan_in\[$index\]"
  set problem ""
  set end_port -1
  set out_polarity 0
  while {1} {
    lassign [reached $net $polarity] next ports
    if {[llength $next] > 1} {
      set problem "forks after [llength $flops] flops"
      break
    }
    if {[llength $next] == 0} {
      if {[llength $ports] == 1} {
        lassign [lindex $ports 0] end_port out_polarity
      } elseif {[llength $ports] > 1} {
        set problem "reaches [llength $ports] scan_out ports"
      }
      break
    }
    lassign [lindex $next 0] flop polarity
    if {[dict exists $on_chain $flop]} {
      set problem "meets $flop a second time"
      break
    }
    dict set on_chain $flop $index
    lappend flops [list $flop $polarity]
    set net [dict get $outputs $flop]
  }
  lassign $stitched($index) domain length first last
  set traced [llength $flops]
  if {$problem eq "" && $end_port != $index} {
    set problem [expr {$end_port < 0 ? "reaches no scan_out port" : "ends at scan_out\[$end_port\]"}]
  }
  if {$problem eq "" && $traced != $length} {
    set problem "has $traced flops, the stitch report $length"
  }
  if {$problem eq "" && ([lindex $flops 0 0] ne $first || [lindex $flops end 0] ne $last)} {
    set problem "runs from [lindex $flops 0 0] to [lindex $flops end 0], not as stitched"
  }
  dict set structure $index [list $flops $out_polarity $problem]
}
set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]

# testbench
file mkdir $out_dir
set shift_cycles 0
for {set index 0} {$index < 8} {incr index} {
  set shift_cycles [expr {max($shift_cycles, [lindex $stitched($index) 1])}]
}
set shift_cycles [expr {$shift_cycles + 64}]

set bench [open $out_dir/pct_scan_tb.sv w]
puts $bench "`timescale 1ns/1ps
module pct_scan_tb;
  localparam int CHAINS = 8;
  localparam int SHIFT_CYCLES = $shift_cycles;
  localparam int STITCHED_LENGTH \[CHAINS\] = '{[join [lmap index {0 1 2 3 4 5 6 7} {lindex $stitched($index) 1}] {, }]};
  localparam bit OUT_POLARITY \[CHAINS\] = '{[join [lmap index {0 1 2 3 4 5 6 7} {lindex [dict get $structure $index] 1}] {, }]};

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic \[7:0\] scan_in = '0;
  wire \[7:0\] scan_out;
  wire m_axis_tvalid;
  wire \[71:0\] m_axis_tdata;
  wire \[3:0\] trig_pulse;
  wire \[19:0\] trig_fine;
  wire reg_ack;
  wire \[31:0\] reg_rdata;

  pct_top dut (
    .clk_core(clk_core), .rst_core_n(1'b1), .clk_reg(clk_reg), .rst_reg_n(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tdata('0),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata),
    .trig_pulse(trig_pulse), .trig_fine(trig_fine),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // shift mode, both clocks at 25 MHz
  always #20 clk_core = ~clk_core;
  always #20 clk_reg = ~clk_reg;
"

foreach index {0 1 2 3 4 5 6 7} {
  lassign [dict get $structure $index] flops
  set count [expr {max(1, [llength $flops])}]
  puts $bench "  wire \[0:[expr {$count - 1}]\] chain_$index;"
  set polarity [expr {[llength $flops] ? [join [lmap flop $flops {lindex $flop 1}] {}] : 0}]
  puts $bench "  localparam bit \[0:[expr {$count - 1}]\] POLARITY_$index = ${count}'b$polarity;"
  if {[llength $flops]} {
    set position 0
    foreach flop $flops {
      puts $bench "  assign chain_$index\[$position\] = dut.\\[lindex $flop 0] .Q;"
      incr position
    }
  } else {
    puts $bench "  assign chain_$index\[0\] = 1'bx;"
  }
}

puts $bench "
  bit pattern \[CHAINS\]\[SHIFT_CYCLES\];
  logic observed \[CHAINS\]\[SHIFT_CYCLES\];
  int passed = 0;
  int failed = 0;

  function automatic int fitting_length(int chain, int source);
    for (int length = 1; length <= SHIFT_CYCLES - 32; length++) begin
      bit fits = 1;
      for (int cycle = length - 1; cycle < SHIFT_CYCLES && fits; cycle++)
        fits = observed\[chain\]\[cycle\] === (pattern\[source\]\[cycle - length + 1\] ^ OUT_POLARITY\[chain\]);
      if (fits)
        return length;
    end
    return 0;
  endfunction

  task automatic verdict(bit good, string line);
    if (good) begin
      \$display(\"PASS %s\", line);
      passed++;
    end else begin
      \$display(\"FAIL %s\", line);
      failed++;
    end
  endtask

  initial begin
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern\[chain\]\[cycle\] = state\[0\];
      end
    end
"
foreach index {0 1 2 3 4 5 6 7} {
  lassign [dict get $structure $index] flops polarity problem
  lassign $stitched($index) domain length
  if {$problem eq ""} {
    puts $bench "    verdict(1, \"chain $index structure: $length flops on $domain from scan_in\[$index\] to scan_out\[$index\] as stitched\");"
  } else {
    puts $bench "    verdict(0, \"chain $index structure: traced from scan_in\[$index\], it [string map {\" '} $problem]\");"
  }
}
if {$off_chain != 0} {
  puts $bench "    verdict(0, \"chain flops: $off_chain of [llength $scan_flops] scan flops lie on no chain\");"
} else {
  puts $bench "    verdict(1, \"chain flops: all [llength $scan_flops] scan flops lie on the eight chains\");"
}

puts $bench "
    // pattern in on the falling edge, scan_out sampled before the next rising edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in\[chain\] = pattern\[chain\]\[cycle\];
      @(posedge clk_core);
      #19;
      for (int chain = 0; chain < CHAINS; chain++)
        observed\[chain\]\[cycle\] = scan_out\[chain\];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = STITCHED_LENGTH\[chain\];
      automatic int wrong = 0;
      for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++)
        if (observed\[chain\]\[cycle\] !== (pattern\[chain\]\[cycle - length + 1\] ^ OUT_POLARITY\[chain\]))
          wrong++;
      if (wrong == 0) begin
        verdict(1, \$sformatf(\"chain %0d shift: scan_out\[%0d\] returns its pattern after %0d cycles\", chain, chain, length));
      end else begin
        automatic string found = \"no length fits its own pattern\";
        automatic int fit = fitting_length(chain, chain);
        if (fit != 0)
          found = \$sformatf(\"its pattern returns after %0d cycles\", fit);
        for (int other = 0; other < CHAINS; other++)
          if (other != chain && fitting_length(chain, other) != 0)
            found = \$sformatf(\"it returns the pattern of scan_in\[%0d\]\", other);
        verdict(0, \$sformatf(\"chain %0d shift: %0d of %0d bits at scan_out\[%0d\] differ from its pattern %0d cycles earlier, %s\",
          chain, wrong, SHIFT_CYCLES - length + 1, chain, length, found));
      end
    end
"

# order: after the last shift, flop k of a chain holds the bit that entered k cycles before
foreach index {0 1 2 3 4 5 6 7} {
  lassign [dict get $structure $index] flops
  set count [llength $flops]
  if {$count == 0} {
    puts $bench "    verdict(0, \"chain $index order: no flop traced\");"
    continue
  }
  puts $bench "    begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int position = 0; position < $count; position++)
        if (chain_$index\[position\] !== (pattern\[$index\]\[SHIFT_CYCLES - 1 - position\] ^ POLARITY_$index\[position\])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = position;
        end
      if (wrong == 0)
        verdict(1, \"chain $index order: every one of its $count flops holds its bit\");
      else
        verdict(0, \$sformatf(\"chain $index order: %0d of $count flops hold a wrong bit, the first at place %0d\", wrong, first_wrong));
    end"
}

puts $bench "
    \$display(\"%0d passed, %0d failed\", passed, failed);
    if (failed != 0)
      \$error(\"scan shift failed\");
    \$finish;
  end
endmodule"
close $bench
puts "scan shift: bench for 8 chains, [llength $scan_flops] scan flops, $shift_cycles shift cycles in $out_dir/pct_scan_tb.sv"
