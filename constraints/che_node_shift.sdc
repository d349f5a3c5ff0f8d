# che_node scan shift mode
# Times in ps, loads in fF.

# Core clock, shifted at 100 MHz
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, 100 MHz
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 200 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test mode
# scan_mode high opens the clock gates and passes the raw resets around their synchronizers.
# scan_en is left free and timed as data like the other core inputs, so every flop's scan
# and functional inputs are both timed at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate every path by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, since their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set cfg_reference [at_mean_arrival cfg_clk]

# Give every port half a shift period, as the tester drives and samples them all at the shift clock
set core_budget [expr {0.5 * $clk_period}]
set cfg_budget [expr {0.5 * $cfg_period}]

# Core inputs, the core reset among them since scan_mode bypasses its synchronizer. scan_en
# also reaches the configuration chain's flops, which the tester clocks with cfg_clk at the
# same shift period.
set core_scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set core_inputs [get_ports [concat {pilot_valid pilot_first pilot_data[*] chain_in_valid chain_in_delta[*] chain_in_index[*] chain_out_credit rst_n scan_en} $core_scan_inputs]]
set_input_delay {*}$core_reference -max $core_budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# Core outputs
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_outputs [get_ports [concat {pilot_ready chain_out_valid chain_out_delta[*] chain_out_index[*] chain_in_credit} $core_scan_outputs]]
set_output_delay {*}$core_reference -max $core_budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Configuration inputs and outputs, with the configuration chain
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[16]}]
set_input_delay {*}$cfg_reference -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_output_delay {*}$cfg_reference -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# Configuration reset into the core domain
# With scan_mode high, cfg_rst_n reaches the core-side configuration registers
# directly. The clocks stay asynchronous, so the path is bounded by one shift
# period instead of being timed between their edges, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
