# Forktail top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Pins sit on the tracks of M4 (west and east edges) and M5 (south and north edges), 0.4 um deep
# inside the edge at depth_base. A pin on the notch's west edge faces east.
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc place_edge_pin {name edge along depth_base} {
    set depth 0.4
    switch $edge {
        west {
            place_pin -pin_name $name -layer M4 -location [list [expr {$depth_base + $depth / 2}] [on_track $along]] \
                -pin_size [list $depth 0.024]
        }
        east {
            place_pin -pin_name $name -layer M4 -location [list [expr {$depth_base - $depth / 2}] [on_track $along]] \
                -pin_size [list $depth 0.024]
        }
        south {
            place_pin -pin_name $name -layer M5 -location [list [on_track $along] [expr {$depth_base + $depth / 2}]] \
                -pin_size [list 0.024 $depth]
        }
        north {
            place_pin -pin_name $name -layer M5 -location [list [on_track $along] [expr {$depth_base - $depth / 2}]] \
                -pin_size [list 0.024 $depth]
        }
    }
}

proc spread {names edge from to depth_base} {
    set step [expr {($to - $from) / max(1, [llength $names])}]
    set index 0
    foreach name $names {
        place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] $depth_base
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Find the notch's north edge, which carries channel 3's PHY pins, and its west edge
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point point_x point_y
    if {$point_x == [$die xMax] && $point_y > 0 && $point_y / double($dbu) < $notch_y} {
        set notch_y [expr {double($point_y) / $dbu}]
    }
    if {$point_y == [$die yMin] && $point_x > 0 && $point_x / double($dbu) < $notch_x} {
        set notch_x [expr {double($point_x) / $dbu}]
    }
}

# Place each PHY pin straight below the partition pin that its net reaches
set phy_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "read_channel"} {
        continue
    }
    regexp {(\d)$} [$inst getName] -> channel
    # Channel 3's pins stand 0.2 um above the notch edge, because the router takes the notch for
    # an obstruction and the pin ends would break its end-of-line spacing there.
    set edge_y [expr {$channel == 3 ? $notch_y + 0.2 : 0.0}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match "ch${channel}_*" [$bterm getName]]} {
                set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
                place_edge_pin [$bterm getName] south $x $edge_y
                incr phy_count
            }
        }
    }
}
puts "pins: $phy_count PHY pins below their partition pins"

# Place the consumer ports of each queue over the two pin channels of its register-file group.
# The files block M2 and M4, so ports spread over the files themselves overflowed M6 there.
set queue_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {queue_?(\d)} [$inst getName] -> queue]} {
        dict lappend queue_files $queue $inst
    }
}
for {set queue 0} {$queue < 4} {incr queue} {
    set names [list "cons_valid\[$queue\]" "cons_ready\[$queue\]" "cons_poison\[$queue\]"]
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend names "cons_tag\[[expr {10 * $queue + $bit}]\]"
    }
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend names "cons_data\[[expr {256 * $queue + $bit}]\]"
    }

    # Each channel lies between a file with its pins east and the next with its pins west
    set boxes [lsort -real -index 0 [lmap inst [dict get $queue_files $queue] {
        set box [$inst getBBox]
        list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }]]
    set channels [list [list [lindex $boxes 0 1] [lindex $boxes 1 0]] [list [lindex $boxes 2 1] [lindex $boxes 3 0]]]
    set half [expr {([llength $names] + 1) / 2}]
    lassign [lindex $channels 0] from to
    spread [lrange $names 0 [expr {$half - 1}]] north [expr {$from + 0.5}] [expr {$to - 0.5}] $die_height
    lassign [lindex $channels 1] from to
    spread [lrange $names $half end] north [expr {$from + 0.5}] [expr {$to - 0.5}] $die_height
}
puts "pins: consumer ports on the north edge over the register files' pin channels"

# Place the scheduler lanes in order, then the responses, on the west edge's upper half
set scheduler {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach field {sched_req_valid sched_req_ready sched_req_kind} {
        lappend scheduler "$field\[$lane\]"
    }
    foreach {field width} {sched_req_queue 2 sched_req_retry 3 sched_req_tag 10 sched_req_addr 32} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend scheduler "$field\[[expr {$width * $lane + $bit}]\]"
        }
    }
}
set scheduler [concat $scheduler [port_names sched_rsp_*]]
set middle [expr {$die_height / 2.0}]
spread $scheduler west [expr {$middle + 1.0}] [expr {$die_height - 1.0}] 0.0

# Place core_clk at the middle of the west edge, beside the core clock mux, and the reset,
# the test controls and the top's westernmost chain right below it
spread [port_names core_clk] west [expr {$middle - 1.0}] [expr {$middle + 1.0}] 0.0
set controls [list core_rst_n test_mode scan_clk scan_en "scan_in\[24\]" "scan_out\[24\]"]
spread $controls west [expr {$middle - 1.0 - [llength $controls]}] [expr {$middle - 1.0}] 0.0
puts "pins: [llength $scheduler] scheduler ports, core_clk at y $middle"

# Place each channel's scan ports on the die edge nearest the partition's own, which stand in the
# middle of its north edge
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "read_channel" && [regexp {(\d)$} [$inst getName] -> channel]} {
        set box [$inst getBBox]
        dict set partition_boxes $channel [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set scan_step 0.48
foreach channel [lsort -integer [dict keys $partition_boxes]] {
    lassign [dict get $partition_boxes $channel] inst x0 y0 x1 y1

    # Order the ports as their partition pins stand, so that the wires need not cross
    set ports {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
                lappend ports [list [$bterm getName] [expr {double([[$iterm getBBox] xCenter]) / $dbu}]]
            }
        }
    }
    set names [lmap item [lsort -real -index 1 $ports] {lindex $item 0}]
    set span [expr {[llength $names] * $scan_step}]
    switch $channel {
        2 {
            # The pins stand 0.2 um back from the notch edge, as channel 3's PHY pins do
            spread $names east [expr {$notch_y - 1.0 - $span}] [expr {$notch_y - 1.0}] [expr {$notch_x - 0.2}]
            set where "notch's west edge"
        }
        3 {
            spread [lreverse $names] east [expr {$y1 + 1.0}] [expr {$y1 + 1.0 + $span}] $die_width
            set where "east edge"
        }
        default {
            set gap_end [lindex [dict get $partition_boxes [expr {$channel + 1}]] 1]
            set middle_x [expr {($x1 + $gap_end) / 2.0}]
            spread [lreverse $names] south [expr {$middle_x - $span / 2.0}] [expr {$middle_x + $span / 2.0}] 0.0
            set where "south edge east of its partition"
        }
    }
    puts "pins: channel $channel, [llength $names] scan ports on the $where"
}

# Place the top's other chains on the north edge among their flops
set group_ends {}
foreach queue [lsort -integer [dict keys $queue_files]] {
    set xs {}
    foreach inst [dict get $queue_files $queue] {
        set box [$inst getBBox]
        lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
    lappend group_ends [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set chain_places [list 25 [expr {([lindex $group_ends 1 1] + [lindex $group_ends 2 0]) / 2.0}] \
    26 [expr {([lindex $group_ends 2 1] + [lindex $group_ends 3 0]) / 2.0}] \
    27 [expr {([lindex $group_ends 3 1] + $die_width) / 2.0}]]
foreach {chain x} $chain_places {
    spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$x - 0.5}] [expr {$x + 0.5}] $die_height
    puts [format "pins: chain %d on the north edge at x %.1f" $chain $x]
}

# Fail on any port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports have no place, first [lindex $unplaced 0]"
}
