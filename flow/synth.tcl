yosys -import

set build $::env(BUILD_DIR)
set lib_dir $build/lib
set top $::env(DESIGN)

# kit cells and the SRAM as black boxes
set all_libs [lsort [glob $lib_dir/*_SS_*.lib]]
foreach lib $all_libs {
  read_liberty -lib $lib
}
read_liberty -lib $::env(SRAM_LIB)

# rtl
read_slang --top $top -G HAZARD_ENTRIES=$::env(HAZARD_ENTRIES) {*}$::env(RTL_SOURCES)
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -run :fine
synth -top $top -run fine:check
opt -purge

# register names
# flops are named after the bit they hold, so that equivalence can pair them
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# mapping libraries
set map_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend map_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# flops
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_$::env(SYNTH_FLOP_VT)_SS_*.lib]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic
setundef -zero
set constraints $build/synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD)"
close $file
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}

# input cones
# ABC takes every input to arrive at 0 ps, but the snoop and ready pins arrive 450 to 520 ps into
# the cycle, so the logic between the inputs and their first flip-flops is mapped on its own, for
# the delay that those budgets leave
select -set input_cones i:* %coe*
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(SYNTH_INPUT_CONE_DELAY) @input_cones
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CORE_PERIOD)

# cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# reports and netlist
set stat_args {}
foreach lib [concat $all_libs $::env(SRAM_LIB)] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
