# Top setup ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built, so that port budgets count from the
# propagated mean clock arrival as sign-off counts them
set ::clock_tree_built 1
read_sdc $::env(FORKTAIL_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Keep to the flow's cell list. Without it the hold repair took HB1xp67 cells, and one that
# drove an output port's 10 fF reached a 0.52 ns slew at SS (top-016).
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires and time them, as the final report does. The timer reads the
# extracted wires only from SPEF; without it the repair saw -13 ps where sign-off had -89 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
read_spef $::env(RESULTS_DIR)/5_4_routed.spef

# Read the constraints again on the extracted wires. The port budgets' reference register is
# picked when the constraints are read, and picked before extraction it came 17 ps late at FF,
# so the repair padded 447 consumer outputs that sign-off finds meeting hold by 9 ps or more
# unaided (top-019).
read_sdc $::env(FORKTAIL_CONSTRAINTS)
set_propagated_clock [all_clocks]
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record the pins of every net with their shapes, which a change of threshold voltage keeps
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures $block]

# Repair setup on the extracted wires. Cells are neither moved nor made smaller, so that the
# rest of the routing stands, and a net whose pins change in any way is routed again below.
# The repair on placement estimates instead mended 13 ps of -98 ps for 12,700 rerouted nets
# and broke hold by 3 ps (top-007).
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_size_down -skip_cell_moves -skip_placing_again -skip_remap -verbose

# Time the ports in shift mode too, as the repair after the tree does, and mend hold in both
# modes on the extracted wires. Routing took up to 12 ps of the tree stage's 10 ps margin, so
# a scan input into a queue's first chain flop missed shift hold at FF by 1.7 ps (top-012).
unset_case_analysis [get_ports {test_mode scan_clk}]
set_clock_groups -logically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match *_rst_n [get_name $port]] && [get_name $port] ni {scan_en test_mode}} {
        lappend shift_inputs $port
    }
}
set scan_outside [at_mean_arrival scan_clk]
set_input_delay -min 0 -add_delay {*}$scan_outside $shift_inputs
set_output_delay -min 0 -add_delay {*}$scan_outside [all_outputs]

# The functional constraints skip hold on the scan ports, which shift mode times, so that
# exception is lifted here. Give the scan inputs 25 ps more hold to mend besides: with both
# corners in this session the mean arrival picks a later reference register than sign-off does
# at FF alone. The scan inputs have microseconds of setup in shift mode.
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
set_input_delay -min -25 -add_delay {*}$scan_outside [get_ports scan_in*]

# Pad the scan inputs of each partition's PHY-side chains with a fixed delay. A partition's
# timing views are written in functional mode, where the scan inputs of chains 0 to 2 are timed
# against the recovered clock of their chain. In shift mode the partition clocks those flops from
# its scan_clk pin through its own clock mux, which no view carries, so this repair sees these
# paths with some 200 ps of hold to spare, while flat timing of top-014 found scan_in[20] into
# channel 3's first EDC chain flop at -3.1 ps at FF. The core-side chains 3 to 5 take core_clk,
# which the top's mux drives from scan_clk in shift mode, so their views hold in both modes and
# the repair mends them. Three buffers stand beside each net's driver; the scan inputs have
# microseconds of setup in shift mode.
set padded 0
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
    foreach chain {0 1 2} {
        set pin [get_pins "$partition/scan_in\[$chain\]"]
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: the net into [get_full_name $pin] has no driving cell"
        }
        set box [[$driver getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set stage 0} {$stage < 3} {incr stage} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
                -buffer_name scan_in_hold -net_name scan_in_hold
        }
        incr padded
    }
}
if {$padded != 12} {
    error "eco: $padded partition scan inputs padded, and 12 were expected"
}
puts "eco: $padded partition scan inputs padded with three buffers each"

# Give the registers that take the partitions' outputs 7 ps more hold uncertainty. Sign-off
# extracts the routed top on its own and clocks these registers about 5 ps later against the
# partitions' pins than this session does, so channel 0's sector data met hold by 2.3 ps at
# sign-off where the repair had left 8.9 ps (top-019).
proc register_loads {net depth} {
    set clocks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend clocks [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]
        } elseif {[string match BUF* [$master getName]] && $depth < 8} {
            lappend clocks {*}[register_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $clocks
}
set partition_loads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "read_channel"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend partition_loads {*}[register_loads [$iterm getNet] 0]
        }
    }
}
set partition_loads [get_pins [lsort -unique $partition_loads]]
set_clock_uncertainty -hold 17 $partition_loads
puts "eco: [llength $partition_loads] registers behind the partitions' outputs take 17 ps of hold uncertainty"
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so that the router draws them again
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets with the flow's own settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets are left open after the ECO route"
}

# Take away the low-density bands beside the register files' pin edges, which served only the
# placement. Filler cells keep out of them, and the rows' n-wells broke there, so that the
# middle of each pin channel reached no tap (416 wells at sign-off in top-006).
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report what the repair gained on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
puts "eco: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
