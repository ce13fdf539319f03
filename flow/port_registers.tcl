# Return and scrub port registers
# The output registers of ret0, ret1 and the scrub port are placed in bands just above their
# pins, in bit order. PORT_REGISTER_ECO_SHARE sets where a register sits between its base pin (0)
# and its ECO pin (1). scrub_valid is left to the placer, since its flop also takes the snoop
# compare from the controller group.
proc pin_offsets {file} {
  set offsets [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge offset pin
    if {$edge eq "south"} {
      dict set offsets $pin $offset
    }
  }
  close $channel
  return $offsets
}

# the register behind an output, through the inverters and buffers in between
proc output_register {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set base_offsets [pin_offsets flow/pins/base.txt]
set eco_offsets [pin_offsets flow/pins/eco.txt]
set die_centre [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set band_bottom [expr {double([$core yMin]) / $dbu + $::env(PORT_REGISTER_SPACE)}]
set band_bottom [expr {ceil(($band_bottom - double([$core yMin]) / $dbu) / $row_height) * $row_height \
  + double([$core yMin]) / $dbu}]

# groups in placing order; a later group whose span overlaps an earlier one starts above it
set placed_groups {}
foreach group $::env(PORT_REGISTER_GROUPS) {
  set members {}
  foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {![string match $group $pin] || [$bterm getIoType] ne "OUTPUT"} continue
    if {[lsearch -exact $::env(PORT_REGISTER_SKIP) $pin] >= 0} continue
    set register [output_register $bterm]
    if {$register eq ""} {
      error "no register found behind output $pin"
    }
    set base [dict get $base_offsets $pin]
    set eco [dict get $eco_offsets $pin]
    set target [expr {$die_centre + $base + $::env(PORT_REGISTER_ECO_SHARE) * ($eco - $base)}]
    lappend members [list $register $target]
  }
  if {![llength $members]} {
    error "port register group $group matches no output"
  }
  set members [lsort -real -index 1 $members]
  set low [lindex $members 0 1]
  set high [lindex $members end 1]

  # rows enough that the columns span the pins at the band's fill, which leaves room for the
  # port buffers and for the routes to the pins
  set width 0.0
  foreach member $members {
    set width [expr {$width + double([[[lindex $member 0] getMaster] getWidth]) / $dbu}]
  }
  set fill $::env(PORT_REGISTER_FILL)
  set rows [expr {int(ceil($width / $fill / max($high - $low, $row_height)))}]
  set first_row 0
  foreach earlier $placed_groups {
    lassign $earlier earlier_low earlier_high earlier_top
    if {$low < $earlier_high + 2 && $high > $earlier_low - 2} {
      set first_row [expr {max($first_row, $earlier_top)}]
    }
  }

  # columns of $rows registers in bit order, each column at its registers' mean target
  set next_x 0.0
  for {set start 0} {$start < [llength $members]} {incr start $rows} {
    set column [lrange $members $start [expr {$start + $rows - 1}]]
    set column_width 0.0
    set sum 0.0
    foreach member $column {
      set column_width [expr {max($column_width, double([[[lindex $member 0] getMaster] getWidth]) / $dbu)}]
      set sum [expr {$sum + [lindex $member 1]}]
    }
    set x [expr {max($next_x, $sum / [llength $column] - $column_width / 2)}]
    set x [expr {round($x / $site_width) * $site_width}]
    set pitch [expr {ceil($column_width / $fill / $site_width) * $site_width}]
    set row $first_row
    foreach member $column {
      set register [lindex $member 0]
      set y [expr {$band_bottom + $row * $row_height}]
      $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $register setPlacementStatus PLACED
      incr row
    }
    set next_x [expr {$x + $pitch}]
  }
  lappend placed_groups [list $low $high [expr {$first_row + $rows}]]
  puts [format "port registers: %s, %d registers in %d rows from %.1f to %.1f um" $group \
    [llength $members] $rows $low $high]
}
