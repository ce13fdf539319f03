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
# registers; they get branches of their own from the trunk afterwards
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

# port registers: those loaded from a data input or driving a data output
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

# sinks by lane
# Each register and clock gate on core_clk goes to its lane by the lane pattern of its name, and
# the rest to the centre column. A lane's tap sits at the centroid of its registers, gated ones
# too. The free port registers of a lane get a tree of their own, because in one tree with the
# rest they came out up to 25 ps from the mean, at the edge of the port budgets' 30 ps.
set lanes {PC0 PC1 centre PC2 PC3}
foreach lane $lanes {
  set registers($lane) {}
  set ports($lane) {}
  set gates($lane) {}
  set centroid($lane) {0 0 0}
}
set core_net [$block findNet core_clk]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set lane centre
  if {[regexp $::env(MACRO_LANE_PATTERN) [string map {\\ ""} [$inst getName]] -> index]} {
    set lane PC$index
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates($lane) $inst
    set gated($inst) {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      lappend gated($inst) [$load getInst]
    }
    set members $gated($inst)
  } elseif {[dict exists $port_registers [string map {\\ ""} [$inst getName]]]} {
    lappend ports($lane) $inst
    set members [list $inst]
  } else {
    lappend registers($lane) $inst
    set members [list $inst]
  }
  foreach member $members {
    lassign [$member getLocation] x y
    lassign $centroid($lane) sum_x sum_y count
    set centroid($lane) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  $iterm disconnect
}
foreach lane $lanes {
  lassign $centroid($lane) sum_x sum_y count
  set tap_place($lane) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the free registers outside the lanes lie anywhere from the west edge to x = 258 um, so
# each goes to the nearest tap
foreach kind {registers ports} {
  set spread [set ${kind}(centre)]
  set ${kind}(centre) {}
  foreach inst $spread {
    lassign [$inst getLocation] x y
    set nearest centre
    set best 1e12
    foreach lane $lanes {
      lassign $tap_place($lane) tx ty
      if {abs($x - $tx) + abs($y - $ty) < $best} {
        set best [expr {abs($x - $tx) + abs($y - $ty)}]
        set nearest $lane
      }
    }
    lappend ${kind}($nearest) $inst
  }
}
foreach lane $lanes {
  puts [format "cts: lane %s, %d registers, %d port registers and %d clock gates, tap at (%.1f, %.1f) um" \
    $lane [llength $registers($lane)] [llength $ports($lane)] [llength $gates($lane)] \
    {*}[lmap v $tap_place($lane) {expr {$v / double($dbu)}}]]
}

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

proc stages {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($::trunk_spacing))))}]
}

