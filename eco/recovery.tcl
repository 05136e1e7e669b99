# Release 1.3: power and area recovery on the routed top of release 1.2. It gives spare
# setup slack to smaller cells and higher thresholds, keeping start sizes near the paths
# closest to the hold limit and where a smaller cell drives a slew near the limit, removes
# the listed hold buffers, adds M9 straps where the static drop builds up above the signal layers, and
# routes again only the nets whose pins changed. No register, clock gate or clock tree cell
# changes, no connection other than a removed buffer's changes, and no cell moves.
#
# From the environment: RECOVERY_START_SPEF (correlated parasitics of the start),
# RECOVERY_BUFFERS (hold buffers to remove), RECOVERY_STRAPS (pairs of net and the
# left edge in um of an M9 strap to add), RECOVERY_SETUP_MARGIN (ps), RECOVERY_HOLD_GUARD
# (ps), RECOVERY_GUARD_DISTANCE (um), RECOVERY_SLEW_GUARD (ps), RECOVERY_REPAIR_TCL.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_start.odb 5_5_start.sdc
source $::env(RECOVERY_REPAIR_TCL)

set ::clock_tree_built 1
read_sdc $::env(FORKTAIL_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

namespace eval recovery {
    variable block [ord::get_db_block]
}

# Each net's pins with their shapes, so that a net whose pins change is routed again
proc recovery::net_signatures {} {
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
        foreach bterm [$net getBTerms] {
            lappend pins [list PORT [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Time the session on parasitics that correlate with sign-off's: the same file for both corners
proc recovery::correlated {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc recovery::report {title} {
    puts "recovery: $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# Why a cell must keep its master, or nothing
proc recovery::kept {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* $name]} {
        return "clock gate"
    }
    if {[$master isSequential]} {
        return register
    }
    if {[string match TIE* $name]} {
        return tie
    }
    if {[$master getType] ne "CORE"} {
        return physical
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return "clock tree"
        }
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        return "hold buffer"
    }
    return ""
}

# Take a buffer out: its loads join the net that drives it, and its output net goes
proc recovery::unbuffer {inst} {
    variable block
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "recovery: [$inst getName] is not connected on both sides"
    }
    if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
        error "recovery: [$inst getName] joins two ports"
    }
    # A port keeps its net's name: the other net's pins move onto the port's net
    if {[llength [$output getBTerms]]} {
        set keep $output
        set gone $input
    } else {
        set keep $input
        set gone $output
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm [$gone getITerms] {
        $iterm disconnect
        $iterm connect $keep
    }
    foreach bterm [$gone getBTerms] {
        $bterm connect $keep
    }
    odb::dbInst_destroy $inst
    if {[$gone getWire] ne "NULL"} {
        odb::dbWire_destroy [$gone getWire]
    }
    odb::dbNet_destroy $gone
    return $keep
}

# Add an M9 strap of a supply net at x0 (DB units), as long as the net's other M9 straps,
# with a via of the net's own at each M8 strap of the net that it crosses
proc recovery::add_strap {net_name x0} {
    variable block
    set tech [ord::get_db_tech]
    set m9 [$tech findLayer M9]
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set via ""
    set y0 ""
    set y1 ""
    set width ""
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            set block_via [$box getBlockVia]
            if {$block_via ne "NULL" && [string match via8_9_* [$block_via getName]]} {
                set via $block_via
            }
        } elseif {[[$box getTechLayer] getName] eq "M9"} {
            set y0 [$box yMin]
            set y1 [$box yMax]
            set width [expr {[$box xMax] - [$box xMin]}]
        }
    }
    if {$via eq "" || $y0 eq ""} {
        error "recovery: no M9 strap with an M8 via on $net_name to copy"
    }
    set x1 [expr {$x0 + $width}]
    # Keep a strap's width of clearance from every other M9 shape
    foreach other [$block getNets] {
        if {![$other isSpecial]} {
            continue
        }
        foreach other_wire [$other getSWires] {
            foreach box [$other_wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMax] > $x0 - 1000
                    && [$box xMin] < $x1 + 1000 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    error "recovery: an M9 strap at [expr {$x0 / 1000.0}] um would come within 1 um of [$other getName]'s"
                }
            }
        }
    }
    odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $y1 STRIPE
    set vias 0
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            incr vias
        }
    }
    puts "recovery: M9 strap of $net_name at [format %.2f [expr {$x0 / 1000.0}]] um with $vias vias to M8"
}

