# Layout steps that use the place and route program's own commands. The scripts in
# flow/ call these procedures by name.

# Electrical repair that buffers the nets of ports held by case analysis too.
proc repair_design_held_ports {} {
    repair_design -case_ports
}

# Rounds of timing repair on extracted wires, each routed and extracted again, where
# a round that loses slack is undone.
proc repair_on_extracted_wires {setup_margin hold_margin extract_options route_options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 6 -more_rounds -all_gains \
        -extract_args $extract_options -route_args $route_options
}
