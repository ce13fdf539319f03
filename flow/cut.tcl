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
  return [expr {$total_free - $total_used}]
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
