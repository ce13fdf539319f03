# Port buffers stand beside their base pins. In the trial ECO of 02a544f the moved pins' nets ran
# from those buffers along the pin band to the new pins, and the incremental route detoured them to
# over 120 fF (-883 ps at ret1_data[67]). A moved pin therefore takes its buffer along, shifted by
# the pin's own move, and the new wire runs inside the core between the buffer and its register.
# Returns the moved buffers, which the caller legalizes.
proc move_port_buffers {ports old_boxes} {
  set moved {}
  foreach port $ports {
    set net [$port getNet]
    lassign [dict get $old_boxes [$port getName]] old_x old_y
    set shift [expr {[[$port getBBox] xMin] - $old_x}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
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
