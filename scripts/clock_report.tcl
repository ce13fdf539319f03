source flow/backend.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
open_corners $stage $::env(TIMING_CORNERS)
set_parasitics
clock_wires
set clock_tree_built 1
read_constraints
stage_parasitics $stage

# limits from the clock plan
set sram_lead_min(FF) 75
set port_offset_max 30

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $inst]"
}

# port registers: those loaded from a data input or driving a data output
# test, reset and clock pins are left out, because they reach every register or only the synchronizers
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode|core_rst_n|ring_rst_n)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}

# groups
set groups [dict create sram {} port {} other {} ring {}]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master eq $::env(SRAM_MASTER)} {
    dict lappend groups sram [clock_pin $inst]
  }
}
foreach inst [all_registers -clock ring_clk -edge_triggered -cells] {
  dict lappend groups ring [clock_pin $inst]
}
foreach inst [all_registers -clock core_clk -edge_triggered -cells] {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master] || $master eq $::env(SRAM_MASTER)} continue
  set name [get_full_name $inst]
  dict lappend groups [expr {[dict exists $port_registers $name] ? "port" : "other"}] [clock_pin $inst]
}

set report_file $::env(BUILD_DIR)/reports/clock_$stage.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {line} {
  puts $line
  puts $::report $line
}

# arrivals are read from the search, so it runs first
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set failures 0
foreach corner $::env(TIMING_CORNERS) {
  set arrivals [dict create]
  set missing 0
  dict for {group pins} $groups {
    dict set arrivals $group {}
    set clock [expr {$group eq "ring" ? "ring_clk" : "core_clk"}]
    foreach pin $pins {
      set time [rising_arrival $pin $clock $corner]
      if {$time eq ""} {
        incr missing
        continue
      }
      dict lappend arrivals $group [list [get_full_name $pin] $time]
    }
  }
  if {$missing} {
    say "clock_report: FAILED, $missing clock pins have no propagated arrival at $corner"
    incr failures
  }

  set register_times [lmap item [concat [dict get $arrivals port] [dict get $arrivals other]] {lindex $item 1}]
  if {![llength $register_times]} {
    say "clock_report: FAILED, no core_clk register has an arrival at $corner"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  say ""
  say "$stage, corner $corner, core_clk register mean [format %.1f $mean] ps"
  say [format "%-22s %7s %9s %9s %9s %9s" group pins min mean max skew]
  foreach {group label} {sram "SRAM clock pins" port "port registers" other "other registers" ring "ring registers"} {
    set times [lmap item [dict get $arrivals $group] {lindex $item 1}]
    if {![llength $times]} {
      say [format "%-22s %7d" $label 0]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set statistics($corner,$group) [list $low $average $high]
    say [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $times] $low $average $high [expr {$high - $low}]]
  }

  # the SRAMs must be clocked ahead of every register that launches into them
  if {[info exists statistics($corner,sram)]} {
    lassign $statistics($corner,sram) sram_low sram_mean sram_high
    lassign $statistics($corner,other) other_low
    lassign $statistics($corner,port) port_low
    set leaves_low [expr {min($other_low, $port_low)}]
    set lead [expr {$mean - $sram_high}]
    set worst_lead [expr {$leaves_low - $sram_high}]
    say [format "SRAM lead over the register mean %.1f ps, over the earliest register %.1f ps" $lead $worst_lead]
    if {[info exists sram_lead_min($corner)] && $lead < $sram_lead_min($corner)} {
      say "clock_report: FAILED, SRAM lead at $corner is [format %.1f $lead] ps, under $sram_lead_min($corner) ps"
      incr failures
    }
  }

  # port registers against the mean of their clock
  set worst {}
  set offset 0
  foreach item [dict get $arrivals port] {
    lassign $item name time
    if {abs($time - $mean) > $offset} {
      set offset [expr {abs($time - $mean)}]
      set worst $name
    }
  }
  say [format "port registers within %.1f ps of the mean (worst %s)" $offset $worst]
  if {$offset > $port_offset_max} {
    say "clock_report: FAILED, a port register at $corner is [format %.1f $offset] ps from the mean, over $port_offset_max ps"
    incr failures
  }
}
close $report

if {$failures} {
  puts "clock_report: $failures limits missed, see $report_file"
  exit 1
}
puts "clock_report: passed, see $report_file"
