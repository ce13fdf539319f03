source flow/backend.tcl

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
open_corners final [list $corner]
set_parasitics
set clock_tree_built 1

# constraints without the port drive, because write_timing_model would count the driving cell on
# core_clk into every arc, and the model's hold figures would read better than the block's
set views $build/views
file mkdir $views
set source [open constraints/${design}_func.sdc]
set undriven [open $views/${design}_func_undriven.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
read_sdc $views/${design}_func_undriven.sdc

# parasitics
# the kit has a single set of extraction rules, so every corner's SPEF holds the same RC
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
# the model holds the latency from the clock pins to the registers, and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract, once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
