source flow/backend.tcl
source flow/overflow.tcl
source flow/cut.tcl
open_corners cts $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set clock_tree_built 1
estimate_parasitics -placement
flow_constraints
dont_use_cells
set reports $build/reports
file mkdir $reports

# global route
# congestion is allowed here so that the database and the congestion map are kept for diagnosis;
# the stage fails below if the last route leaves any overflow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
set congestion_report $reports/congestion.rpt
file delete -force $congestion_report
global_route \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion_report \
  -allow_congestion \
  -verbose
set congested [overflow $reports/congestion.rpt]
puts "groute: $congested congested gcells after the first pass"
if {$congested} {
  file copy -force $reports/congestion.rpt $reports/congestion_first.rpt
}

# timing on the global routes
# the port budgets take their reference pins from these parasitics
estimate_parasitics -global_routing -spef_file $build/groute_first.spef
flow_constraints
report_slack "groute: before repair"
puts "groute: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations before repair"

# repair
# Each repair runs inside an incremental session, which routes its new and moved cells' nets when
# it ends. Legalizing after repair_design had run outside one crashed the router (signal 11 in
# addDirtyNet), since the router did not know the new nets.
proc legalize {} {
  # Two repair buffers found no site within the legalizer's default reach of 500 sites and 100
  # rows after 75 minutes of hold repair, and the stage was lost. The reach is widened, and once
  # more if that is not enough.
  if {[catch {detailed_placement -max_displacement {60 60}} message]} {
    puts "groute: legalization within 60 um failed ($message), again within 150 um"
    detailed_placement -max_displacement {150 150}
  }
}
# the verdict is the congestion that the last route leaves
proc reroute {report} {
  global congested
  legalize
  set congested [route_changes $::congestion_report $report]
  check_placement
}

# The electrical repair reads the first route's parasitics back from SPEF. With global-route
# parasitics as the source, the resizer estimated each net again from its route as it visited it,
# 2 minutes for every 1,000 nets. On placement parasitics it was quick but blind: on 511f192 it
# found 75 slew violations, where the global routes gave 1,144 and the extracted routes 1,644.
# The placement estimate only sets the source for the nets that repair changes.
set start [clock seconds]
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $build/groute_first_$corner.spef
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
reroute $reports/congestion_design.rpt
puts "groute: electrical repair [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "groute: after electrical repair"
puts "groute: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations after electrical repair"

# setup and hold on global-route parasitics
# the hold pads are read on routed, legalized cells, so each pad round closes the session and
# opens another
set start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
puts "groute: setup repair [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_hold {
  reroute $reports/congestion_pad.rpt
  global_route -start_incremental
  estimate_parasitics -global_routing
}
reroute $reports/congestion_repair.rpt
puts "groute: hold repair [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "groute: after repair"
puts "groute: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations after repair"

# antennas
# the ASAP7 technology LEF states no antenna rules, so the check has nothing to find; it stays so
# that a kit with rules stops here
set antennas [check_antennas -report_file $reports/antenna_groute.txt]
if {$antennas} {
  repair_antennas -iterations 5
  check_placement
}

report_cut "groute" [ret1_scrub_cut]
report_design_area
if {$congested} {
  write_db $build/groute_failed.odb
  error "global route left $congested congested gcells, see $reports/congestion_repair.rpt and groute_failed.odb"
}
# the routes are kept for the trial ECO's base figures; read back, they carry no track usage, so
# no later route may start from them
write_global_route_segments $build/groute.segments
write_stage groute