set block $recovery::block
set dbu [$block getDbUnitsPerMicron]
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

recovery::correlated $::env(RECOVERY_START_SPEF)
recovery::report "release 1.2's top on correlated parasitics"

remove_fillers
set before [recovery::net_signatures]
global_route -start_incremental

# Hold every register, clock gate, clock tree cell, tie and kept hold buffer
set kept_count {}
foreach inst [$block getInsts] {
    set reason [recovery::kept $inst]
    if {$reason ne ""} {
        $inst setDoNotTouch 1
        dict incr kept_count $reason
    }
}
dict for {reason count} $kept_count {
    puts "recovery: $count cells kept as they are: $reason"
}

# Hold every cell on a path with less setup slack than the margin, so that the recovery
# spends only slack beyond it and the repair has nothing to mend below it. The timer gives
# slack in the libraries' unit, ps.
set margin $::env(RECOVERY_SETUP_MARGIN)
set critical 0
foreach pin [get_pins -quiet */*] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr critical
    }
}
puts "recovery: $critical cells kept as they are: on paths with under $::env(RECOVERY_SETUP_MARGIN) ps of setup slack"

# 1. Give spare setup slack to power, on the start's parasitics
recovery_repair::recover $::env(RECOVERY_SETUP_MARGIN)
recovery::report "after the power recovery, on the start's parasitics"

# The repair's sizing changes cells' widths, its finish makes some cells wider again, and its
# legalizer shifts neighbours to make room. Resized cells change their pins' shapes, and run
# rec-007 had to route 8,990 nets again, ending with 226 router violations and 49 overlaps.
# Run rec-011 found the overlaps to come from mirrored cells, which shift on a master swap.
# So every start cell goes back to its place and orientation, every cell made wider to its
# start master, every start cell to its place again, and then each path that misses the
# margin gets its start masters back, round by round. Smaller cells and threshold swaps
# stay, but for the hold and slew guards below.
proc recovery::restore_places {start_places} {
    variable block
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            continue
        }
        lassign [dict get $start_places $name] x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}

proc recovery::restore_widths {start_cells} {
    variable block
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        set start_master [[ord::get_db] findMaster [dict get $start_cells $name]]
        if {[[$inst getMaster] getWidth] > [$start_master getWidth]} {
            $inst swapMaster $start_master
            incr restored
        }
    }
    return $restored
}

proc recovery::restore_failing {start_cells margin} {
    variable block
    for {set round 1} {$round <= 40} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
        if {![llength $paths]} {
            return
        }
        set restored 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} {
                    continue
                }
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || ![dict exists $start_cells [$inst getName]]} {
                    continue
                }
                set start_name [dict get $start_cells [$inst getName]]
                if {[[$inst getMaster] getName] ne $start_name} {
                    $inst swapMaster [[ord::get_db] findMaster $start_name]
                    incr restored
                }
            }
        }
        puts "recovery: round $round, [llength $paths] ends under $margin ps, $restored cells back to their start master"
        if {!$restored} {
            return
        }
    }
}

# Guards for cells of another width (run rec-012). A smaller cell changes its pins' shapes,
# so its nets are routed again, and the router redraws their neighbours too; in run rec-011
# that moved clock wires beside the hold-critical paths from the partitions' outputs and
# took 0.3 ps of hold, and one smaller driver left a slew over the limit.

# The odb instance and terminal of a timer pin, by name
proc recovery::db_iterm {pin} {
    variable block
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} {
        return NULL
    }
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# Every net of the clock paths into an instance: from each clock input back to the ports
proc recovery::clock_nets {inst} {
    set nets {}
    set todo {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend todo $net
        }
    }
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                set up [$input getNet]
                if {$up ne "NULL" && [$up getSigType] eq "CLOCK" && [[$input getMTerm] getIoType] eq "INPUT"} {
                    lappend todo $up
                }
            }
        }
    }
    return $nets
}

# The box of a net's pins
proc recovery::net_box {net} {
    set box ""
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        set r [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        if {$box eq ""} {
            set box $r
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $r 0])}] [expr {min([lindex $box 1], [lindex $r 1])}] \
                [expr {max([lindex $box 2], [lindex $r 2])}] [expr {max([lindex $box 3], [lindex $r 3])}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set b [$bterm getBBox]
        set r [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        if {$box eq ""} {
            set box $r
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $r 0])}] [expr {min([lindex $box 1], [lindex $r 1])}] \
                [expr {max([lindex $box 2], [lindex $r 2])}] [expr {max([lindex $box 3], [lindex $r 3])}]]
        }
    }
    return $box
}

# Cells of another width than at the start go back to their start master where any of
# their nets comes within the given distance of a net on a hold path with less slack than
# the guard at either corner: its data nets and the clock nets into its start and end
proc recovery::guard_hold {start_cells hold_guard distance} {
    variable block
    set guarded {}
    set paths [find_timing_paths -path_delay min -slack_max $hold_guard -group_path_count 5000 -endpoint_path_count 1]
    set insts {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set iterm [recovery::db_iterm [get_property $point pin]]
            if {$iterm eq "NULL"} {
                continue
            }
            dict set insts [[$iterm getInst] getName] [$iterm getInst]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set guarded [$net getName] $net
            }
        }
    }
    dict for {name inst} $insts {
        foreach net [recovery::clock_nets $inst] {
            dict set guarded [$net getName] $net
        }
    }
    # Guard boxes, binned on a 10 um grid
    set bin 10000
    set bins {}
    dict for {name net} $guarded {
        set box [recovery::net_box $net]
        if {$box eq ""} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $distance}]
        set y0 [expr {$y0 - $distance}]
        set x1 [expr {$x1 + $distance}]
        set y1 [expr {$y1 + $distance}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend bins "$bx,$by" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        set start_master [[ord::get_db] findMaster [dict get $start_cells $name]]
        if {[[$inst getMaster] getWidth] == [$start_master getWidth]} {
            continue
        }
        set near 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$near || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [recovery::net_box $net] x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {!$near && $bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {!$near && $by <= $y1 / $bin} {incr by} {
                    if {![dict exists $bins "$bx,$by"]} {
                        continue
                    }
                    foreach box [dict get $bins "$bx,$by"] {
                        lassign $box gx0 gy0 gx1 gy1
                        if {$x0 <= $gx1 && $x1 >= $gx0 && $y0 <= $gy1 && $y1 >= $gy0} {
                            set near 1
                            break
                        }
                    }
                }
            }
        }
        if {$near} {
            $inst swapMaster $start_master
            incr restored
        }
    }
    puts "recovery: [llength $paths] hold ends under $hold_guard ps, [dict size $guarded] nets guarded, $restored cells of another width near them back to their start master"
}

# Cells of another width than at the start go back to their start master where a pin that
# they drive has a slew over the guard (ps) at either corner, round by round
proc recovery::guard_slew {start_cells slew_guard} {
    variable block
    for {set round 1} {$round <= 10} {incr round} {
        set restored 0
        set over 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $start_cells $name] || [[$inst getMaster] getName] eq [dict get $start_cells $name]} {
                continue
            }
            set start_master [[ord::get_db] findMaster [dict get $start_cells $name]]
            if {[[$inst getMaster] getWidth] == [$start_master getWidth]} {
                continue
            }
            set worst 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
                    if {$pin eq ""} {
                        error "recovery: no timer pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                    set slew [get_property $pin slew_max]
                    if {![string is double -strict $slew]} {
                        error "recovery: no slew at [get_full_name $pin]: $slew"
                    }
                    set worst [expr {max($worst, $slew)}]
                }
            }
            if {$worst > $slew_guard} {
                incr over
                $inst swapMaster $start_master
                incr restored
            }
        }
        puts "recovery: slew round $round, $over smaller cells drive a slew over $slew_guard ps, $restored back to their start master"
        if {!$restored} {
            return
        }
    }
}

# A master swap keeps a mirrored cell's origin, which is its right edge, so a cell of
# another width comes back to its place once more after each swap
puts "recovery: [recovery::restore_places $start_places] start cells back in their places"
puts "recovery: [recovery::restore_widths $start_cells] cells made wider back to their start master"
puts "recovery: [recovery::restore_places $start_places] mirrored cells back in their places after the swap"
recovery::report "after the power recovery without the wider cells, on the start's parasitics"
recovery::restore_failing $start_cells $::env(RECOVERY_SETUP_MARGIN)
puts "recovery: [recovery::restore_places $start_places] mirrored cells back in their places after the swap"
recovery::report "after the paths under the margin took their start masters back"
recovery::guard_hold $start_cells $::env(RECOVERY_HOLD_GUARD) [expr {round($::env(RECOVERY_GUARD_DISTANCE) * $dbu)}]
puts "recovery: [recovery::restore_places $start_places] mirrored cells back in their places after the swap"
recovery::guard_slew $start_cells $::env(RECOVERY_SLEW_GUARD)
puts "recovery: [recovery::restore_places $start_places] mirrored cells back in their places after the swap"
recovery::restore_failing $start_cells $::env(RECOVERY_SETUP_MARGIN)
puts "recovery: [recovery::restore_places $start_places] mirrored cells back in their places after the swap"
recovery::report "after the hold and slew guards"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# 2. Take out the hold buffers whose endpoints meet hold by 10 ps without any
set removed {}
set handle [open $::env(RECOVERY_BUFFERS)]
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match #* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "recovery: no hold buffer $name in the start"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* $master]} {
        error "recovery: $name ($master) is not a hold buffer"
    }
    $inst setDoNotTouch 0
    recovery::unbuffer $inst
    lappend removed "$name $master"
}
close $handle
puts "recovery: [llength $removed] hold buffers removed"

# 3. M9 straps where the drop builds up above the signal layers
foreach {net_name x} $::env(RECOVERY_STRAPS) {
    recovery::add_strap $net_name [expr {round($x * $dbu)}]
}

# Route again every net whose pins changed
set rerouted {}
dict for {name pins} [recovery::net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "recovery: [llength $rerouted] nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_recovery_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "recovery: nets are left open after the route"
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List what the recovery removed, resized and moved
set after_cells {}
foreach inst [$block getInsts] {
    dict set after_cells [$inst getName] [[$inst getMaster] getName]
}
set report [open $::env(RESULTS_DIR)/5_5_recovery_cells.txt w]
set added 0
foreach name [lsort [dict keys $after_cells]] {
    if {![dict exists $start_cells $name] && ![string match FILLER* $name]} {
        puts $report "added $name [dict get $after_cells $name]"
        incr added
    }
}
foreach line $removed {
    puts $report "removed $line"
}
set moved 0
set resized 0
foreach name [lsort [dict keys $start_cells]] {
    if {![dict exists $after_cells $name] || [string match FILLER* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {[dict get $after_cells $name] ne [dict get $start_cells $name]} {
        puts $report "resized $name [dict get $start_cells $name] [dict get $after_cells $name]"
        incr resized
    }
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $start_places $name]} {
        puts $report "moved $name [join [dict get $start_places $name] ,] [join $place ,]"
        incr moved
    }
}
close $report
puts "recovery: $added cells added, [llength $removed] removed, $resized resized, $moved moved"
if {$added || $moved} {
    error "recovery: the recovery must add and move no cell"
}
puts "recovery: [llength $rerouted] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
