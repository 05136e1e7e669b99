# Functional ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_start.odb 5_5_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The router's own repair steps come from a file of the tool set
source $::env(ECO_REPAIR_TCL)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# New cells and nets take the prefix that ECO_PREFIX names, so that they keep clear of an earlier ECO's
namespace eval eco {
    variable prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable added {}
    variable gates {}
    variable registers {}
    variable taps {}
    variable start_nets {}
    variable isolation {}
    variable tap_places {}
    variable fixed {}
    variable dead {}
}

# Record every net's pins with their shapes, so that a net whose pins change is routed again
proc eco::net_signatures {} {
    variable block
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

proc eco::pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::find_inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc eco::is_logic {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* $name] \
        && [$master getType] eq "CORE"}
}

proc eco::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets that carry the same signal behind buffers, the net itself first. A buffer of the
# replaced cones goes with them, so the nets behind it are left out.
proc eco::buffered_copies {net depth} {
    variable dead
    set copies [list $net]
    if {$depth > 12} {
        return $copies
    }
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $dead [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend copies {*}[buffered_copies $output [expr {$depth + 1}]]
            }
        }
    }
    return $copies
}

# Take a boundary signal where the replaced cone took it, behind the same buffers
proc eco::tapped {net} {
    variable taps
    set best $net
    set best_count 0
    foreach copy [buffered_copies $net 0] {
        set count [expr {[dict exists $taps [$copy getName]] ? [dict get $taps [$copy getName]] : 0}]
        if {$count > $best_count} {
            set best $copy
            set best_count $count
        }
    }
    return $best
}

# Give the new loads of a start net a buffer of their own, so that the start net keeps its load
# and slew. Without it, the new read-data cones took a skid's read index past the slew limit.
proc eco::isolated {net} {
    variable prefix
    variable block
    variable added
    variable start_nets
    variable isolation
    variable fixed
    if {![dict exists $start_nets [$net getName]]} {
        return $net
    }
    if {![dict exists $isolation [$net getName]]} {
        set index [dict size $isolation]
        set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_R] "${prefix}_tap_$index"]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block "${prefix}_tap_net_$index"]
        [$buffer findITerm Y] connect $output
        lappend added $buffer
        dict set isolation [$net getName] $output
        dict set fixed [$buffer getName] [tap_place $net]
    }
    return [dict get $isolation [$net getName]]
}

# Stand a start net's buffer where the replaced cone took the net, else beside its driver, so
# that the start net's route changes as little as it can
proc eco::tap_place {net} {
    variable tap_places
    if {[dict exists $tap_places [$net getName]]} {
        set places [dict get $tap_places [$net getName]]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        return [list $x $y]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [pin_centre $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::pin_net {inst_name pin} {
    variable prefix
    variable block
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}_net_[$iterm getInst]_$pin"]
        $iterm connect $net
    }
    return [isolated [tapped $net]]
}

proc eco::port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    return [isolated [tapped [$bterm getNet]]]
}

proc eco::new_net {name} {
    variable block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco::master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

# Escape the brackets of a netlist name as the database keeps them. An unescaped name reads
# as a bus bit in the DEF, and sign-off's extraction then misses the cell's pins.
proc eco::database_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Add a new register as the scan twin of its synthesized flop, with its output net
proc eco::add_register {name cell} {
    variable prefix
    variable block
    variable added
    variable registers
    if {![regsub {^DFF([HL])QN(x[0-9])_} $cell {SDF\1\2_} twin]} {
        error "eco: no scan twin for $cell of $name"
    }
    set inst [odb::dbInst_create $block [master $twin] [database_name $name]]
    [$inst findITerm QN] connect [new_net "${prefix}_net_q[llength $registers]"]
    lappend added $inst
    lappend registers $inst
}

proc eco::add_gate {name cell source} {
    variable block
    variable added
    variable gates
    set inst [odb::dbInst_create $block [master $cell] [database_name $name]]
    lappend added $inst
    lappend gates $inst
}

proc eco::connect {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    $iterm connect $net
}

proc eco::connect_data {name net} {
    [[find_inst $name] findITerm D] connect $net
}

proc eco::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}
remove_fillers
set before [eco::net_signatures]
global_route -start_incremental

# Take the changed registers' data inputs off their old cones
set edits [open $::env(ECO_EDITS)]
set changed [lsort -unique [regexp -all -inline {eco::connect_data \{[^\}]+\}} [read $edits]]]
close $edits
set old_nets {}
set existing 0
foreach line $changed {
    set name [lindex $line 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm D]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    incr existing
}
puts "eco: $existing registers taken off their old cones"

# Find the gates that no register reads any more, and where they took their inputs
set dead {}
set stack $old_nets
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set live 0
    foreach iterm [eco::loads $net] {
        if {![dict exists $dead [[$iterm getInst] getName]]} {
            set live 1
        }
    }
    set driver [$net getFirstOutput]
    if {$live || $driver eq "NULL" || ![eco::is_logic [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $dead [$inst getName]]} {
        continue
    }
    dict set dead [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [$iterm getNet]
        }
    }
}
foreach inst [dict values $dead] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set name [[$iterm getNet] getName]
            dict incr eco::taps $name
            lassign [eco::pin_centre $iterm] x y
            dict lappend eco::tap_places $name [list $x $y]
        }
    }
}
puts "eco: [dict size $dead] gates of the old cones to remove"

