# nets by function
# A change list finds the nets that it breaks into by what they compute. Registers, ports, macros and clock gates
# drive random values in 512 states, the gates between them are evaluated from their Liberty functions, and a
# candidate must equal the reference, or its complement, in every state. The equivalence proof of the ECO netlist
# covers the choice.
interp recursionlimit {} 20000
set query_width 512
set query_mask [expr {(1 << $query_width) - 1}]
expr {srand(2026)}
array set query_values {}
array set query_functions {}

proc random_word {} {
  set word 0
  for {set bit 0} {$bit < $::query_width} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & $::query_mask}]
}

# The function of an output pin as a Tcl expression over the words of its inputs, or {} for a register, latch,
# macro or tie whose output is not a function of its inputs.
proc gate_function {inst pin} {
  set master [[$inst getMaster] getName]
  if {[info exists ::query_functions($master/$pin)]} {
    return $::query_functions($master/$pin)
  }
  set text {}
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin ne ""} {
    set text [get_property $lib_pin function]
  }
  set inputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]
  if {$text eq "" || [llength $names] == 0} {
    set expression {}
  } elseif {[llength [lmap name $names {expr {$name in $inputs ? [continue] : $name}}]]} {
    set expression {}
  } else {
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ * & + |} $text] {$word(&)}]
  }
  set ::query_functions($master/$pin) $expression
  return $expression
}

proc net_value {net} {
  set name [$net getName]
  if {[info exists ::query_values($name)]} {
    return $::query_values($name)
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set expression {}
  if {$driver ne {}} {
    set expression [gate_function [$driver getInst] [[$driver getMTerm] getName]]
  }
  if {$expression eq {}} {
    set value [random_word]
  } else {
    array set word {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] eq "NULL"} {
          error "ECO: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
        }
        set word([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
      }
    }
    set value [expr "($expression) & \$::query_mask"]
  }
  set ::query_values($name) $value
  return $value
}

# fan-in of a pin, as the cells that drive it through gates, to a depth
proc fanin_cells {iterm depth} {
  set cells [dict create]
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal] || [gate_function [$pin getInst] [[$pin getMTerm] getName]] eq {}} {
          continue
        }
        set inst [$pin getInst]
        if {[dict exists $cells [$inst getName]]} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $cells]
}

# fan-out of a net, as the nets that its gates drive, to a depth
proc fanout_nets {net depth} {
  set nets [dict create [$net getName] $net]
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach current $front {
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"
              && [gate_function [$output getInst] [[$output getMTerm] getName]] ne {}
              && ![dict exists $nets [[$output getNet] getName]]} {
            dict set nets [[$output getNet] getName] [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $nets]
}

# Variables are buses of registers, least significant bit first, and take random values, or with 'sparse' a value
# of 0 in a quarter of the states and a single set bit in another quarter. The reference is an expression over them.
proc query_reference {variables reference} {
  array unset ::query_values
  set reference_word 0
  set bits [dict create]
  dict for {variable spec} $variables {
    lassign $spec kind registers
    set words {}
    set count [llength $registers]
    for {set index 0} {$index < $count} {incr index} {
      lappend words 0
    }
    for {set state 0} {$state < $::query_width} {incr state} {
      set draw [expr {rand()}]
      if {$kind eq "sparse" && $draw < 0.25} {
        set value 0
      } elseif {$kind eq "sparse" && $draw < 0.5} {
        set value [expr {1 << int(rand() * $count)}]
      } else {
        set value [expr {int(rand() * (1 << $count))}]
      }
      dict set bits $variable $state $value
      for {set index 0} {$index < $count} {incr index} {
        if {($value >> $index) & 1} {
          lset words $index [expr {[lindex $words $index] | (1 << $state)}]
        }
      }
    }
    foreach name $registers word $words {
      set ::query_values([[net_at [register $name] Q] getName]) $word
    }
  }
  for {set state 0} {$state < $::query_width} {incr state} {
    dict for {variable states} $bits {
      set $variable [dict get $states $state]
    }
    if [subst -nocommands $reference] {
      set reference_word [expr {$reference_word | (1 << $state)}]
    }
  }
  return $reference_word
}

proc polarity_of {value reference} {
  if {$value == $reference} {
    return true
  } elseif {$value == ($reference ^ $::query_mask)} {
    return inverted
  }
  return {}
}

# nets among the candidates that compute the reference, as pairs of net and polarity
proc nets_computing {candidates variables reference} {
  set reference_word [query_reference $variables $reference]
  set found {}
  foreach net $candidates {
    set polarity [polarity_of [net_value $net] $reference_word]
    if {$polarity ne {}} {
      lappend found [list $net $polarity]
    }
  }
  return $found
}

# pairs of inputs of one gate among the cells whose product computes the reference, as the two nets and the
# polarity of their product
proc products_computing {cells variables reference} {
  set reference_word [query_reference $variables $reference]
  set found {}
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    for {set first 0} {$first < [llength $nets]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $nets]} {incr second} {
        set product [expr {[net_value [lindex $nets $first]] & [net_value [lindex $nets $second]]}]
        if {[polarity_of $product $reference_word] eq "true"} {
          lappend found [list [lindex $nets $first] [lindex $nets $second]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc only {found what} {
  if {![llength $found]} {
    error "ECO: no net computes $what"
  }
  set sorted [lsort -command compare_first $found]
  if {[llength $sorted] > 1} {
    set names [lmap item $sorted {lmap object $item {expr {[string match *dbNet $object] ? [$object getName] : $object}}}]
    puts "ECO: [llength $sorted] choices compute $what, the first is taken: [join $names {; }]"
  }
  return [lindex $sorted 0]
}

proc compare_first {first second} {
  return [string compare [[lindex $first 0] getName] [[lindex $second 0] getName]]
}