# trunk
# repeaters from the west pin to the middle of the lane taps, then an H with the same number of
# stages to every tap: one run to the middle of each lane pair and one on to each of its taps; the
# centre column's runs keep that count over their short distance
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_spacing [expr {$::env(TRUNK_SPACING) * $dbu}]
# The trunk keeps the minimum width with double spacing. Wider wires met two kit rules: M6.W.3
# and M7.W.3 forbid an even multiple of the minimum width, and beside a 0.16 um wire the router
# kept the rule's spacing from the centre line, 0.032 um from the edge where the spacing table asks
# 0.072 um (242 errors at sign-off of 6bf6180's final database). At 40 um between repeaters the
# minimum-width wire adds about 2 ps at SS.
create_ndr -name clock_trunk -width [list $::env(TRUNK_NDR_LAYERS) *1] \
  -spacing [list $::env(TRUNK_NDR_LAYERS) *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nodes {}

# count buffers evenly along an L from one point to another, across first, the last at the end
proc trunk_run {source from to count name} {
  global trunk_master trunk_rule trunk_nodes
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set total [expr {$across + abs($y1 - $y0)}]
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$total * $k / double($count)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set buffer [new_buffer $trunk_master ${name}_$k $x $y $source]
    set source [[$buffer findITerm Y] getNet]
    $source setNonDefaultRule $trunk_rule
    lappend trunk_nodes $buffer
  }
  return $source
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set middle [list [expr {([lindex $tap_place(PC0) 0] + [lindex $tap_place(PC3) 0]) / 2}] \
  [expr {[tcl::mathop::+ {*}[lmap lane $lanes {lindex $tap_place($lane) 1}]] / [llength $lanes]}]]
set west [list [expr {([lindex $tap_place(PC0) 0] + [lindex $tap_place(PC1) 0]) / 2}] \
  [expr {([lindex $tap_place(PC0) 1] + [lindex $tap_place(PC1) 1]) / 2}]]
set east [list [expr {([lindex $tap_place(PC2) 0] + [lindex $tap_place(PC3) 0]) / 2}] \
  [expr {([lindex $tap_place(PC2) 1] + [lindex $tap_place(PC3) 1]) / 2}]]
set first [expr {max([stages $middle $west], [stages $middle $east], \
  [stages $middle $tap_place(centre)])}]
set second [expr {max([stages $west $tap_place(PC0)], [stages $west $tap_place(PC1)], \
  [stages $east $tap_place(PC2)], [stages $east $tap_place(PC3)])}]

set root_net [trunk_run $core_net $pin_place $middle [stages $pin_place $middle] clkbuf_trunk]
set west_net [trunk_run $root_net $middle $west $first clkbuf_trunk_west]
set east_net [trunk_run $root_net $middle $east $first clkbuf_trunk_east]
set centre_net [trunk_run $root_net $middle $tap_place(centre) $first clkbuf_trunk_centre]
foreach lane $lanes from [list $west_net $west_net $centre_net $east_net $east_net] \
    start [list $west $west $tap_place(centre) $east $east] {
  set tap_net($lane) [trunk_run $from $start $tap_place($lane) $second clkbuf_tap_$lane]
  set ahead_net($lane) [[[lindex $trunk_nodes end] findITerm A] getNet]
}
puts "cts: trunk of [llength $trunk_nodes] buffers, [stages $pin_place $middle] to the middle,\
  then $first and $second to each tap"

# lane roots
# one buffer each for the free port registers, the other free registers and the clock gates; the
# builder makes a tree below each, and below every clock gate
# The gates' root is fed one trunk stage ahead of the tap, because a gated register is reached
# through the gates' own small tree and the gate itself. With all roots on the tap, the gated
# branches came out 38 to 108 ps after the free registers of their lane at SS.
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set tree_nets {}
foreach lane $lanes {
  lassign $tap_place($lane) x y
  foreach kind {registers ports} prefix {regs ports} {
    if {![llength [set ${kind}($lane)]]} continue
    set buffer [new_buffer $root_master clkbuf_${prefix}_$lane $x $y $tap_net($lane)]
    set net [[$buffer findITerm Y] getNet]
    foreach inst [set ${kind}($lane)] {
      [$inst findITerm CLK] connect $net
    }
    lappend tree_nets [$net getName]
    set pad_point(${prefix}_$lane) [$buffer findITerm A]
    set group_registers(${prefix}_$lane) [set ${kind}($lane)]
  }

  set buffer [new_buffer $root_master clkbuf_gates_$lane $x $y $ahead_net($lane)]
  set net [[$buffer findITerm Y] getNet]
  foreach gate $gates($lane) {
    [$gate findITerm CLK] connect $net
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    set group [string map {\\ "" . _ \[ _ \] _} [$gate getName]]
    set pad_point($group) [$gate findITerm CLK]
    set group_registers($group) $gated($gate)
  }
  lappend tree_nets [$net getName]
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]

# lane trees
# the whole tree stays in the flop threshold, so that its delay scales with the registers' across corners
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_SL]
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
unset_dont_use [get_lib_cells */BUF*_ASAP7_75t_SL]

