source flow/backend.tcl
open_corners route $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set clock_tree_built 1
dont_use_cells
set reports $build/reports
set block [ord::get_db_block]

# the kit has one set of extraction rules, so both corners read the same SPEF
proc read_routes {spef} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "fix: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew || $capacitance}]
}

# runs a command in the caller's scope, with its messages kept in a variable there, because an
# error carries only its message id; returns 1 if it failed
proc logged {variable command} {
  upvar 1 $variable output
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command}]
  set output [utl::teeStringEnd]
  return $failed
}

# Setup repair on incremental global routes can stop on a net whose route reaches only one of
# its pins (RSZ-0074), which ended the first pass's repair after 78 rounds. That net is left alone
# and the repair goes on.
# Repair judges the nets that it changes by their estimate, and on 2218852 each round ended at
# +0.05 ps, which the extracted routes of those nets turned into -11 to -14 ps. Repair therefore
# aims 10 ps above zero.
proc repair_setup {} {
  for {set attempt 0} {$attempt < $::env(FIX_SETUP_ATTEMPTS)} {incr attempt} {
    set failed [logged output {repair_timing -setup -setup_margin 10 \
      -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose}]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\].*net '([^']+)'} $output -> name]} {
      error "setup repair failed, see the log"
    }
    puts "fix: setup repair stopped on net $name (RSZ-0074); the net is left alone and repair goes on"
    set_dont_touch [get_nets $name]
  }
  puts "fix: setup repair stopped $::env(FIX_SETUP_ATTEMPTS) times, the report shows what is left"
}

# signal nets of the cells within FIX_REROUTE_RADIUS of the given ones
proc neighbour_nets {cells} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($::env(FIX_REROUTE_RADIUS) * $dbu)}]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $radius}]
    set y0 [expr {[$box yMin] - $radius}]
    set x1 [expr {[$box xMax] + $radius}]
    set y1 [expr {[$box yMax] + $radius}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins [list $bx $by]]} continue
        foreach inst [dict get $bins [list $bx $by]] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# Repair judges its buffers by the estimator, which reads a detoured route as far too short: on
# the extracted routes of 2218852 a read-data net of 63 um gave 606 ps where the estimate gave
# 77 ps, and repair left it alone. A net that is still over the slew limit on the extracted routes
# gets one repeater halfway between its driver and its loads.
proc repeat_slow_nets {} {
  global block reports
  set dbu [$block getDbUnitsPerMicron]
  set repeater BUFx6f_ASAP7_75t_L
  report_check_types -max_slew -violators > $reports/fix_slew.txt
  set file [open $reports/fix_slew.txt]
  set nets [dict create]
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [read $file]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  close $file
  set inserted 0
  set skipped 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set db_net [sta::sta_to_db_net $net]
    # a net with many loads, a port or a clock is left to repair_design
    if {[llength $driver] != 1 || ![llength $loads] || [llength $loads] > 4
        || [llength [get_ports -quiet -of_objects $net]] || [$db_net getSigType] ne "SIGNAL"
        || [$db_net isDoNotTouch]} {
      incr skipped
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set load_x [expr {$load_x + double($x) / [llength $loads]}]
      set load_y [expr {$load_y + double($y) / [llength $loads]}]
    }
    set location [list [expr {($driver_x + $load_x) / 2 / $dbu}] [expr {($driver_y + $load_y) / 2 / $dbu}]]
    if {[llength $loads] == 1} {
      insert_buffer -load_pins $loads -buffer_cell $repeater -location $location \
        -buffer_name repeater -net_name repeater_net
    } else {
      insert_buffer -net $net -load_pins $loads -buffer_cell $repeater -location $location \
        -buffer_name repeater -net_name repeater_net
    }
    incr inserted
  }
  puts "fix: $inserted repeaters on nets over the slew limit on extracted routes, $skipped such nets\
    left to repair_design"
}

