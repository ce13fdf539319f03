source flow/common.tcl
read_db $build/groute.odb
set reports $build/reports
file mkdir $reports

# the router's run time is set by this count alone
set_thread_count $::env(ROUTE_THREADS)

if {![grt::have_routes]} {
  error "groute.odb holds no global routes"
}

# decap and fill go in before routing, because decap's M1 shapes would break spacing to finished
# wires; decap takes every gap that it fits
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "droute: $violations violations left"

# antennas: none in this kit's rules, see the global route stage
set antennas [check_antennas -report_file $reports/antenna_route.txt]
report_design_area

# a route with violations or open nets is kept, so that the later stages and sign-off measure it;
# the counts go to the log and to the stage's report
set routed [design_is_routed]
set summary [open $reports/route_summary.txt w]
puts $summary "violations $violations"
puts $summary "antenna_nets $antennas"
puts $summary "all_nets_routed $routed"
close $summary
if {$violations || $antennas || !$routed} {
  puts "droute: NOT CLEAN, $violations violations, $antennas antenna nets, all nets routed: $routed"
}
write_stage route
