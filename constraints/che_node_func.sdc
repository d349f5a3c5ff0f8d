# che_node functional mode
# Times in ps, loads in fF.

# Core clock, 1228.8 MHz
set clk_period 813.8
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, 100 MHz
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 200 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan off in functional operation.
# scan_en low makes every scan flop capture its functional input. The shift mode times it.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low closes the reset bypass and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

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

# Pilot interface, from the adjacent front end
set pilot_inputs [get_ports {pilot_valid pilot_first pilot_data[*]}]
set_input_delay {*}$core_reference -max 290 $pilot_inputs
set_input_delay {*}$core_reference -min 0 $pilot_inputs
set_output_delay {*}$core_reference -max 290 [get_ports pilot_ready]
set_output_delay {*}$core_reference -min 0 [get_ports pilot_ready]

# Chain input and its credit, from the upstream node
set chain_inputs [get_ports {chain_in_valid chain_in_delta[*] chain_in_index[*] chain_out_credit}]
set_input_delay {*}$core_reference -max 440 $chain_inputs
set_input_delay {*}$core_reference -min 0 $chain_inputs

# Chain output and its credit, to the downstream node
set chain_outputs [get_ports {chain_out_valid chain_out_delta[*] chain_out_index[*] chain_in_credit}]
set_output_delay {*}$core_reference -max 420 $chain_outputs
set_output_delay {*}$core_reference -min 0 $chain_outputs

# Register port, four-phase on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_reference -max 4500 $register_inputs
set_input_delay {*}$cfg_reference -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_reference -max 4500 $register_outputs
set_output_delay {*}$cfg_reference -min 0 $register_outputs

# Scan inputs, chains 0 to 15 on clk and 16 on cfg_clk
set core_scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_reference -max [expr {0.5 * $clk_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[16]}]
# With scan_en held low, the chain heads never select their SI, so a slow
# scan_in cannot reach state; the setup check is dropped and hold is kept.
set_false_path -setup -from [get_ports $core_scan_inputs]
set_false_path -setup -from [get_ports {scan_in[16]}]

# Scan outputs carry no function in this mode. A tenth of the period keeps the
# chain ends timed without binding their placement.
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core_reference -max [expr {0.1 * $clk_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$cfg_reference -max [expr {0.1 * $cfg_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_reference -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and cfg_rst_n are asynchronous to both clocks and reach only the first
# stages of their two-stage synchronizers while scan_mode is low. The bound
# keeps the release within one core period, and hold is meaningless there.
# The zero input delays only give the resets an arrival for the bound. They count
# from the ideal clock edge, not the mean register arrival: the bound is on the
# wire from the pin, and a 963 ps tree in run N22 took the whole period from it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register crossing between cfg_clk and clk
# The request and acknowledge levels pass two-stage synchronizers, and the
# address, write data and read data are held stable while they are sampled.
# One core period bounds every bit of a crossing so that the held words settle
# before the synchronized level selects them. Hold is meaningless across
# asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The held request words launch with the request level, which needs two core
# edges through its synchronizer before the core takes them, so they get two
# core periods. This bound replaces the one above for these registers only.
set held_request_words [get_cells {u_register_block.u_crossing.address_pin* u_register_block.u_crossing.write_pin* u_register_block.u_crossing.wdata_pin*}]
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from $held_request_words -to [get_clocks clk]
# The read data is held from the core acknowledge, which needs two cfg_clk
# edges through its synchronizer before reg_rdata takes it, so it gets one
# cfg_clk period.
set held_read_data [get_cells {u_register_block.u_crossing.core_rdata*}]
set_max_delay $cfg_period -ignore_clock_latency -from $held_read_data -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
