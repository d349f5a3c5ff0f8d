# Parasitic estimates and routing layers

source $::platform_dir/setRC.tcl

proc setup_routing {top_layer} {
  # Estimate the clock on M5, which has a third of the platform's default resistance
  set_wire_rc -clock -layer M5

  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}
