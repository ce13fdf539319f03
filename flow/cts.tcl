source flow/backend.tcl
open_corners placed $::env(TIMING_CORNERS)
set_parasitics
clock_wires
flow_constraints
dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# every switching port gets a buffer of its own, so that hold repair has a net to pad between the
# pin and its register; ports under case analysis (scan_en, test_mode) are left out by the tool
buffer_ports -inputs -outputs

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# they leave the net before the tree is built, because the builder would balance them with the
# registers; they are hung on the register tree ahead of its leaves afterwards
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    error "SRAM [$inst getName] is not clocked by core_clk"
  }
  $pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off core_clk"

# clock tree
# the whole tree stays in the flop threshold, so that its delay scales with the registers' across corners
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_SL]
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
unset_dont_use [get_lib_cells */BUF*_ASAP7_75t_SL]

# arrivals on the built tree
# the tree is legalized first, so that arrivals are measured where the buffers will stay
detailed_placement
set clock_tree_built 1
flow_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign $::env(TIMING_CORNERS) slow fast
foreach corner [list $slow $fast] {
  set register_mean($corner) [mean_clock_arrival core_clk $corner]
  puts [format "cts: core_clk register mean at %s %.1f ps" $corner $register_mean($corner)]
}

# early nets of the core_clk tree: the first levels of the tree, with their arrival at FF and the
# places of their pins
# The pin's own net is left alone. Branches there were tried, and their loads slowed the root net
# that every register and the other branches start from, by 40 ps at SS, after the register mean
# had been measured.
set earliest [expr {$register_mean($slow) - $::env(SRAM_LEAD_MAX) - $::env(SRAM_TAP_MARGIN)}]
set root [$block findNet core_clk]
set taps {}
set frontier [list $root]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set tap [[$inst findITerm Y] getNet]
    set output [get_pins "[$inst getName]/Y"]
    set arrival [rising_arrival $output core_clk $slow]
    if {$arrival eq "" || $arrival > $earliest} continue
    set places {}
    foreach pin [$tap getITerms] {
      lappend places [pin_centre $pin]
    }
    lappend taps [list $tap [rising_arrival $output core_clk $fast] $places]
    lappend frontier $tap
  }
}

# SRAM branches
# Each SRAM gets a branch of its own from an early tree net: a transport chain of fast buffers,
# the last one at the SRAM pin, then delay buffers next to the pin. The lead must cover the SRAM
# hold at FF, and stay small enough at SS that the read data does not race into its registers.
# Wire delay barely changes between corners, while the RVT delay buffers slow down from FF to SS
# more than the LVT registers' tree, so the transport is kept as fast as possible and the delay
# buffers add lead at SS while taking little of it at FF.
set transport_master [[ord::get_db] findMaster $::env(SRAM_TRANSPORT_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(SRAM_DELAY_BUFFER)]
set spacing [expr {$::env(SRAM_TRANSPORT_SPACING) * $dbu}]

proc new_buffer {master name x y source} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set output [odb::dbNet_create $::block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

# transport across first and then up or down, from the tree net's nearest pin to the SRAM pin
proc build_branch {sram tap start delays} {
  global transport_master delay_master spacing
  set pin [$sram findITerm clk]
  lassign $start x0 y0
  lassign [pin_centre $pin] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set total [expr {$across + abs($y1 - $y0)}]
  set count [expr {1 + int(ceil($total / double($spacing)))}]
  set name clkbuf_sram_[string map {\\ "" . _ \[ _ \] _} [$sram getName]]
  set source $tap
  set made {}
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$count > 1 ? $total * $k / double($count - 1) : 0.0}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set buffer [new_buffer $transport_master ${name}_$k $x $y $source]
    set source [[$buffer findITerm Y] getNet]
    lappend made $buffer
  }
  for {set k 0} {$k < $delays} {incr k} {
    set buffer [new_buffer $delay_master ${name}_delay_$k $x1 $y1 $source]
    set source [[$buffer findITerm Y] getNet]
    lappend made $buffer
  }
  $pin connect $source
  return $made
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# leads at both corners against the register mean, which the branches' loads move
proc measure_leads {} {
  global srams register_mean
  foreach corner $::env(TIMING_CORNERS) {
    set register_mean($corner) [mean_clock_arrival core_clk $corner]
  }
  set found {}
  foreach sram $srams {
    set pin [get_pins "[$sram getName]/clk"]
    get_property $pin arrival_max_rise
    set leads {}
    foreach corner $::env(TIMING_CORNERS) {
      set arrival [rising_arrival $pin core_clk $corner]
      lappend leads [expr {$arrival eq "" ? -1e9 : $register_mean($corner) - $arrival}]
    }
    dict set found $sram $leads
  }
  return $found
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
  return [measure_leads]
}

# each SRAM tries the early nets from which its transport is expected to arrive first at FF, and
# keeps the one that measures earliest
set stage $::env(SRAM_TRANSPORT_DELAY)
foreach sram $srams {
  set here [pin_centre [$sram findITerm clk]]
  lassign $here x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival places
    set best_place ""
    set best_arrival 1e12
    foreach place $places {
      lassign $place px py
      set count [expr {1 + int(ceil((abs($px - $x) + abs($py - $y)) / double($spacing)))}]
      if {$arrival + $stage * $count < $best_arrival} {
        set best_arrival [expr {$arrival + $stage * $count}]
        set best_place $place
      }
    }
    lappend ranked [list $net $best_place $best_arrival]
  }
  set candidates($sram) [lrange [lsort -real -index 2 $ranked] 0 [expr {$::env(SRAM_TAP_TRIES) - 1}]]
  set delays($sram) 0
}
for {set try 0} {$try < $::env(SRAM_TAP_TRIES)} {incr try} {
  foreach sram $srams {
    if {[info exists branch($sram)]} {
      remove_branch $branch($sram)
    }
    set candidate [lindex $candidates($sram) [expr {min($try, [llength $candidates($sram)] - 1)}]]
    set branch($sram) [build_branch $sram {*}[lrange $candidate 0 1] 0]
  }
  set leads [settle]
  foreach sram $srams {
    set fast_lead [lindex [dict get $leads $sram] 1]
    set candidate [lindex $candidates($sram) [expr {min($try, [llength $candidates($sram)] - 1)}]]
    if {![info exists source($sram)] || $fast_lead > $source_lead($sram)} {
      set source($sram) [lrange $candidate 0 1]
      set source_lead($sram) $fast_lead
    }
  }
}
foreach sram $srams {
  remove_branch $branch($sram)
  set branch($sram) [build_branch $sram {*}$source($sram) 0]
}

