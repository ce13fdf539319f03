source flow/common.tcl

# a checkpoint with the kit's libraries of each corner; the slow corner goes first, because
# the SDC takes its units from the first library read
proc open_corners {stage corners} {
  global build
  read_db $build/$stage.odb
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $::env(FLOW_VT) {
      foreach lib [lsort [glob $build/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]] {
        read_liberty -corner $corner $lib
      }
    }
    # the SRAM has a typical view only, derated in the SDC
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

# the platform's clock wire estimate is 51 ohm/um, but the tree is routed on M5 and above
proc clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc stage_parasitics {stage} {
  if {$stage in {groute}} {
    estimate_parasitics -global_routing
  } elseif {$stage in {route final}} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

proc report_slack {title} {
  puts "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach corner $::env(TIMING_CORNERS) {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
  }
}

# latency of the rising edge at a pin at one corner, midway between early and late
proc rising_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
          && $scene eq $corner && $name eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Hold repair may stop at its buffer limit (RSZ-0060) with misses left. The stage then goes on,
# because the database is still sound and the report shows what is left.
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "hold repair stopped: $message"
  }
}

# Horizontal routing across a vertical cut at x um: tracks of the horizontal routing layers that
# no macro blocks there, and the global-route guides that cross the cut, per layer.
proc cut_usage {x} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round($x * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $cut && [$box xMax] > $cut} {
      lappend blocked [list [$box yMin] [$box yMax]]
    }
  }
  set usage {}
  set routing 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name eq $::env(MIN_ROUTING_LAYER)} { set routing 1 }
    if {$routing && [$layer getDirection] eq "HORIZONTAL"} {
      set free 0
      foreach y [[$block findTrackGrid $layer] getGridY] {
        set inside 0
        # the SRAM obstructs M1 to M4 only
        if {[$layer getRoutingLevel] <= 4} {
          foreach span $blocked {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} { set inside 1; break }
          }
        }
        if {!$inside} { incr free }
      }
      dict set usage $name [list $free 0]
    }
    if {$name eq $::env(MAX_ROUTING_LAYER)} { set routing 0 }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![dict exists $usage $name]} continue
      set box [$guide getBox]
      if {[$box xMin] < $cut && [$box xMax] > $cut} {
        lassign [dict get $usage $name] free used
        dict set usage $name [list $free [expr {$used + 1}]]
      }
    }
  }
  return $usage
}

proc report_cut {title x} {
  set total_free 0
  set total_used 0
  foreach {layer figures} [cut_usage $x] {
    lassign $figures free used
    puts [format "%s: %s tracks %d, crossing guides %d" $title $layer $free $used]
    incr total_free $free
    incr total_used $used
  }
  puts [format "%s: cut at x %.1f um, %d horizontal tracks, %d used, %d free" $title $x $total_free \
    $total_used [expr {$total_free - $total_used}]]
}

# the cut between the ret1 and scrub spans: midway between the two spans' centres, which is the
# same place in both revisions
proc ret1_scrub_cut {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach group {ret1 scrub} {
    set xs {}
    foreach port [$block getBTerms] {
      if {![string match ${group}_* [$port getName]]} continue
      foreach bpin [$port getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    set centre($group) [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  }
  return [expr {($centre(ret1) + $centre(scrub)) / 2.0}]
}
