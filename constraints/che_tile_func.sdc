# che_tile functional mode
# Times in ps, loads in fF. Read before che_tile.sdc.

# Core clock, 1228.8 MHz
create_clock -name clk -period 813.8 [get_ports clk]

# Hold scan low in mission mode.
# scan_en changes only while the tester runs the 10 ns shift clock, and the shift mode times it
# there as data.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is static outside test, so the clock gates' test pins carry no mission path.
set_case_analysis 0 [get_ports scan_mode]
