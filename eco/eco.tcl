source flow/backend.tcl
source flow/port_buffers.tcl
set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports
set started [clock seconds]

open_corners final $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set clock_tree_built 1
dont_use_cells

# extracted routes of the base
# the port budgets take their reference pins from the extracted tree, so the SPEF comes first
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
flow_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set die_width [um [[$block getDieArea] dx]]

# port groups that the revision moves or retimes
set groups [dict create \
  rd {-from {rd0_* rd1_* rd2_* rd3_*}} \
  ret0 {-to {ret0_valid ret0_data* ret0_tag* ret0_pc* ret0_slot*}} \
  ret0_ready {-from ret0_ready} \
  ret1 {-to {ret1_valid ret1_data* ret1_tag* ret1_pc* ret1_slot*}} \
  ret1_ready {-from ret1_ready} \
  scrub {-to {scrub_valid scrub_pc* scrub_addr* scrub_half scrub_data* scrub_check*}} \
  scrub_ready {-from scrub_ready} \
  snoop {-from {snoop0_* snoop1_*}}]
set slack_lines {}
proc port_slacks {title} {
  foreach corner $::env(TIMING_CORNERS) {
    dict for {group selection} $::groups {
      lassign $selection direction patterns
      set ports [get_ports $patterns]
      set figures {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths $direction $ports -path_delay $delay -scenes $corner] 0]
        lappend figures [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      }
      set line [format "%-12s %-3s %-12s setup %8s hold %8s" $title $corner $group {*}$figures]
      puts "eco: $line"
      lappend ::slack_lines $line
    }
  }
}
port_slacks base

# start state
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# clock tree frozen
# The tree is traced from the clock ports through buffers, inverters and clock gates. Its nets and
# buffers are set dont_touch. Sinks and clock gates are not, because that would also stop buffers
# on their data pins (RSZ-3006), and no flop or clock gate can be resized, since every scan flop
# and clock gate master is dont_use.
set clock_nets {}
set clock_cells {}
set frontier {}
foreach port {core_clk ring_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} continue
    if {![string match ICG* $master]} {
      dict set clock_cells [$inst getName] $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 1
}
puts "eco: clock tree of [dict size $clock_nets] nets and [dict size $clock_cells] cells set dont_touch"

remove_fillers
global_route -start_incremental

# pins in the ECO order
set pin_boxes [dict create]
foreach port [$block getBTerms] {
  set box [$port getBBox]
  dict set pin_boxes [$port getName] [list [$box xMin] [$box yMin]]
}
set ::env(PIN_REVISION) eco
source flow/pins.tcl

# A moved pin keeps its net's old route. The port is connected again, so that global route takes
# the net as changed, and the old wire is destroyed.
set moved_nets {}
set moved_ports {}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  set net [$port getNet]
  if {[dict get $pin_boxes [$port getName]] eq [list [$box xMin] [$box yMin]] || $net eq "NULL"} continue
  $port disconnect
  $port connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend moved_nets $net
  lappend moved_ports $port
}
puts "eco: [llength $moved_nets] ports moved"

# port buffers follow their pins, and their nets on the core side are routed again too
set port_buffers [move_port_buffers $moved_ports $pin_boxes]
legalize_only $port_buffers
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $moved_nets} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend moved_nets $net
  }
}
puts "eco: [llength $port_buffers] cells of the ports' chains moved with their pins"

# Setup repair reads the global routes of the nets that it buffers, and a route that still ends at
# an old pin stops it (GRT-0703). The moved ports' nets, and later the nets of design repair, are
# routed globally before it starts.
global_route -end_incremental
global_route -start_incremental

# Repair refuses to start while the estimator holds nets that changed after the SPEF was read
# (EST-0104). Every net is estimated once, which gives repair its source for new nets, the SPEF is
# read again, and the moved ports' nets, whose extraction ends at the old pins, are estimated.
estimate_parasitics -placement
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
foreach net $moved_nets {
  set timing_net [sta::find_net [$net getName]]
  if {$timing_net eq "NULL"} {
    error "eco: the timer has no net [$net getName]"
  }
  est::estimate_parasitic_net $timing_net
}
port_slacks "eco pins"

# repair
# Only buffers and sizes change. A repair that stops on an error keeps its moves, as in the fix
# stage, and the report shows what is left. Setup repair removes no buffer, because the
# incremental global route then merges two routes read from the base's guides and stops on the
# first of them (GRT-0703).
if {[catch {repair_design} message]} {
  puts "eco: design repair stopped: $message"
}
global_route -end_incremental
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffer_removal \
      -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0 \
      -max_buffer_percent 1 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 0
}

# only new and resized cells are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
  puts "eco: legalization within 60 um failed ($message), again within 150 um"
  detailed_placement -max_displacement {150 150}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of moved ports and of nets on new or resized cells
set reroute [dict create]
foreach net $moved_nets {
  dict set reroute [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# the router keeps the report's name as a pointer into this string, so it is held in a variable
set congestion_report $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

# A pin that the router finds no access to stops it (DRT-1231), also on nets that were not
# touched. Their wires are destroyed too and the route is run again.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tries 0
while {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
  incr tries
  if {$tries > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error "eco: detailed route stopped: $message"
  }
  set iterm [$block findITerm $pin]
  set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm [string map {PIN/ ""} $pin]] getNet]}]
  puts "eco: no access to $pin, net [$net getName] routed again"
  dict set reroute [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
set_thread_count $::env(THREADS)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# a net that kept a port's name after the port moved to another net is renamed, as in the finish stage
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename [string map {[ _ ] ""} [$net getName]]_inner
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells $physical $eco/final.v

# cells added, resized and moved against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, [dict size $reroute] nets routed again"
puts "eco: $violations routing violations, all nets routed: $routed"

# timing on the ECO's own extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $reports/eco.spef
}
port_slacks "after"

set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "ports_moved [llength $moved_nets]"
puts $summary "nets_rerouted [dict size $reroute]"
puts $summary "route_violations $violations"
puts $summary "all_nets_routed $routed"
puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary ""
puts $summary [join $slack_lines \n]
close $summary
