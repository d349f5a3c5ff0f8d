# che_tile RTL, package first
rtl/che_pkg.sv
rtl/che_clock_gate.sv
rtl/che_booth_encoder.sv
rtl/che_carry_save_tree.sv
rtl/che_multiplier.sv
rtl/che_twiddle_rom.sv
rtl/che_butterfly.sv
rtl/che_pilot_buffer.sv
rtl/che_threshold.sv
rtl/che_group_averager.sv
rtl/che_update_engine.sv
rtl/che_tile_control.sv
rtl/che_tile.sv