# Build the new registers and cones
set eco::start_nets $before
set eco::dead $dead
source $::env(ECO_EDITS)
puts "eco: [dict size $eco::isolation] start nets give their new loads a buffer of their own"
puts "eco: [llength $eco::registers] registers and [llength $eco::gates] gates added"

# Remove the old cones and their nets
set removed {}
foreach name [lsort [dict keys $dead]] {
    set inst [dict get $dead $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
puts "eco: [llength $removed] cells removed"

# Stop on a new input that lost its driver with the old cones
foreach inst $eco::added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] has no driver on [$net getName]"
        }
    }
}

# Place each new cell at the mean of the pins that it joins, taking only the driver of a start
# net, over some rounds so that cells of the new cones pull each other in. They start at the
# centre of the unit that ECO_UNIT names.
set unit [expr {[info exists ::env(ECO_UNIT)] ? $::env(ECO_UNIT) : "u_config"}]
set new_cells {}
foreach inst $eco::added {
    dict set new_cells [$inst getName] 1
}
set unit_x 0
set unit_y 0
set unit_count 0
foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        lassign [eco::centre $inst] x y
        incr unit_x $x
        incr unit_y $y
        incr unit_count
    }
}
set positions {}
foreach inst $eco::added {
    dict set positions [$inst getName] [list [expr {$unit_x / $unit_count}] [expr {$unit_y / $unit_count}]]
}
dict for {name place} $eco::fixed {
    dict set positions $name $place
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $eco::added {
        if {[dict exists $eco::fixed [$inst getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[dict exists $before [$net getName]]} {
                set others [list [$net getFirstOutput]]
            } else {
                set others [$net getITerms]
            }
            foreach other $others {
                if {$other eq "NULL" || [$other getInst] eq $inst} {
                    continue
                }
                set other_name [[$other getInst] getName]
                if {[dict exists $new_cells $other_name]} {
                    lassign [dict get $positions $other_name] x y
                } else {
                    lassign [eco::pin_centre $other] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $eco::added {
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Name the clock gate that a flop's clock comes through, or none
proc eco::clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver getInst] getName]
        }
        if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Hang each new register on the nearest ungated leaf of the core clock tree, and put it on the
# scan chain just ahead of the flop on that leaf, so that the shift hop stays inside one leaf
set free_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]
        && [[$inst findITerm SI] getNet] ne "NULL" && [eco::clock_gate $inst] eq ""} {
        lappend free_flops [list $inst {*}[eco::centre $inst]]
    }
}
puts "eco: [llength $free_flops] chain flops on ungated leaves"
foreach register $eco::registers {
    lassign [eco::centre $register] x y
    set nearest ""
    set distance 0
    foreach item $free_flops {
        set flop_distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$nearest eq "" || $flop_distance < $distance} {
            set nearest [lindex $item 0]
            set distance $flop_distance
        }
    }
    [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$register findITerm SE] connect [[$nearest findITerm SE] getNet]
    set chain_in [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$register findITerm SI] connect $chain_in
    [$nearest findITerm SI] connect [[$register findITerm QN] getNet]
    puts "eco: [$register getName] on the leaf and chain of [$nearest getName], [format %.1f [expr {double($distance) / $dbu}]] um away"
}

# Legalize the new cells alone. Every start cell is locked in its place meanwhile.
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $eco::added {
    lassign [dict get $positions [$inst getName]] x y
    lassign [eco::centre $inst] legal_x legal_y
    set moved [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
    if {$moved > 10} {
        puts "eco: [$inst getName] legalized [format %.1f $moved] um from its place"
    }
}

# Drop the wires of every net whose pins changed or moved, so that the router draws them again
proc eco::reroute {before} {
    variable block
    set after [net_signatures]
    set nets {}
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets $name
    }
    return $nets
}
# Name the nets whose pins changed since a record, leaving their wires
proc eco::reroute_count {before} {
    set nets {}
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend nets $name
        }
    }
    return $nets
}
set rerouted [eco::reroute $before]
puts "eco: [llength $rerouted] nets to route again after the edits"
global_route -end_incremental

# Keep the start design as it is. The repair may size, swap and buffer only the new cells and
# the nets that the change touched, and every start cell stays locked in its place.
proc eco::hold_start {start_cells touched} {
    variable block
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
}
proc eco::release_start {statuses} {
    variable block
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Name the repair's cells as the change's own. Hold buffers keep the repair's names, by which
# the hold-buffer report finds them.
proc eco::name_repairs {start_cells} {
    variable prefix
    variable block
    variable added
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] && ![string match ${prefix}_* $name] && ![string match FILLER* $name]
            && ![string match u_config.unrecovered* $name] && ![regexp {^hold[0-9]+$} $name]} {
            set new_name "${prefix}_repair_[llength $added]"
            $inst rename $new_name
            lappend added $inst
            incr count
        }
    }
    return $count
}

