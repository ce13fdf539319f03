source flow/common.tcl

read_views
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# die size
# cells are counted as they will be after the scan swap, because every flop grows to its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[$master getLib] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(ASPECT_RATIO)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width [snap [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap [expr {$core_width / $aspect}] $row_height]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "die: standard cells [format %.0f $cell_area] um2 + scan swap [format %.0f $scan_growth] um2 + macros [format %.0f $macro_area] um2"
puts "die: core area at $::env(CORE_UTILIZATION)% = [format %.0f $core_area] um2, at $aspect:1 core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "die: with a $margin um margin the die is [format %.3f $die_width] x [format %.3f $die_height] um"

# ABC's buffer chains are rebuilt by repair once cells have locations
remove_buffers

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend macros $inst
  }
}
set banks [dict create]
set scrub_sram ""
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $::env(MACRO_SCRUB_PATTERN) $name]} {
    set scrub_sram $inst
  } elseif {[regexp $::env(MACRO_LANE_PATTERN) $name -> lane] && [regexp $::env(MACRO_BANK_PATTERN) $name -> bank]} {
    dict set banks $lane $bank $inst
  } else {
    error "SRAM [$inst getName] belongs to no lane, bank or scrub unit"
  }
}
foreach lane {0 1 2 3} {
  foreach bank {0 1 2} {
    if {![dict exists $banks $lane $bank]} {
      error "no SRAM found for lane $lane bank $bank"
    }
  }
}
if {[llength $macros] != 13 || $scrub_sram eq ""} {
  error "expected 12 bank SRAMs and one scrub SRAM, found [llength $macros]"
}

# macro rows
# origins in y sit on the M4 pitch, so that the SRAM pins, 48 nm apart, land on M4 tracks
set master [$scrub_sram getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set m4_pitch 0.048
set north_y [snap [expr {$core_uy - $macro_height}] $m4_pitch]
# The lowest read-data pin sits 48 nm above the SRAM's edge, so a macro abutted below puts its
# wide M4 obstruction within the 72 nm that wide metal needs, and the router reports M4 spacing
# errors there. A gap of one M4 pitch between the rows gives 96 nm.
set second_y [snap [expr {$north_y - $macro_height - $::env(MACRO_ROW_GAP)}] $m4_pitch]
set south_band [expr {$second_y - $core_ly}]
puts "floorplan: macro rows at y = $north_y and $second_y, south band [format %.1f $south_band] um"
if {$south_band < $::env(SOUTH_BAND_MIN)} {
  error "south band of [format %.1f $south_band] um is under $::env(SOUTH_BAND_MIN) um"
}

# widths are whole sites, so that every macro edge falls on the site grid
proc sites {value} { return [expr {ceil($value / $::site_width - 1e-9) * $::site_width}] }
set slot_width [sites $macro_width]
set channel [sites $::env(PAIR_CHANNEL)]
set pair_width [expr {2 * $slot_width + $channel}]
set lane_gap [sites $::env(LANE_GAP)]
set lane_x [list \
  $core_lx \
  [expr {$core_lx + $pair_width + $lane_gap}] \
  [expr {$core_ux - 2 * $pair_width - $lane_gap}] \
  [expr {$core_ux - $pair_width}]]
set centre_lx [expr {[lindex $lane_x 1] + $pair_width}]
set centre_ux [lindex $lane_x 2]
if {$centre_ux - $centre_lx < $slot_width + 2 * $channel} {
  error "centre column of [format %.1f [expr {$centre_ux - $centre_lx}]] um is too narrow for the scrub SRAM"
}

proc place_sram {inst x y orient} {
  set x [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ([format %.3f $x], [format %.3f $y]) $orient"
}

# lanes: banks 0 and 1 face each other across the pin channel, bank 2 sits under the pair
# with its pins turned to the lane logic on the side nearer the centre
set mouths {}
foreach lane {0 1 2 3} {
  set x [lindex $lane_x $lane]
  set east_x [expr {$x + $slot_width + $channel}]
  place_sram [dict get $banks $lane 0] $x $north_y MY
  place_sram [dict get $banks $lane 1] $east_x $north_y R0
  lappend mouths [list [expr {$x + $macro_width}] [expr {$north_y - $::env(CHANNEL_MOUTH)}] $east_x $core_uy]
  if {$lane < 2} {
    place_sram [dict get $banks $lane 2] $x $second_y MY
    set face [expr {$x + $macro_width}]
    lappend mouths [list $face $second_y [expr {$face + $::env(CHANNEL_MOUTH)}] $north_y]
  } else {
    place_sram [dict get $banks $lane 2] $east_x $second_y R0
    lappend mouths [list [expr {$east_x - $::env(CHANNEL_MOUTH)}] $second_y $east_x $north_y]
  }
}

# scrub SRAM in the centre column, pins to the west
set scrub_x [expr {($centre_lx + $centre_ux - $macro_width) / 2}]
place_sram $scrub_sram $scrub_x $second_y R0
set scrub_x [um [[$scrub_sram getBBox] xMin]]
lappend mouths [list [expr {$scrub_x - $::env(CHANNEL_MOUTH)}] $second_y $scrub_x [expr {$second_y + $macro_height}]]

# keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# the placer fills pin channels with logic and routing then overflows at their mouths
foreach mouth $mouths {
  create_blockage -region $mouth -soft
}

source flow/pins.tcl

write_stage floorplan
