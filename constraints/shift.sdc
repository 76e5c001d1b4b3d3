# Knapweed-HA scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# Test pins
# Hold scan_en and test_mode high, since the tester keeps both asserted for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, since the tester releases them before it shifts and test_mode routes
# the pins straight to the registers.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports presetn]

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

# Scan chains, west edge, against both clocks since one chain is on pclk
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$apb -max 2000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$apb -max 2000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb -min 0 -add_delay [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets, which the shift period covers easily
set mesh_in [get_ports -filter "direction == input" mesh_*]
set mesh_out [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core -max 560 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 560 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

set socket_in [get_ports -filter "direction == input" sock*]
set socket_out [get_ports -filter "direction == output" sock*]
set_input_delay {*}$core -max 680 $socket_in
set_input_delay {*}$core -min 0 $socket_in
set_output_delay {*}$core -max 680 $socket_out
set_output_delay {*}$core -min 0 $socket_out

set memory_in [get_ports -filter "direction == input" mem_*]
set memory_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 625 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 625 $memory_out
set_output_delay {*}$core -min 0 $memory_out

set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Clock domain crossings
# Bound every path between the clocks within one shift period and drop the hold check. The tester
# drives the two clock pins separately, and no chain changes clock, so no shift data crosses.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
