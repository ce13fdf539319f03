source flow/common.tcl
read_db $build/fix.odb

# fill any gap that the route stage left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# a net that kept a port's name after the port moved to another net would be joined to that port
# in the netlist, so it is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set name [$net getName]
    $net rename [string map {[ _ ] ""} $name]_inner
    puts "finish: net $name renamed [$net getName], because port $name is on [[$port getNet] getName]"
  }
}

# taps, decap and fill have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

# the database and DEF are written before any extraction, which would drop the router's patches
write_stage final
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v
