source flow/common.tcl
open_stage scan
set_parasitics
flow_constraints
dont_use_cells

set options [list -density $::env(PLACE_DENSITY) \
  -timing_driven -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOW)]
if {$::env(GPL_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement {*}$options

source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage gplace
