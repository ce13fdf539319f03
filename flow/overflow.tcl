# number of congested gcells in a global route's congestion report
proc overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Ends an incremental session and returns the number of congested gcells that its route leaves,
# with their report kept as $report. The router keeps the report file's name as a pointer into the
# caller's string: after an incremental route it wrote the report over the file named by the
# session's first global_route, and in the fix stage, where no full route ran, to files with
# garbage names in the working folder. The name is therefore held in a variable that lives as long
# as the session, the router's own warning of congestion (GRT-0115) is read as well, and a
# congested route without a report counts as one gcell. Where gcells stay congested, the signal
# nets through them are taken as changed and routed again, up to twice, since the incremental
# route moves only the nets that changed.
proc route_changes {first_report report} {
  set ::router_report $first_report
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $::router_report $report
    utl::teeStringBegin
    set failed [catch {global_route -end_incremental -congestion_iterations $::env(CONGESTION_ITERATIONS) \
      -congestion_report_file $::router_report -allow_congestion} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      error $message
    }
    if {[file exists $::router_report]} {
      file rename $::router_report $report
    }
    set count [overflow $report]
    if {!$count && [string match *GRT-0115* $output]} {
      puts "route changes: the router warns of congestion (GRT-0115) but wrote no report, counted as one gcell"
      return 1
    }
    if {!$count || $attempt == 2} {
      return $count
    }

    set file [open $report]
    set names [regexp -all -inline -line {net:(\S+)} [read $file]]
    close $file
    global_route -start_incremental
    set nets [dict create]
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* $name]} continue
      if {[dict exists $nets $name]} continue
      dict set nets $name 1
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      } else {
        set port [lindex [$net getBTerms] 0]
        $port disconnect
        $port connect $net
      }
    }
    puts "route changes: $count congested gcells, [dict size $nets] signal nets through them routed again"
  }
}
