# Power recovery steps of laypnr for the release 1.3 ECO

namespace eval recovery_repair {}

# Give spare setup slack to power: smaller cells and higher thresholds. No buffer is added,
# removed or rebuilt, so that connections stay as they are. The repair's own finish makes
# some cells wider again where the sizing went too far, and its legalizer shifts neighbours
# to make room (it accepts -skip_cell_moves without effect), so the recovery script puts
# every start cell back in its place and every wider cell back to its start master.
proc recovery_repair::recover {setup_margin} {
    repair_timing -recover_power 100 -setup_margin $setup_margin \
        -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_remap -verbose
}
