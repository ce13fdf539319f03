source flow/common.tcl
open_stage pdn

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# every flop becomes the scan flop of the same drive and threshold
# swapMaster refuses a master with more pins, so the scan flop is created under the flop's name
# and takes over its connections
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  $inst rename ${name}_swapped
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# flops that have no scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}

global_connect
write_stage scan
