source flow/common.tcl
read_db $::env(FIX_ROUTE_IN)
set block [ord::get_db_block]
set reports $build/reports

# nets that lose their wires before routing: open nets, and nets whose pins stopped an earlier
# attempt
set file [open $::env(FIX_ROUTE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix route: net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "fix route: [llength $names] nets lose their wires first"

# The stops move from pin to pin: round 1 of 552ea7c stopped three times, on pins of three other
# nets each time, although every pin had a preferred access point after pin_access. With no
# signal wire left, the route starts as the detailed route stage does, which has never stopped so.
# The clock nets keep their wires.
if {$::env(FIX_ROUTE_ALL)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "fix route: every signal net routed again from its guides, $count lose their wires"
}

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Access points are computed again for every pin, because the router rips up routed nets whose
# pins it has none for: round 1 of 6bf6180 stopped twice on DRT-1231, at SE pins of scan flops
# that the round had not touched.
pin_access
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(FIX_ROUTE_REPORT) -verbose 1}]
set output [utl::teeStringEnd]

# A pin without an access point (DRT-1231) stops the router, also on a net that was not touched.
# The signal nets of its cell and of the cells beside it are named for the next attempt, which
# starts from the same database in a new session, because a second route in the session of a
# stopped one stayed at 2,060 violations on 02a544f. Round 1 of 6bf6180 stopped three times on
# single SE and D pins when only the pin's own net was named.
if {$failed} {
  set names [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $output]
  if {![llength $names]} {
    error "fix route: detailed route failed, see the log"
  }
  set nets [dict create]
  set near [expr {round($::env(FIX_REROUTE_RADIUS) * [$block getDbUnitsPerMicron])}]
  foreach {line name} $names {
    # the database keeps the escapes of the printed name, the timer does not
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      set pin [$block findITerm [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "fix route: no net found for pin $name"
    }
    dict set nets [[$pin getNet] getName] 1
    set box [[$pin getInst] getBBox]
    set x0 [expr {[$box xMin] - $near}]
    set y0 [expr {[$box yMin] - $near}]
    set x1 [expr {[$box xMax] + $near}]
    set y1 [expr {[$box yMax] + $near}]
    foreach cell [$block getInsts] {
      set other [$cell getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
      if {[[$cell getMaster] isBlock]} continue
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] 1
      }
    }
    puts "fix route: stopped on DRT-1231 at $name"
  }
  set out [open $::env(FIX_ROUTE_NETS) a]
  foreach name [dict keys $nets] {
    puts $out $name
  }
  close $out
  puts "fix route: [dict size $nets] nets named for the next attempt"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
set out [open $reports/fix_route_result.txt w]
puts $out "violations $violations"
close $out
puts "fix route: $violations violations"
write_db $::env(FIX_ROUTE_OUT)
