# release 2.1 synthesis again, keeping how its operators were built
source tools/synth.tcl
report_choices > $::env(BUILD_DIR)/synth_choices.txt
