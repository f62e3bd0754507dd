# clk_core
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# functional mode
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports key_*]
set_load 5 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram views are typical only, so their delays and checks are scaled as
# the kit's own flops scale: DFFHQNx1's clock to output grows by at most 1.52
# times from TT to SS and shrinks to no less than 0.70 times at FF over its
# whole table, which with the 5% variation gives 1.60 late and 0.66 early.
# both apply at every corner, so each corner meets the bound that can bind it.
# the setup check grows by the late factor; the hold check keeps the view's
# 50 ps, since the fast corner's ratio would shrink it
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.66 $sram_cells
set_timing_derate -late -cell_delay 1.60 $sram_cells
set_timing_derate -late -cell_check 1.60 $sram_cells
set_timing_derate -early -cell_check 1.00 $sram_cells

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# header input, west edge
set_input_delay {*}$core_edge -max 330 [get_ports hdr_*]
set_input_delay {*}$core_edge -min 0 [get_ports hdr_*]

# key output, east edge
set_output_delay {*}$core_edge -max 375 [get_ports key_*]
set_output_delay {*}$core_edge -min 0 [get_ports key_*]

# register port, south edge
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 2500 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 2500 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# scan ports, north edge
# chain 40 is the clk_reg chain, and every scan port takes 40% of its clock
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_inputs [get_ports scan_in\[$chain\]]
    lappend core_scan_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$reg_edge -max [expr {0.4 * 5000}] [get_ports scan_in[40]]
set_input_delay {*}$reg_edge -min 0 [get_ports scan_in[40]]
set_output_delay {*}$reg_edge -max [expr {0.4 * 5000}] [get_ports scan_out[40]]
set_output_delay {*}$reg_edge -min 0 [get_ports scan_out[40]]

# resets
set core_reset_sync [get_pins u_control.u_core_reset_sync.stage1*/D]
set reg_reset_sync [get_pins u_control.u_reg_reset_sync.stage1*/D]

# the reset pins are asynchronous, and a delay of 0 only gives them an arrival
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0 [get_ports rst_reg_n]

# rst_core_n is asynchronous at the pin and enters its own synchronizer, so it
# is bounded by one clk_core period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync

# rst_reg_n likewise, into its clk_reg synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_sync
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_sync

# clk_reg to clk_core
set request [get_cells u_control.u_reg_port.request*]
set request_sync [get_pins u_control.u_access.u_request_sync.stage1*/D]
set held_access [get_cells u_control.u_reg_port.held_*]
set access_registers [get_pins u_control.u_access.access_*/D]

# the request level enters the core through a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# address, write flag and data stand still while the request is high, and the
# core takes them only after the synchronized request has risen
set_max_delay $core_period -ignore_clock_latency -from $held_access -to $access_registers
set_false_path -hold -from $held_access -to $access_registers

# clk_core to clk_reg
set done [get_cells u_control.u_access.done*]
set done_sync [get_pins u_control.u_reg_port.u_done_sync.stage1*/D]
set read_word [get_cells u_control.u_access.read_word*]
set read_data [get_pins u_control.u_reg_port.reg_rdata*/D]

# the done level returns through a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from $done -to $done_sync
set_false_path -hold -from $done -to $done_sync

# the read word stands still while done is high, and the port takes it only
# after the synchronized done has risen
set_max_delay $core_period -ignore_clock_latency -from $read_word -to $read_data
set_false_path -hold -from $read_word -to $read_data
