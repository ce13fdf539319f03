source flow/backend.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
# the typical corner is read as well, for the clock slew limit
set corners [concat $::env(TIMING_CORNERS) TT]
open_corners $stage $corners
if {$stage eq "groute"} {
  read_global_route_segments $build/groute.segments
}
set_parasitics
clock_wires
set clock_tree_built 1
read_constraints
stage_parasitics $stage $corners

# limits from the clock plan, in ps
set port_offset_max 30
set sram_lead_min(FF) 55
set sram_lead_max(SS) 160
set slew_max(TT) 60

set block [ord::get_db_block]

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

# registers behind a clock gate, traced through the buffers below it
set behind_gate [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set behind_gate [string map {\\ ""} [$inst getName]] 1
      }
    }
  }
}

# groups
# Lanes follow the lane pattern of the instance names, and every other core register counts to
# the centre column. A trunk tap is the output of the last buffer of a clkbuf_tap_LANE_N run, and
# a gate feed the input of a clkbuf_gates_LANE root, as the tree stage names them.
set lanes {PC0 PC1 centre PC2 PC3}
set groups [dict create taps {} feeds {} sram {} port {} other {} ring {}]
foreach lane $lanes {
  dict set groups "$lane free" {}
  dict set groups "$lane gated" {}
  set last -1
  foreach cell [get_cells -quiet clkbuf_tap_${lane}_*] {
    regexp {_(\d+)$} [get_full_name $cell] -> index
    if {$index > $last} {
      set last $index
      set tap_pin [get_pins "[get_full_name $cell]/Y"]
    }
  }
  if {$last >= 0} {
    dict lappend groups taps $tap_pin
  }
}
foreach pin [get_pins -quiet clkbuf_gates_*/A] {
  dict lappend groups feeds $pin
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq $::env(SRAM_MASTER)} {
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
  set pin [clock_pin $inst]
  dict lappend groups [expr {[dict exists $port_registers $name] ? "port" : "other"}] $pin
  set lane centre
  if {[regexp $::env(MACRO_LANE_PATTERN) $name -> index]} {
    set lane PC$index
  }
  dict lappend groups "$lane [expr {[dict exists $behind_gate $name] ? "gated" : "free"}]" $pin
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
if {[llength [dict get $groups taps]] != [llength $lanes]} {
  say "clock_report: FAILED, [llength [dict get $groups taps]] trunk taps (clkbuf_tap_*) in $stage.odb, one for each of [llength $lanes] lanes expected"
  incr failures
}
foreach corner $corners {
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
  set rows {taps "trunk taps" feeds "gate feeds"}
  foreach lane $lanes {
    lappend rows "$lane free" "$lane free" "$lane gated" "$lane gated"
  }
  lappend rows sram "SRAM clock pins" port "port registers" other "other registers" ring "ring registers"
  foreach {group label} $rows {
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

  # every SRAM must lead the register mean by enough for its hold at FF, and by little enough at
  # SS that its read data does not race into the registers
  if {![info exists statistics($corner,sram)]} {
    say "clock_report: FAILED, no SRAM clock pin has an arrival at $corner"
    incr failures
  } else {
    lassign $statistics($corner,sram) sram_low sram_mean sram_high
    set least [expr {$mean - $sram_high}]
    set most [expr {$mean - $sram_low}]
    say [format "SRAM lead over the register mean %.1f to %.1f ps" $least $most]
    if {[info exists sram_lead_min($corner)] && $least < $sram_lead_min($corner)} {
      say "clock_report: FAILED, SRAM lead at $corner is [format %.1f $least] ps, under $sram_lead_min($corner) ps"
      incr failures
    }
    if {[info exists sram_lead_max($corner)] && $most > $sram_lead_max($corner)} {
      say "clock_report: FAILED, SRAM lead at $corner is [format %.1f $most] ps, over $sram_lead_max($corner) ps"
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

  # clock slew at the register pins
  if {[info exists slew_max($corner)]} {
    set scene [sta::find_scene $corner]
    set worst {}
    set highest 0
    set over 0
    foreach pin [concat [dict get $groups port] [dict get $groups other] [dict get $groups ring]] {
      set vertex [lindex [$pin vertices] 0]
      set slew 0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 4])}]
      }
      if {$slew > $slew_max($corner)} {
        incr over
      }
      if {$slew > $highest} {
        set highest $slew
        set worst [get_full_name $pin]
      }
    }
    say [format "register clock pins: slew at most %.1f ps (%s), %d over %d ps" $highest $worst $over $slew_max($corner)]
    if {$over} {
      say "clock_report: FAILED, $over register clock pins over $slew_max($corner) ps of slew at $corner"
      incr failures
    }
  }
}
close $report

if {$failures} {
  puts "clock_report: $failures limits missed, see $report_file"
  exit 1
}
puts "clock_report: passed, see $report_file"
