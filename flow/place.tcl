source flow/common.tcl
open_stage gplace
set_parasitics
flow_constraints
dont_use_cells
estimate_parasitics -placement

# electrical repair, then setup at SS
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $build/reports
set timing $reports/place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -path_group core_clk -group_path_count 100 -format end >> $timing
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $reports/place_cells.txt w]
puts $report "cells $cells"
puts $report "slvt_cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts $report "utilization_pct [format %.1f [expr {100 * $area / $core_area}]]"
close $report

save_image -resolution 0.25 -display_option {{Layers/*} false} $reports/placed.png
write_stage placed
