source flow/backend.tcl
source flow/cut.tcl
open_corners $::env(TRIAL_STAGE) $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set reports $build/reports
file mkdir $reports
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# a database from before global route is routed here first, in memory
if {![grt::have_routes]} {
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set die_width [um [[$block getDieArea] dx]]

# base figures on the same database
set cut [ret1_scrub_cut]
set base_free [report_cut "trial eco: base" $cut]

# pins in the ECO order
set ::env(PIN_REVISION) eco
source flow/pins.tcl

# ECO budgets
set revision eco
set clock_tree_built 1
flow_constraints

# global route with the moved pins
file delete -force $reports/trial_eco_congestion.rpt
global_route \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/trial_eco_congestion.rpt \
  -allow_congestion
report_cut "trial eco: eco pins" $cut
set misses {}
# the ECO reroutes about 850 nets across this cut
if {$base_free < 850} {
  lappend misses "$base_free free horizontal tracks at the ret1 and scrub cut in the base"
}
# the router writes the report only where congestion is left
set overflow 0
if {[file exists $reports/trial_eco_congestion.rpt]} {
  set file [open $reports/trial_eco_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "trial eco: $overflow congested gcells"
if {$overflow} {
  lappend misses "$overflow congested gcells"
}

# slack at the moved and the budget-changed ports
estimate_parasitics -global_routing
set groups [dict create \
  rd {-from {rd0_* rd1_* rd2_* rd3_*}} \
  ret0 {-to {ret0_valid ret0_data* ret0_tag* ret0_pc* ret0_slot*}} \
  ret0_ready {-from ret0_ready} \
  ret1 {-to {ret1_valid ret1_data* ret1_tag* ret1_pc* ret1_slot*}} \
  ret1_ready {-from ret1_ready} \
  scrub {-to {scrub_valid scrub_pc* scrub_addr* scrub_half scrub_data* scrub_check*}} \
  scrub_ready {-from scrub_ready} \
  snoop {-from {snoop0_* snoop1_*}}]
foreach corner $::env(TIMING_CORNERS) {
  dict for {group selection} $groups {
    lassign $selection direction patterns
    set ports [get_ports $patterns]
    foreach delay {max min} {
      set path [lindex [find_timing_paths $direction $ports -path_delay $delay -scenes $corner] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      puts "trial eco: $corner $group $delay slack $slack"
      if {$slack eq "none" || ($delay eq "max" && $slack < 0)} {
        lappend misses "$group $delay slack $slack at $corner"
      }
    }
  }
}

if {[llength $misses]} {
  puts "trial eco: FAILED, [join $misses {; }]"
  exit 1
}
puts "trial eco: passed"
