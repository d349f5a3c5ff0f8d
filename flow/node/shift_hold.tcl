# Hold of the scan shift mode, seen from a functional session
#
# The functional constraints hold scan_en and scan_mode low, so no check of the
# scan inputs' paths and of the raw resets around their synchronizers is made
# there; those paths, and scan_en's own, are timed only in the shift mode. Nothing else in the node's
# flow repaired them: run N32's routed database missed hold in the shift mode on
# 155 endpoints at SS (the scan input of u_register_block.u_crossing.wdata_pin[2]
# by 118.8 ps, and u_core_reset_sync.stage1 from rst_n by 6.2 ps), which the Vt
# stage's trial on it reported. Hold is independent of the clock period, so the
# repair sees both modes' hold paths in one session once the scan controls are
# free and the resets are timed as the shift mode times them: from the mean clock
# arrival at the registers with no input delay, where the functional mode leaves
# their hold unchecked.

proc shift_hold_view {} {
  set controls [get_ports {scan_en scan_mode}]
  # The resets' reference as the shift mode measures it, with the scan controls high
  unset_case_analysis $controls
  set_case_analysis 1 $controls
  set core_reference [at_mean_arrival clk]
  set cfg_reference [at_mean_arrival cfg_clk]
  unset_case_analysis $controls
  unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
  unset_input_delay -clock clk [get_ports rst_n]
  unset_input_delay -clock cfg_clk [get_ports cfg_rst_n]
  set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
  set_input_delay {*}$cfg_reference -min 0 [get_ports cfg_rst_n]

  # Time scan_en to every scan enable pin as the shift mode does
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# Back to the functional constraints for the resets and the scan controls
proc functional_view {} {
  set resets [get_ports {rst_n cfg_rst_n}]
  unset_input_delay [get_ports rst_n]
  unset_input_delay [get_ports cfg_rst_n]
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
  unset_input_delay [get_ports scan_en]
  set_false_path -hold -from $resets
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