# stragglers
# The builder's sink clusters can keep a register far from its leaf buffer. One leaf of the stock
# tree drove a register 86 um to the west, at 176 ps of slew at TT, and on 6bf6180 a scrub register
# 41 um south of its leaf took a 141 um route at 106 ps. Such a register moves to the nearest leaf
# buffer of its own group.
set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
set moved 0
foreach group [array names group_registers] {
  set leaves {}
  foreach inst $group_registers($group) {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set leaves $net [pin_centre $iterm]
      }
    }
  }
  foreach inst $group_registers($group) {
    set iterm [$inst findITerm CLK]
    lassign [pin_centre $iterm] x y
    lassign [dict get $leaves [$iterm getNet]] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
    set nearest [$iterm getNet]
    set best [expr {abs($x - $dx) + abs($y - $dy)}]
    dict for {net place} $leaves {
      lassign $place lx ly
      if {abs($x - $lx) + abs($y - $ly) < $best} {
        set best [expr {abs($x - $lx) + abs($y - $ly)}]
        set nearest $net
      }
    }
    if {$nearest ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
}
puts "cts: $moved registers moved to a nearer leaf buffer"

# arrivals on the built tree
detailed_placement
set clock_tree_built 1
flow_constraints
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign $::env(TIMING_CORNERS) slow fast

proc group_mean {group corner} {
  global group_pins
  set times {}
  foreach pin $group_pins($group) {
    set time [rising_arrival $pin core_clk $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach group [array names group_registers] {
  set group_pins($group) [lmap inst $group_registers($group) {get_pins "[$inst getName]/CLK"}]
  set pad_source($group) [[set pad_point($group)] getNet]
  set pads($group) {}
}

# balance
# The builder balances neither the lanes' trees against each other nor a clock gate's branch
# against the free registers. Each group is padded at its root, ahead of its tree or its clock
# gate, up to the latest group's mean at SS, and again where the pads missed by over half a pad.
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
proc set_pads {group count} {
  global pads pad_point pad_source pad_master
  set point $pad_point($group)
  $point disconnect
  foreach buffer $pads($group) {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set pads($group) {}
  lassign [pin_centre $point] x y
  set source $pad_source($group)
  for {set k 0} {$k < $count} {incr k} {
    set buffer [new_buffer $pad_master clkbuf_pad_${group}_$k $x $y $source]
    set source [[$buffer findITerm Y] getNet]
    lappend pads($group) $buffer
  }
  $point connect $source
}

for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  foreach group [array names group_registers] {
    set mean($group) [group_mean $group $slow]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[lmap group [array names mean] {set mean($group)}]]
    foreach group [lsort [array names mean]] {
      puts [format "cts: group %-44s %.1f ps at %s before balance" $group $mean($group) $slow]
    }
  }
  set changed 0
  foreach group [array names group_registers] {
    set step [expr {round(($target - $mean($group)) / $::env(CLOCK_PAD_DELAY))}]
    set count [expr {max(0, [llength $pads($group)] + $step)}]
    if {$count != [llength $pads($group)]} {
      set_pads $group $count
      incr changed
    }
  }
  puts [format "cts: balance round %d, target %.1f ps at %s, %d groups padded" $round $target $slow $changed]
  if {!$changed} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# early port leaves
# Balance works on group means, while a port register's offset from the register mean is set by
# its leaf. A leaf buffer whose port registers come out more than PORT_LEAF_EARLY ps before the
# register mean at SS gets pads ahead of it, which bring their mean to the register mean. On the extracted route of 6bf6180 the
# scrub port register scrub_data[238]_reg was 30.0 ps early at SS, 24.2 ps at the tree stage.
set mean_now [mean_clock_arrival core_clk $slow]
set port_leaves {}
foreach group [array names group_registers] {
  foreach inst $group_registers($group) {
    if {![dict exists $port_registers [string map {\\ ""} [$inst getName]]]} continue
    dict lappend port_leaves [[$inst findITerm CLK] getNet] [get_pins "[$inst getName]/CLK"]
  }
}
set leaf_pads 0
dict for {net pins} $port_leaves {
  set times [lmap pin $pins {rising_arrival $pin core_clk $slow}]
  set early [expr {$mean_now - [tcl::mathfunc::min {*}$times]}]
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set count [expr {round(($mean_now - $leaf_mean) / $::env(CLOCK_PAD_DELAY))}]
  if {$early <= $::env(PORT_LEAF_EARLY) || $count < 1} continue
  set leaf [[$net getFirstOutput] getInst]
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    puts [format "cts: leaf %s, %.1f ps early at %s, is driven by %s and keeps no pad" \
      [$net getName] $early $slow [$leaf getName]]
    continue
  }
  set feed [$input getNet]
  lassign [pin_centre $input] x y
  set name clkbuf_pad_[string map {\\ "" . _ \[ _ \] _} [$net getName]]
  $input disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [new_buffer $pad_master ${name}_$k $x $y $feed]
    set feed [[$buffer findITerm Y] getNet]
  }
  $input connect $feed
  puts [format "cts: leaf %s, %d port registers up to %.1f ps early at %s, %d pads" \
    [$net getName] [llength $pins] $early $slow $count]
  incr leaf_pads $count
}
puts "cts: $leaf_pads pads ahead of early port leaves"
if {$leaf_pads} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

foreach group [lsort [array names group_registers]] {
  puts [format "cts: group %-44s %5d registers, %d pads, %.1f ps at %s, %.1f ps at %s" $group \
    [llength $group_registers($group)] [llength $pads($group)] [group_mean $group $slow] $slow \
    [group_mean $group $fast] $fast]
}
foreach corner [list $slow $fast] {
  set register_mean($corner) [mean_clock_arrival core_clk $corner]
  puts [format "cts: core_clk register mean at %s %.1f ps" $corner $register_mean($corner)]
}

# trunk nodes for the SRAM branches, with their arrival at FF and the places of their pins
set taps {}
foreach buffer $trunk_nodes {
  set tap [[$buffer findITerm Y] getNet]
  set places {}
  foreach pin [$tap getITerms] {
    lappend places [pin_centre $pin]
  }
  lappend taps [list $tap [rising_arrival [get_pins "[$buffer getName]/Y"] core_clk $fast] $places]
}

# SRAM branches
# Each SRAM gets a branch of its own from a trunk node: a transport chain of fast buffers,
# the last one at the SRAM pin, then delay buffers next to the pin. The lead must cover the SRAM
# hold at FF, and stay small enough at SS that the read data does not race into its registers.
# Wire delay barely changes between corners, while the RVT delay buffers slow down from FF to SS
# more than the LVT registers' tree, so the transport is kept as fast as possible and the delay
# buffers add lead at SS while taking little of it at FF.
set transport_master [[ord::get_db] findMaster $::env(SRAM_TRANSPORT_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(SRAM_DELAY_BUFFER)]
set spacing [expr {$::env(SRAM_TRANSPORT_SPACING) * $dbu}]

# transport across first and then up or down, from the tree net's nearest pin to the SRAM pin
# The transport nets keep the default rule. On the trunk's wide rule (9f7573b) the global route
# found 3,226 slew misses before repair against 635, ended 13.0 ps short of setup, and detoured a
# scrub leaf to 129.1 ps of clock slew at TT.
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

# Each SRAM tries the trunk nodes from which its lead at FF is expected to come closest to
# SRAM_LEAD_TARGET, and keeps the one that measures closest without falling under the minimum. The
# earliest node is no choice on the trunk: its lead at SS then needs up to ten delay buffers.
set stage $::env(SRAM_TRANSPORT_DELAY)
proc lead_miss {lead} {
  set miss [expr {abs($lead - $::env(SRAM_LEAD_TARGET))}]
  if {$lead < $::env(SRAM_LEAD_MIN)} {
    set miss [expr {$miss + 1000}]
  }
  return $miss
}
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
    lappend ranked [list $net $best_place [lead_miss [expr {$register_mean($fast) - $best_arrival}]]]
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
    set miss [lead_miss [lindex [dict get $leads $sram] 1]]
    set candidate [lindex $candidates($sram) [expr {min($try, [llength $candidates($sram)] - 1)}]]
    if {![info exists source($sram)] || $miss < $source_miss($sram)} {
      set source($sram) [lrange $candidate 0 1]
      set source_miss($sram) $miss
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
repair_hold {detailed_placement; estimate_parasitics -placement}
detailed_placement
check_placement
estimate_parasitics -placement
report_slack "cts: after repair"
report_design_area

write_stage cts
