# a pin stays off the supply shapes of its own layer that reach the pin band, so that its route can
# leave northward; only every second M5 strap reaches it, and the rail vias up to those put pads on M3
proc strap_spans {layer} {
  set spans {}
  set step 1
  switch $layer {
    M3 - M5 { set layer M5; set step 2 }
    M7 {}
    default { return {} }
  }
  set width $::env(PDN_${layer}_WIDTH)
  set pair [expr {2 * $width + $::env(PDN_${layer}_SPACING)}]
  set pitch [expr {$step * $::env(PDN_${layer}_PITCH)}]
  for {set x [expr {$::core_lx + $::env(PDN_${layer}_OFFSET)}]} {$x < $::core_ux} {set x [expr {$x + $pitch}]} {
    lappend spans [list [expr {$x - 0.3}] [expr {$x + $pair + 0.3}]]
  }
  return $spans
}

proc tracks {layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set positions {}
  foreach position [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend positions [um $position]
  }
  return [lsort -real -unique $positions]
}

proc free_track {layer positions target after} {
  set index [lsearch -sorted -real -bisect $positions $target]
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate < 0 || $candidate >= [llength $positions]} continue
    set position [lindex $positions $candidate]
    if {$position <= $after || [info exists ::taken($layer,$position)]} continue
    set blocked 0
    foreach span [dict get $::straps $layer] {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      return $position
    }
  }
  return ""
}

set straps [dict create]
set track_positions [dict create]
foreach layer $::env(SOUTH_PIN_LAYERS) {
  dict set straps $layer [strap_spans $layer]
  dict set track_positions $layer [tracks $layer x]
}
foreach layer $::env(WEST_PIN_LAYERS) {
  dict set straps $layer {}
  dict set track_positions $layer [tracks $layer y]
}

set pin_file flow/pins/$::env(PIN_REVISION).txt
set die_centre [expr {$die_width / 2}]
set south_index 0
set west_index 0
set last(south) -1e9
set last(west) -1e9
set placed 0
set file [open $pin_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge offset pin
  if {[$block findBTerm $pin] eq "NULL"} {
    error "$pin_file names $pin, which is no port of $design"
  }
  if {$edge eq "south"} {
    set layers $::env(SOUTH_PIN_LAYERS)
    set rotation [expr {$south_index % [llength $layers]}]
    set target [expr {$die_centre + $offset}]
    incr south_index
  } else {
    # west pins run from north to south, so they are ordered by falling height
    set layers $::env(WEST_PIN_LAYERS)
    set rotation [expr {$west_index % [llength $layers]}]
    set target [expr {-$offset}]
    incr west_index
  }
  set layers [concat [lrange $layers $rotation end] [lrange $layers 0 [expr {$rotation - 1}]]]
  set chosen ""
  foreach layer $layers {
    set positions [dict get $track_positions $layer]
    if {$edge eq "west"} {
      set positions [lreverse [lmap y $positions {expr {-$y}}]]
    }
    set position [free_track $layer $positions $target $last($edge)]
    if {$position ne "" && abs($position - $target) < 0.1} {
      set chosen [list $layer $position]
      break
    }
  }
  if {$chosen eq ""} {
    error "no free track near $target um for $pin"
  }
  lassign $chosen layer position
  set taken($layer,$position) 1
  set last($edge) $position
  set width [um [[$tech findLayer $layer] getWidth]]
  if {$edge eq "south"} {
    place_pin -pin_name $pin -layer $layer -location [list $position 0] \
      -pin_size [list $width $::env(PIN_LENGTH)] -force_to_die_boundary
  } else {
    place_pin -pin_name $pin -layer $layer -location [list 0 [expr {-$position}]] \
      -pin_size [list $::env(PIN_LENGTH) $width] -force_to_die_boundary
  }
  incr placed
}
close $file
set ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "$pin_file places $placed of $ports ports"
}
puts "pins: $placed pins from $pin_file"