# delay buffers: enough for the lead at SS, as long as the lead at FF keeps its minimum
set leads [settle]
foreach sram $srams {
  lassign [dict get $leads $sram] slow_lead fast_lead
  set wanted [expr {int(ceil(($slow_lead - $::env(SRAM_LEAD_MAX) + $::env(SRAM_LEAD_MARGIN)) / $::env(SRAM_DELAY_SLOW)))}]
  set allowed [expr {int(floor(($fast_lead - $::env(SRAM_LEAD_MIN) - $::env(SRAM_LEAD_MARGIN)) / $::env(SRAM_DELAY_FAST)))}]
  set delays($sram) [expr {max(0, min($wanted, $allowed))}]
  if {$delays($sram)} {
    remove_branch $branch($sram)
    set branch($sram) [build_branch $sram {*}$source($sram) $delays($sram)]
  }
}

# one buffer more or less where the estimate was off
for {set round 1} {$round <= $::env(SRAM_TAP_ROUNDS)} {incr round} {
  set leads [settle]
  set moved 0
  foreach sram $srams {
    lassign [dict get $leads $sram] slow_lead fast_lead
    set step 0
    if {$fast_lead < $::env(SRAM_LEAD_MIN) && $delays($sram) > 0} {
      set step -1
    } elseif {$slow_lead > $::env(SRAM_LEAD_MAX) && $fast_lead - $::env(SRAM_DELAY_FAST) >= $::env(SRAM_LEAD_MIN)} {
      set step 1
    }
    if {!$step || [info exists tried($sram,[expr {$delays($sram) + $step}])]} continue
    set tried($sram,$delays($sram)) 1
    incr delays($sram) $step
    remove_branch $branch($sram)
    set branch($sram) [build_branch $sram {*}$source($sram) $delays($sram)]
    incr moved
  }
  if {!$moved} break
}
if {$moved} {
  set leads [settle]
}

foreach sram $srams {
  lassign [dict get $leads $sram] slow_lead fast_lead
  set miss [expr {$fast_lead < $::env(SRAM_LEAD_MIN) || $slow_lead > $::env(SRAM_LEAD_MAX)}]
  puts [format "cts: %s from %s, %d transport and %d delay buffers, lead %.1f ps at %s and %.1f ps at %s%s" \
    [$sram getName] [[lindex $source($sram) 0] getName] [expr {[llength $branch($sram)] - $delays($sram)}] \
    $delays($sram) $slow_lead $slow $fast_lead $fast [expr {$miss ? ", outside the window" : ""}]]
  if {$miss} {
    foreach buffer $branch($sram) {
      set output [get_pins "[$buffer getName]/Y"]
      lassign [$buffer getLocation] x y
      puts [format "cts:   %s at (%.1f, %.1f) um, output at %.1f ps at %s" [$buffer getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [rising_arrival $output core_clk $fast] $fast]
    }
  }
}
source flow/read_delay.tcl
global_connect

# legalize the tree, the SRAM buffers and the read delay cells
detailed_placement
estimate_parasitics -placement

# post-tree timing
# the SDC is read again so that port budgets take their reference pins from the built tree
flow_constraints
report_slack "cts: before repair"
# the tree before repair, for the clock report
write_stage cts_tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement
report_slack "cts: after repair"
report_design_area

write_stage cts
