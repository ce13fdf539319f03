# Port buffers stand beside their base pins. In the trial ECO of 02a544f the moved pins' nets ran
# from those buffers along the pin band to the new pins, and the incremental route detoured them to
# over 120 fF (-883 ps at ret1_data[67]). A moved pin therefore takes along every cell of its own
# chain (the cells between the port and its register that serve no other load) that stands within
# 15 um of the old pin, shifted by the pin's own move. With the buffers alone, 67 scrub outputs
# still kept an inverter at the old pin, and their nets ran 80 um along the pin band and back.
# Returns the moved cells, which the caller legalizes.
proc port_chain {port} {
  set net [$port getNet]
  set cells {}
  set output [expr {[$port getIoType] eq "OUTPUT"}]
  while {[llength $cells] < 8} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set inst ""
    set next ""
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
      if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set next $pin_net
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return $cells
}

proc move_port_buffers {ports old_boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {15 * $dbu}]
  set moved {}
  foreach port $ports {
    lassign [dict get $old_boxes [$port getName]] old_x old_y
    set shift [expr {[[$port getBBox] xMin] - $old_x}]
    foreach inst [port_chain $port] {
      lassign [$inst getLocation] x y
      if {abs($x - $old_x) > $reach || abs($y - $old_y) > $reach} continue
      $inst setLocation [expr {$x + $shift}] $y
      lappend moved $inst
    }
  }
  return $moved
}

# legalizes the given cells with every other placed cell locked
proc legalize_only {cells} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach inst $cells {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement {60 60}} message]
  if {$failed} {
    puts "legalization within 60 um failed ($message), again within 150 um"
    set failed [catch {detailed_placement -max_displacement {150 150}} message]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "legalization failed: $message"
  }
}
