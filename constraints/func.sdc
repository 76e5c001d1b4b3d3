# Knapweed-HA functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# Test pins
# Hold test_mode low, as in functional use. Left free, it would time the reset pins through the
# reset bypass to every register and to the gated ready outputs.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low at sign-off too. The flow leaves it free so that placement and hold repair also
# see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Drive the clock pins from a BUFx8, since the chip's clock tree ends in a strong buffer and a BUFx2 edge
# would add about 60 ps of insertion delay and 150 ps of slew at the pin.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk pclk}]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view used at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# Mesh stop, north edge
set mesh_in [get_ports -filter "direction == input" mesh_*]
set mesh_out [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core -max 560 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 560 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

# Socket links, east edge
set socket_in [get_ports -filter "direction == input" sock*]
set socket_out [get_ports -filter "direction == output" sock*]
set_input_delay {*}$core -max 680 $socket_in
set_input_delay {*}$core -min 0 $socket_in
set_output_delay {*}$core -max 680 $socket_out
set_output_delay {*}$core -min 0 $socket_out

# Memory controller, south edge
set memory_in [get_ports -filter "direction == input" mem_*]
set memory_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 625 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 625 $memory_out
set_output_delay {*}$core -min 0 $memory_out

# APB, west edge
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan and test pins, west edge
# The last chain holds the pclk registers alone, so its ports are timed against pclk. Timed against core_clk,
# its input's hold path was dropped as a crossing and never repaired, and its output read as an unqualified
# crossing from pclk.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 625 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 625 [get_ports $core_chain_in]
set_input_delay {*}$core -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core -max 625 [get_ports $core_chain_out]
set_output_delay {*}$core -min 0 [get_ports $core_chain_out]
set_input_delay {*}$apb -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Bound each reset pin to its synchronizer within one core_clk period and drop the hold check, because
# the resets are asserted without regard to either clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Clock domain crossings
# Bound every path between core_clk and pclk within one core_clk period and drop the hold check. The
# clocks are asynchronous, and every crossing lands on an ha_sync or ha_reset_sync first stage or on
# data that a synchronized request qualifies.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
