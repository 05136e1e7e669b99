# ECO repair steps of laypnr

namespace eval eco_repair {}

# Let setup repair go on past ends that it can't close, which in an ECO are the start's own
proc eco_repair::setup_options {} {
    set_opt_config -close_reachable 1
}

# Repair on extracted wires in rounds, routing and extracting again after each one. The
# repair's last steps are left out, because they may change the clock tree.
proc eco_repair::routed {rounds setup_margin hold_margin route_args} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -repair_args {-skip_last_gasp} -route_args $route_args
}

# Time the session on a fresh extraction
proc eco_repair::extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# The same rounds with start gates open to sizing: only threshold swaps, which keep each
# cell's width and place, and buffers on the opened nets
proc eco_repair::routed_in_place {rounds setup_margin hold_margin route_args} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -repair_args {-skip_last_gasp -sequence {vt_swap buffer}} -route_args $route_args
}
