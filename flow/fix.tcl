source flow/backend.tcl
open_corners route $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set clock_tree_built 1
flow_constraints
dont_use_cells
set reports $build/reports

# timing on the extracted routes
# the kit has one set of extraction rules, so both corners read the same SPEF
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $build/route.spef
}
report_slack "fix: before repair"

# repair
# Only buffers and sizes change, and the clock tree is left alone. The cells that were there are
# locked through legalization, so that only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0 -verbose
# On the routes of the clean-checkout pass, setup repair stopped after 78 rounds on a net whose
# incremental global route reached only one of its pins (RSZ-0074). The moves made until then are
# kept, and the report shows what is left.
if {[catch {repair_timing -setup -setup_margin 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose} \
      message]} {
  puts "fix: setup repair stopped: $message"
}
# new nets have no parasitics until they are extracted, so this is a lower bound on their delay
report_slack "fix: after repair"

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
# the legalizer's reach is widened as in the global route stage
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
  puts "fix: legalization within 60 um failed ($message), again within 150 um"
  detailed_placement -max_displacement {150 150}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the wires of every net on a new or resized cell are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "fix: [llength $changed] new or resized cells, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_fix.rpt

# decap and fill go in before routing, as in the route stage
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/fix_drc.rpt \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "fix: $violations routing violations left"
set routed [design_is_routed]
set summary [open $reports/fix_summary.txt w]
puts $summary "violations $violations"
puts $summary "all_nets_routed $routed"
close $summary
if {$violations || !$routed} {
  puts "fix: NOT CLEAN, $violations violations, all nets routed: $routed"
}
write_stage fix
