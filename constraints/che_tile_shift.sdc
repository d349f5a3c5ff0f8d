# che_tile scan shift mode
# Times in ps, loads in fF. Read before che_tile.sdc.

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# Test mode: scan_mode high holds the clock gates open, as the node does in every test mode.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free: it is timed as data from its port (che_tile.sdc) to every flop's scan
# enable, and the flops' functional and scan inputs are both timed at the shift clock.