# one round: repair with only buffers and sizes, the clock tree left alone; the cells that were
# there stay locked through legalization, so that only new and resized cells move
proc repair_round {round} {
  global block reports
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin $::env(FIX_SLEW_MARGIN)
  repeat_slow_nets
  repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0 -verbose
  repair_setup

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
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted [$net getName] 1
    }
  }
  set removed [expr {[dict size $before] - ([llength [$block getInsts]] - [llength $changed])}]
  global_route -end_incremental -congestion_report_file $::congestion_report

  # The router keeps no access points for the pins of routed nets, and stopped with DRT-1231 when
  # it ripped up such a net beside a new cell. Every net on a cell near a new or resized one is
  # routed again, and a net that still stops the router loses its wires before the next attempt.
  foreach net [neighbour_nets $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }

  # decap and fill go in before routing, as in the route stage
  filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  global_connect
  check_placement
  # the third round of 2218852 changed no cell and still took 50 minutes in the router
  if {![llength $changed]} {
    puts "fix: round $round changed no cell"
    return 0
  }
  # The router stopped with DRT-1231 (a pin without an access point) on an untouched net in three
  # trials on the first pass and once on 511f192. Routing every signal net again on its guides after
  # such a stop ended at 2,587 violations on 511f192, so only the named pin's net loses its wires
  # before the next attempt.
  for {set attempt 1} {1} {incr attempt} {
    if {![logged output {detailed_route -output_drc $reports/fix_drc_$round.rpt -verbose 1}]} break
    if {$attempt >= $::env(FIX_ROUTE_ATTEMPTS) || ![regexp {DRT-1231\] Pin (\S+) does not} $output -> name]} {
      error "detailed route failed, see the log"
    }
    set pin [get_pins [string map {\\ {}} $name]]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "fix: detailed route stopped on DRT-1231 at $name, net [$net getName] is routed again"
  }
  puts "fix: round $round, [llength $changed] new or resized cells, $removed removed,\
    [dict size $rerouted] nets routed again, [drt::detailed_route_num_drvs] routing violations"
  return [llength $changed]
}

proc extract_round {} {
  global build
  write_db $build/fix_round.odb
  exec env EXTRACT_DB=$build/fix_round.odb EXTRACT_SPEF=$build/fix_round.spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_routes $build/fix_round.spef
}

# The router reports no violation for a net that it leaves in two pieces: after the rounds of
# 2218852 the trunk net clknet_trunk_6 was open near the centre tap, which only extraction and
# sign-off showed. A net whose extracted pins lie in separate networks loses its wires and is
# routed again, twice at most; returns the number of nets still open.
proc close_opens {round} {
  global block build reports
  for {set attempt 1} {1} {incr attempt} {
    set list $reports/fix_opens_$round.txt
    file delete -force $list
    if {![catch {exec python3 flow/spef_opens.py $build/fix_round.spef --out $list >@ stdout 2>@ stderr}]} {
      return 0
    }
    if {![file exists $list]} {
      error "the open net check failed on $build/fix_round.spef"
    }
    set file [open $list]
    set names [split [string trim [read $file]] \n]
    close $file
    if {$attempt > 2} {
      return [llength $names]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the open net $name is not in the database"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "fix: round $round, [llength $names] open nets routed again"
    incr ::routed_rounds
    if {[logged output {detailed_route -output_drc $reports/fix_drc_open_$round.rpt -verbose 1}]} {
      error "detailed route of the open nets failed, see the log"
    }
    extract_round
  }
}

# rounds on the extracted routes
# each round is extracted in a session of its own, so that this one keeps the router's patches
# the port budgets take their reference pins from the extracted tree
read_routes $build/route.spef
flow_constraints
report_slack "fix: before repair"
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router keeps the report's name as a pointer into the caller's string, and wrote reports to
# garbage file names once the round's string was gone, so the name lives as long as the session.
# The detailed route is the stage's verdict, and the report is kept for diagnosis only.
set congestion_report $reports/congestion_fix.rpt
set moves 0
set round 0
set routed_rounds 0
set opens 0
file copy -force $build/route.spef $build/fix_round.spef
set opens [close_opens 0]
while {[misses] && $round < $::env(FIX_ROUNDS)} {
  incr round
  set changed [repair_round $round]
  if {!$changed} break
  incr moves $changed
  incr routed_rounds
  extract_round
  set opens [close_opens $round]
  report_slack "fix: after round $round"
}
set left [misses]

# with no routed round, the route stage's count stands
if {$routed_rounds} {
  set violations [drt::detailed_route_num_drvs]
} else {
  set source [open $reports/route_summary.txt]
  regexp -line {^violations (\d+)$} [read $source] -> violations
  close $source
}
set routed [design_is_routed]
set summary [open $reports/fix_summary.txt w]
puts $summary "rounds $round"
puts $summary "cells_changed $moves"
puts $summary "timing_misses_left $left"
puts $summary "violations $violations"
puts $summary "all_nets_routed $routed"
puts $summary "open_nets $opens"
close $summary
if {$left || $violations || !$routed || $opens} {
  puts "fix: NOT CLEAN after $round rounds, timing misses left: $left, $violations violations,\
    all nets routed: $routed, open nets: $opens"
}
write_stage fix
