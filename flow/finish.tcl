source flow/common.tcl
read_db $build/route.odb

# fill any gap that the route stage left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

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
