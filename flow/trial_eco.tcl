source flow/backend.tcl
source flow/cut.tcl
source flow/overflow.tcl
source flow/port_buffers.tcl
open_corners $::env(TRIAL_STAGE) $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set reports $build/reports
file mkdir $reports
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# The base is routed again in this session rather than read back from the stage's segments,
# because routes read from segments carry no track usage, and the incremental route of the moved
# pins' nets below would then judge no congestion.
pin_access
set route_report $reports/trial_congestion.rpt
file delete -force $route_report $reports/trial_base_congestion.rpt
global_route \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $route_report \
  -allow_congestion
if {[file exists $reports/trial_congestion.rpt]} {
  file copy $reports/trial_congestion.rpt $reports/trial_base_congestion.rpt
}
set base_overflow [overflow $reports/trial_base_congestion.rpt]
puts "trial eco: base $base_overflow congested gcells"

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
# Only the moved ports' nets are routed again, in an incremental session, as in the ECO stage. A
# full route of every net with the ECO pins had not ended after seven hours. A moved port is
# connected again so that the router takes its net as changed.
set pin_boxes [dict create]
foreach port [$block getBTerms] {
  set box [$port getBBox]
  dict set pin_boxes [$port getName] [list [$box xMin] [$box yMin]]
}
global_route -start_incremental
set ::env(PIN_REVISION) eco
source flow/pins.tcl
set moved {}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  set net [$port getNet]
  if {[dict get $pin_boxes [$port getName]] eq [list [$box xMin] [$box yMin]] || $net eq "NULL"} continue
  $port disconnect
  $port connect $net
  lappend moved $port
}
set port_buffers [move_port_buffers $moved $pin_boxes]
legalize_only $port_buffers
puts "trial eco: [llength $moved] ports moved, [llength $port_buffers] cells of their chains moved with them"
set overflow [route_changes $route_report $reports/trial_eco_congestion.rpt]
# kept for diagnosis: the database holds the global routes of the moved ports' nets
write_db $build/trial_eco_pins.odb
report_cut "trial eco: eco pins" $cut
set misses {}
# the ECO reroutes about 850 nets across this cut
if {$base_free < 850} {
  lappend misses "$base_free free horizontal tracks at the ret1 and scrub cut in the base"
}
puts "trial eco: $overflow congested gcells"
if {$overflow} {
  lappend misses "$overflow congested gcells"
}

# slack at the moved and the budget-changed ports
set groups [dict create \
  rd {-from {rd0_* rd1_* rd2_* rd3_*}} \
  ret0 {-to {ret0_valid ret0_data* ret0_tag* ret0_pc* ret0_slot*}} \
  ret0_ready {-from ret0_ready} \
  ret1 {-to {ret1_valid ret1_data* ret1_tag* ret1_pc* ret1_slot*}} \
  ret1_ready {-from ret1_ready} \
  scrub {-to {scrub_valid scrub_pc* scrub_addr* scrub_half scrub_data* scrub_check*}} \
  scrub_ready {-from scrub_ready} \
  snoop {-from {snoop0_* snoop1_*}}]
proc port_slacks {title} {
  global groups
  set found {}
  foreach corner $::env(TIMING_CORNERS) {
    dict for {group selection} $groups {
      lassign $selection direction patterns
      set ports [get_ports $patterns]
      foreach delay {max min} {
        set path [lindex [find_timing_paths $direction $ports -path_delay $delay -scenes $corner] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
        puts "trial eco: $title $corner $group $delay slack $slack"
        if {$slack eq "none" || $slack < 0} {
          lappend found "$group $delay slack $slack at $corner"
          if {$slack ne "none"} {
            # the path is read before the report, which leaves it invalid
            set port_net ""
            if {$direction eq "-to"} {
              set port_net [[[ord::get_db_block] findBTerm [get_full_name [$path pin]]] getNet]
              set port_net [$port_net getName]
            }
            report_checks $direction $ports -path_delay $delay -scenes $corner -digits 1 \
              -fields {fanout cap slew}
            # the global route of a missed output port's net, by layer
            if {$port_net ne ""} {
              report_wire_length -net $port_net -global_route -verbose
            }
          }
        }
      }
    }
  }
  return $found
}
estimate_parasitics -global_routing
# the flow's constraints carry the ECO budgets; they are read for the moved pins, after the
# parasitics, from which the port budgets take their reference pins
set clock_tree_built 1
flow_constraints
port_slacks "before repair"

# repair as the ECO may: buffers and sizes on signal nets, no flop and no clock cell
# the repair runs inside an incremental session, which routes the nets that it changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_gate_cloning -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing -hold -hold_margin 0 -setup_margin 0 -max_buffer_percent 5

# only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# as in the global route stage, a repair buffer may find no free site within the default reach
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
  puts "trial eco: legalization within 60 um failed ($message), again within 150 um"
  detailed_placement -max_displacement {150 150}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set overflow [route_changes $route_report $reports/trial_repair_congestion.rpt]
puts "trial eco: $overflow congested gcells after repair"
if {$overflow} {
  lappend misses "$overflow congested gcells after repair"
}
estimate_parasitics -global_routing
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set touched [expr {$added + $changed + [llength $port_buffers]}]
puts "trial eco: repair added $added cells and resized or moved $changed, $touched cells with the port buffers"
if {$touched > 2000} {
  lappend misses "the ECO touched $touched cells, over 2,000"
}
set misses [concat $misses [port_slacks "after repair"]]

if {[llength $misses]} {
  puts "trial eco: FAILED, [join $misses {; }]"
  exit 1
}
puts "trial eco: passed"
