# che_tile scan shift mode
# Times in ps, loads in fF. Read before che_tile.sdc.

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# Hold the tile in shift.
# scan_en high makes every scan flop take SI, so only the chain is timed.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high holds the clock gates open, as the node does in every test mode.
set_case_analysis 1 [get_ports scan_mode]
