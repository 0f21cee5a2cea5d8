# The patched RTL is built as release 2.1 built its operators, so that the logic that the ECO leaves alone keeps
# its structure and the proof against the ECO netlist closes.
rename synthesize synthesize_as_written

proc synthesize {args} {
  synthesize_as_written {*}$args -like $::env(CHOICES_FILE)
}

source tools/synth.tcl
