# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clocks, asynchronous to each other
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# a macro with only a typical view gets twice the derate. At the top the macros sit inside the
# hardened partitions, whose views cover every corner, so this applies only where their Liberty is read
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# egress pipes
set egress_in [get_ports {eg*_valid eg*_data[*]}]
set egress_out [get_ports eg*_ready]
set_input_delay {*}$main -max 555 $egress_in
set_input_delay {*}$main -min 0 $egress_in
set_output_delay {*}$main -max 555 $egress_out
set_output_delay {*}$main -min 0 $egress_out

# loopback
set_input_delay {*}$main -max 500 [get_ports lb_ready]
set_input_delay {*}$main -min 0 [get_ports lb_ready]
set loopback_out [get_ports {lb_valid lb_first lb_data[*]}]
set_output_delay {*}$main -max 500 $loopback_out
set_output_delay {*}$main -min 0 $loopback_out

# apb
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan chains: bit 1 is the top's pclk chain, every other bit runs on clk
set main_scan_in {}
set main_scan_out {}
foreach bit {0 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21} {
  lappend main_scan_in [get_ports "scan_in\[$bit\]"]
  lappend main_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$main -max 500 $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max 500 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$apb -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[1]}]

# Setup at the functional clock is not checked on the scan ports. The specification budgets them at 4 ns in
# shift mode only, where telemetry_loop.shift.sdc times them at the shift clock. Outside shift, scan_en is
# 0: scan_in then reaches only scan-data pins that the scan multiplexers deselect, and scan_out shows only
# a chain's last register, which the RTL ties low. scripts/scan_capture_check proves the first on the
# netlist (with scan_en at 0, no register and no partition input other than scan_in depends on scan_in).
# Hold stays checked, so the shift paths from and to the ports keep their hold repair. At the top the ports
# stand on the west edge as planned, up to 500 um of channel from the slices' scan pins.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# scan_en and test_mode are left free here, so that the flow repairs both the functional and the shift
# paths. They reach registers of both clocks, so the mode files hold them by case analysis and set their
# budgets there.

# resets: asserted asynchronously, released inside through the reset synchronizers. The bound keeps the
# assertion within one main clock period of the synchronizers' clear pins. Hold does not apply, because the
# release is synchronized again before any register uses it.
set reset_clear [get_pins {u_main_reset.stage*/RESETN u_apb_reset.stage*/RESETN}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n preset_n}] -to $reset_clear
set_false_path -hold -from [get_ports {rst_n preset_n}] -to $reset_clear

# apb bridge, pclk to clk: the request enters the main domain through a two-flop synchronizer, and address,
# write flag and write data stay stable while it is high, so the main half captures them only after the
# synchronized request. One clk period bounds the skew between them. Hold does not apply across the domains.
set request_launch [get_pins {u_apb_slave.request*/CLK}]
set_max_delay 1111 -ignore_clock_latency -from $request_launch -to [get_clocks clk]
set_false_path -hold -from $request_launch -to [get_clocks clk]

# apb bridge, clk to pclk: the acknowledge, the error acknowledge and the armed flag enter through two-flop
# synchronizers, and the response data and error flag stay stable while the acknowledge is high, so the pclk
# half samples them only after the synchronized acknowledge. Bounded by one clk period with no hold check.
set acknowledge_launch [get_pins {u_registers.acknowledge*/CLK u_registers.armed*/CLK u_registers.response_*/CLK}]
set_max_delay 1111 -ignore_clock_latency -from $acknowledge_launch -to [get_clocks pclk]
set_false_path -hold -from $acknowledge_launch -to [get_clocks pclk]
