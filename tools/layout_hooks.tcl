# Layout hooks that need laypnr's own commands, sourced by the flow/ stages

# Trunk layers by net
# laypnr's router left most trunk nets on M2 to M5 under the clock layer
# range of set_routing_layers, so each trunk net also gets its layers by
# name. Pin access may still leave the range.
proc hold_net_layers {nets low high} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $low-$high $nets
  }
}

# Estimates from the kit's extraction rules
# Without them, hold read up to 19 ps better on global routes than on the
# extracted wires.
proc estimate_by_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Repair on extracted wires
# The routed clock tree moved hold by up to 29 ps from its global routes.
# repair_routed_timing extracts, repairs, routes again where it changed
# cells, and takes back a round that made timing worse.
proc repair_after_route {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
