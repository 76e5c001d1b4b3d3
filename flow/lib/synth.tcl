# Block synthesis
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Collect library and don't-use arguments
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# Keep the hold delay cells out of mapping, because ABC otherwise takes HB1xp67 as its cheapest buffer
foreach cell $::env(HOLD_DELAY_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# Read the RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach {name value} [expr {[info exists ::env(VERILOG_TOP_PARAMS)] ? $::env(VERILOG_TOP_PARAMS) : {}}] {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Elaborate and optimize without ABC
synth -top $top {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*

# Map latches and flip-flops to the primary threshold flavour
if {[info exists ::env(LATCH_MAP_FILE)] && $::env(LATCH_MAP_FILE) ne ""} {
  techmap -map $::env(LATCH_MAP_FILE)
}
set flop_lib [lsearch -inline -glob $::env(LIB_FILES) *_SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map the logic for delay at SS
set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check the mapping
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Hold the SLVT share
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set handle [open $reports/synth_vt.txt w]
puts $handle [format "cells %d\nslvt %d\nslvt_pct %.1f" $cells $slvt $share]
close $handle
puts [format "synth: %d cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% is over the %s%% limit" $share $::env(SLVT_MAX_PCT)]
}

# Write the netlist
write_verilog -noexpr -nohex -nodec $results/1_2_yosys.v
