# Routed repair hook

# Repair timing and limits on extracted wires, routing each change
proc routed_repair {setup_margin hold_margin rules route_args args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$args \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}
