source flow/common.tcl
open_stage pdn
set_parasitics

# grid connectivity, run apart from the flow because it takes minutes per net
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/power_grid_$net.txt
}
