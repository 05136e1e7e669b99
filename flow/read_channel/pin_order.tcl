# Partition pin order

# South edge, west to east: lane group A, the EDC lane, lane group B. North
# edge: sector data in the order the crossbar takes it, with the control and
# scan ports between its two halves. A bus stands for its bits in ascending
# order, and name[a:b] for a range of them.
set edges {
    south {
        dqa_data[0:63] dqa_valid dqa_clk dqa_rst_n dqa_data[64:127]
        edc_crc[0:15] edc_valid[0] edc_clk edc_rst_n edc_valid[1] edc_crc[16:31]
        dqb_data[0:63] dqb_valid dqb_clk dqb_rst_n dqb_data[64:127]
    }
    north {
        sector_data[0:127]
        grant_valid grant_queue grant_position grant_entry core_reset flush_request status_clear
        cfg_check_enable cfg_flush_quiet sector_credit core_clk sector_valid sector_queue sector_position
        verdict_valid verdict_kill verdict_queue verdict_position verdict_entry flush_active
        status_overflow status_missing_crc status_lost_alignment status_phy_reset status_crc_errors
        status_dropped_words test_mode scan_clk scan_en scan_in scan_out
        sector_data[128:255]
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Expand the order into port names
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus index]} {
        dict lappend bits $bus $index
    }
}
set placed {}
set order {}
dict for {edge items} $edges {
    set names {}
    foreach item $items {
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $item -> bus low high]} {
            for {set index $low} {$index <= $high} {incr index} {
                lappend names "$bus\[$index\]"
            }
        } elseif {[dict exists $bits $item]} {
            foreach index [lsort -integer [dict get $bits $item]] {
                lappend names "$item\[$index\]"
            }
        } else {
            lappend names $item
        }
    }
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin_order: no port $name"
        }
        if {[dict exists $placed $name]} {
            error "pin_order: $name is listed twice"
        }
        dict set placed $name $edge
    }
    dict set order $edge $names
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "pin_order: port [$bterm getName] has no place in the order"
    }
}

# Find the M5 tracks over the core that keep clear of the supply straps
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set pitch [expr {double([$layer getPitchX]) / $dbu}]
set clearance [expr {double([$layer getSpacing] + [$layer getWidth]) / $dbu}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer} {
                lappend straps [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
            }
        }
    }
}
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set tracks {}
foreach grid_x [[$block findTrackGrid $layer] getGridX] {
    set x [expr {double($grid_x) / $dbu}]
    if {$x < $left || $x > $right} {
        continue
    }
    set free 1
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low - $clearance && $x < $high + $clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}
puts "pin_order: [llength $tracks] free tracks on [$layer getName] between the straps"

# Spread each edge's pins evenly over the free tracks
set top [expr {double([$die yMax]) / $dbu}]
dict for {edge names} $order {
    set count [llength $names]
    set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
    if {$step < 2.0} {
        error "pin_order: $count pins do not fit the $edge edge"
    }
    set y [expr {$edge eq "south" ? 0.0 : $top}]
    set index 0
    foreach name $names {
        set x [lindex $tracks [expr {int(round($index * $step))}]]
        place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "pin_order: %d pins on the %s edge, %.3f um apart" $count $edge [expr {$step * $pitch}]]
}
