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
# Its net is named for the next attempt, which starts from the same database in a new session,
# because a second route in the session of a stopped one stayed at 2,060 violations on 02a544f.
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not} $output -> name]} {
    # the database keeps the escapes of the printed name, the timer does not
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      set pin [$block findITerm [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "fix route: no net found for pin $name"
    }
    set out [open $::env(FIX_ROUTE_NETS) a]
    puts $out [[$pin getNet] getName]
    close $out
    puts "fix route: stopped on DRT-1231 at $name, net [[$pin getNet] getName]"
    exit 3
  }
  error "fix route: detailed route failed, see the log"
}
set violations [drt::detailed_route_num_drvs]
set out [open $reports/fix_route_result.txt w]
puts $out "violations $violations"
close $out
puts "fix route: $violations violations"
write_db $::env(FIX_ROUTE_OUT)
