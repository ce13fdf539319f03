source flow/backend.tcl

# One round a session: the rounds' detailed routes, their extraction and the open net check run in
# sessions of their own, driven by flow/fix_rounds.py. This session reads the last routed database
# and its extraction, and either repairs and writes the database to route, or, when nothing is left
# to repair or the rounds are spent, writes the stage's result.
set round $::env(FIX_ROUND)
open_corners fix_round $::env(TIMING_CORNERS)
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
  } else {
    puts "fix: round $round, [llength $changed] new or resized cells, $removed removed,\
      [dict size $rerouted] nets to route again"
  }
  return [llength $changed]
}

# rounds on the extracted routes
# the port budgets take their reference pins from the extracted tree
read_routes $build/fix_round.spef
flow_constraints
report_slack "fix: before round $round"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router keeps the report's name as a pointer into the caller's string, and wrote reports to
# garbage file names once the round's string was gone, so the name lives as long as the session.
set congestion_report $reports/congestion_fix.rpt
set left [misses]
set changed 0
if {$left && $round <= $::env(FIX_ROUNDS)} {
  set changed [repair_round $round]
}
set result [open $reports/fix_round_result.txt w]
puts $result "changed $changed"
puts $result "timing_misses_left $left"
puts $result "all_nets_routed [design_is_routed]"
close $result
if {$changed} {
  write_db $build/fix_preroute.odb
} else {
  write_stage fix
}
