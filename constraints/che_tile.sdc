# che_tile ports and margins
# Times in ps, loads in fF. A mode file creates the clock first.

set_units -time ps -capacitance fF

# Core clock margins
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drive and load every port like the node's lane registers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and wires by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the node 60% of the period outside the tile, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]
set outside [expr {0.6 * [get_property [get_clocks clk] period]}]

# The node clocks each tile through an offset that follows the tile's own tree from SS to FF
# only to within this margin (specification, section Clocking). The tile carries it as hold
# margin on every data port, so the node's row channel needs no hold buffers for it.
set port_hold_margin 25

# Reset, registered at its pin like the commands
set_input_delay {*}$reference -max $outside [get_ports rst_n]
set_input_delay {*}$reference -min -$port_hold_margin [get_ports rst_n]

# Pilot lane
set pilot_inputs [get_ports {pilot_valid pilot_frame pilot_index[*] pilot_data[*]}]
set_input_delay {*}$reference -max $outside $pilot_inputs
set_input_delay {*}$reference -min -$port_hold_margin $pilot_inputs

# Sequencer commands
set command_inputs [get_ports {ctl_*}]
set_input_delay {*}$reference -max $outside $command_inputs
set_input_delay {*}$reference -min -$port_hold_margin $command_inputs

# Operand lanes
set operand_inputs [get_ports {opd_valid opd_new[*] opd_old[*]}]
set_input_delay {*}$reference -max $outside $operand_inputs
set_input_delay {*}$reference -min -$port_hold_margin $operand_inputs

# Estimate lane
set_output_delay {*}$reference -max $outside [get_ports {est_byte[*]}]
set_output_delay {*}$reference -min -$port_hold_margin [get_ports {est_byte[*]}]

# Delta outputs
set delta_outputs [get_ports {delta_re[*] delta_im[*]}]
set_output_delay {*}$reference -max $outside $delta_outputs
set_output_delay {*}$reference -min -$port_hold_margin $delta_outputs

# Scan ports. The functional mode holds scan_en and scan_mode constant, so these delays
# time scan_in and scan_en in the shift mode, and the repair stage's hold repair with the
# scan controls free.
set scan_inputs [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$reference -max $outside $scan_inputs
set_input_delay {*}$reference -min 0 $scan_inputs
set_output_delay {*}$reference -max $outside [get_ports scan_out]
set_output_delay {*}$reference -min 0 [get_ports scan_out]
