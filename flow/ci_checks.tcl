source flow/common.tcl
open_stage gplace
set_parasitics

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "ci: $message"
}

# constraints that match nothing
# while the SDC is read, every pattern of an object query must match, so no part of it is lost
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::ci_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {"-of_objects" in $args} {
      set patterns {}
      if {![llength $found]} {
        fail "QUERY $args matches nothing"
      }
    } else {
      set patterns [lindex $args end]
    }
    foreach pattern $patterns {
      if {![llength [::ci_QUERY {*}[lrange $args 0 end-1] -quiet $pattern]]} {
        fail "QUERY $pattern matches nothing"
      }
    }
    return $found
  }]
}
set mode $::env(CI_MODE)
read_constraints $mode
foreach query $queries {
  rename $query ""
  rename ::ci_$query $query
}

# unconstrained endpoints and other gaps in the constraints
estimate_parasitics -placement
# in shift mode OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so its
# registers look unclocked and unconstrained there; sign-off times them, and func mode checks all
set setup_checks {}
if {$mode eq "shift"} {
  set setup_checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
}
sta::redirect_string_begin
check_setup -verbose {*}$setup_checks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup reports gaps in the constraints"
}

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {($orient eq "MY" && ![$master getSymmetryY]) || ($orient eq "MX" && ![$master getSymmetryX])
      || ($orient eq "R180" && !([$master getSymmetryX] && [$master getSymmetryY]))
      || ($orient ni {R0 MY MX R180} && ![$master getSymmetryR90])} {
    fail "macro $name is placed $orient, which its LEF does not allow"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    if {![llength [$net getBTerms]]} {
      fail "supply [$net getName] has no block pin"
    }
  }
}
if {[lsort $supply_nets] ne {VDD VSS}} {
  fail "supply nets are [lsort $supply_nets], not VDD and VSS"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {[llength $failures]} {
  error "[llength $failures] CI checks failed"
}
puts "ci: $mode constraints, macros and supplies pass"