set touched {}
foreach name $rerouted {
    dict set touched $name 1
}
eco::hold_start $start_cells $touched

# Repair the new nets on the global routes. Their estimate clocks the start's registers some
# 50 ps off extraction, so that hold seems to fail at thousands of start endpoints, and the
# setup repair undid every step that cost those paths hold slack. Hold is therefore left
# out of this session until the routes are extracted, and the setup repair goes on past ends
# that it can't close, which are the start's own and can't change.
estimate_parasitics -global_routing
set before_repair [eco::net_signatures]
global_route -start_incremental
repair_design -verbose
eco_repair::setup_options
set_false_path -hold -to [all_registers -data_pins]
set_false_path -hold -to [all_outputs]
repair_timing -setup -setup_margin 20 -skip_last_gasp -verbose
unset_path_exceptions -hold -to [all_registers -data_pins]
unset_path_exceptions -hold -to [all_outputs]
puts "eco: the repair on the global routes added [eco::name_repairs $start_cells] cells"
detailed_placement
set repaired [eco::reroute $before_repair]
puts "eco: [llength $repaired] nets to route again after the repair"
global_route -end_incremental

# Route the changed nets with the flow's own settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets are left open after the ECO route"
}

# Repair what is left on extracted wires, routing again after each round
set before_routed [eco::net_signatures]
foreach name [concat $rerouted $repaired] {
    dict set touched $name 1
}
eco::release_start $statuses
eco::hold_start $start_cells $touched
eco_repair::routed 4 10 8 $route_args
puts "eco: the repair on extracted wires added [eco::name_repairs $start_cells] cells"

# Report what the repair left
eco_repair::extract
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limits_report [sta::redirect_string_end]
puts $limits_report

# Open a start net to buffering, and its start gate to a threshold swap
proc eco::open_net {pin crowded_name sized_name} {
    variable block
    upvar $crowded_name crowded
    upvar $sized_name sized
    foreach net [get_nets -quiet -of_objects $pin] {
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK" && [$db_net isDoNotTouch]} {
            $db_net setDoNotTouch 0
            dict set crowded [$db_net getName] 1
        }
    }
    set inst [$block findInst [get_full_name [get_cells -quiet -of_objects $pin]]]
    if {$inst ne "NULL" && [$inst isDoNotTouch] && [is_logic $inst]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        dict set sized [$inst getName] $inst
    }
}

# Start paths that the new routes crowd can still miss setup by a few ps, and start nets that
# the new routes take past a slew or load limit. Let the repair buffer those start nets and
# swap the threshold of their gates, which keeps every start cell's width and place. A wider
# gate would have to move.
set crowded {}
set sized {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        eco::open_net [get_property $point pin] crowded sized
    }
}
foreach line [split $limits_report "\n"] {
    if {[string match *VIOLATED* $line]} {
        eco::open_net [get_pins -quiet [lindex [regexp -inline {^\s*(\S+)} $line] 1]] crowded sized
    }
}
puts "eco: [dict size $crowded] start nets on paths that miss setup or past a limit are open to buffering"
puts "eco: [dict size $sized] start gates on those paths are open to threshold swaps"
if {[dict size $crowded]} {
    eco_repair::routed_in_place 3 5 8 $route_args
    puts "eco: the repair of the crowded start paths added [eco::name_repairs $start_cells] cells"
}
eco::release_start $statuses
set routed_again [eco::reroute_count $before_routed]
if {![design_is_routed]} {
    error "eco: nets are left open after the repair on extracted wires"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List what the change added and removed
set after_cells {}
foreach inst [$block getInsts] {
    dict set after_cells [$inst getName] [[$inst getMaster] getName]
}
set report [open $::env(RESULTS_DIR)/5_5_eco_cells.txt w]
foreach name [lsort [dict keys $after_cells]] {
    if {![dict exists $start_cells $name] && ![string match FILLER* $name] && ![string match *FILLER* [dict get $after_cells $name]]} {
        puts $report "added $name [dict get $after_cells $name]"
    }
}
foreach line $removed {
    puts $report "removed $line"
}
set moved 0
foreach name [lsort [dict keys $start_cells]] {
    if {![dict exists $after_cells $name] || [string match FILLER* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {[dict get $after_cells $name] ne [dict get $start_cells $name]} {
        puts $report "resized $name [dict get $start_cells $name] [dict get $after_cells $name]"
    } elseif {[$inst getLocation] ne [dict get $start_places $name]} {
        puts $report "moved $name [dict get $start_places $name] [$inst getLocation]"
        incr moved
    }
}
close $report
puts "eco: $moved start cells moved without a new size"
puts "eco: [llength [lsort -unique [concat $rerouted $repaired $routed_again]]] nets routed again, [llength $removed] cells removed"

# Report the change's timing on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
read_spef $::env(RESULTS_DIR)/5_5_eco.spef
puts "eco: after the change"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
