source flow/common.tcl
read_db $build/placed.odb

# the RUDY map is built only in a GUI session
gui::set_heatmap RUDY rebuild
set reports $build/reports
gui::dump_heatmap RUDY $reports/place_rudy.csv

set bins 0
set hot 0
set peak 0.0
set file [open $reports/place_rudy.csv]
gets $file
while {[gets $file line] >= 0} {
  set value [lindex [split $line ,] end]
  incr bins
  set peak [expr {max($peak, $value)}]
  if {$value > 100} {
    incr hot
  }
}
close $file
set report [open $reports/place_congestion.txt w]
puts $report "rudy_peak_pct [format %.0f $peak]"
puts $report "rudy_bins_over_100_pct $hot of $bins"
close $report
puts "congestion: RUDY peak [format %.0f $peak]%, $hot of $bins bins over 100%"
exit
