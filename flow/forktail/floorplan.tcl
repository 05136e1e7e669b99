# Forktail top floorplan

set block [ord::get_db_block]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Read the L outline back from the die polygon
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [um [lindex $point 0]]
    set y [um [lindex $point 1]]
    if {$y == 0.0 && $x > 0.0 && $x < $notch_x} {
        set notch_x $x
    }
    if {$x == $die_width && $y > 0.0 && $y < $notch_y} {
        set notch_y $y
    }
}
if {$notch_x == $die_width || $notch_y == $die_height} {
    error "floorplan: die outline has no south-east notch"
}
puts "floorplan: die $die_width x $die_height um, notch from x $notch_x up to y $notch_y"

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Macro origins on the M4 and M5 track pitch keep their pins on tracks
set track 0.048

# The core stands a few rows inside the die, so pins on the die edge stay clear of the grid.
set core [$block getCoreArea]
set core_margin [um [$core yMin]]

# Place the channel partitions
set channels [instances_of read_channel]
if {[llength $channels] != 4} {
    error "floorplan: expected 4 read_channel instances, found [llength $channels]"
}
set partition_width [um [[[lindex $channels 0] getMaster] getWidth]]
set partition_height [um [[[lindex $channels 0] getMaster] getHeight]]

set channel_gap [expr {min(12.0, ($notch_x - 3 * $partition_width) / 4.0)}]
set west_margin [expr {($notch_x - 3 * $partition_width - 2 * $channel_gap) / 2.0}]
if {$channel_gap < 2.0} {
    error "floorplan: channels 0 to 2 ($partition_width um each) do not fit beside the notch"
}

# Leave twelve rows under each partition for the buffers of its PHY ports
set phy_strip [expr {12 * $row_height}]

set channel_box {}
foreach inst $channels {
    if {![regexp {u_channel(\d)$} [$inst getName] -> index]} {
        error "floorplan: cannot tell the channel of [$inst getName]"
    }
    if {$index < 3} {
        set x [expr {$west_margin + $index * ($partition_width + $channel_gap)}]
        set y [expr {$core_margin + $phy_strip}]
    } else {
        # Channel 3 overlaps channel 2 in height beside the notch corner, so it stands one
        # channel gap east of channel 2 and never west of the notch, which carries its PHY pins.
        set x [expr {max($notch_x, $west_margin + 3 * $partition_width + 3 * $channel_gap)}]
        set y [expr {$core_margin + ceil($notch_y / $row_height) * $row_height + $phy_strip}]
    }
    set x [snap $x $track]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set channel_box $index [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $y]
}
set channel_top [lindex [dict get $channel_box 0] 3]

# Register files stand upright: R0 has its pins on the west edge, MY on the east edge.
# Each pin edge faces a channel wide enough for a tapped row of hold buffers. Rows under
# 14 um between the macro halos get no tap cells, so the channel is 14 um plus both halos.
set pin_channel 16.2

# Place the consumer-queue files, four groups along the north edge
set queue_files [instances_of fakeregfile_64x64]
if {[llength $queue_files] != 16} {
    error "floorplan: expected 16 fakeregfile_64x64 instances, found [llength $queue_files]"
}
set queue_width [um [[[lindex $queue_files 0] getMaster] getWidth]]
set queue_height [um [[[lindex $queue_files 0] getMaster] getHeight]]
set queue_members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst $queue_files {
    if {![regexp {queue_?(\d)} [$inst getName] -> queue]} {
        error "floorplan: cannot tell the queue of [$inst getName]"
    }
    dict lappend queue_members $queue $inst
}

# A group is two facing pairs: pins east, channel, pins west, back to back, pins east, channel, pins west.
set group_width [expr {4 * $queue_width + 2 * $pin_channel}]
set queue_y [expr {floor(([um [$core yMax]] - $queue_height) / $track) * $track}]
set slot_offset [list 0.0 [expr {$queue_width + $pin_channel}] [expr {2 * $queue_width + $pin_channel}] \
                     [expr {3 * $queue_width + 2 * $pin_channel}]]
set slot_orient {MY R0 MY R0}
for {set queue 0} {$queue < 4} {incr queue} {
    set members [dict get $queue_members $queue]
    if {[llength $members] != 4} {
        error "floorplan: queue $queue has [llength $members] register files"
    }
    set centre [expr {$notch_x * (2 * $queue + 1) / 8.0}]
    set group_x [snap [expr {$centre - $group_width / 2.0}] $track]

    # Files stand on the track grid, so a back-to-back pair moves apart by up to one track
    set cursor 0.0
    foreach inst $members slot {0 1 2 3} {
        set x [expr {ceil(max($group_x + [lindex $slot_offset $slot], $cursor) / $track - 1e-6) * $track}]
        set cursor [expr {$x + $queue_width}]
        place_macro -macro_name [$inst getName] -location [list $x $queue_y] \
            -orientation [lindex $slot_orient $slot] -exact
        $inst setPlacementStatus FIRM
    }
    puts [format "floorplan: queue %d files at x %.3f to %.3f, y %.3f" $queue $group_x \
              [expr {$group_x + $group_width}] $queue_y]
}

# Place the scoreboard files in a row above channel 0, pins east toward the intake logic
set scoreboard_files [instances_of fakeregfile_128x64]
if {[llength $scoreboard_files] != 4} {
    error "floorplan: expected 4 fakeregfile_128x64 instances, found [llength $scoreboard_files]"
}
set scoreboard_width [um [[[lindex $scoreboard_files 0] getMaster] getWidth]]
set scoreboard_height [um [[[lindex $scoreboard_files 0] getMaster] getHeight]]
set scoreboard_x [snap [expr {[lindex [dict get $channel_box 0] 0] + 2.0}] $track]
# Leave eight rows between the scoreboard row and the queue files, which both keep-outs cut away whole.
set scoreboard_y [expr {floor(($queue_y - 8 * $row_height - $scoreboard_height) / $track) * $track}]
if {$scoreboard_y < $channel_top + 4 * $row_height} {
    error "floorplan: no room for the scoreboard row between channel 0 and the queue files"
}
set scoreboard_index 0
foreach inst $scoreboard_files {
    set x [snap [expr {$scoreboard_x + $scoreboard_index * ($scoreboard_width + $pin_channel)}] $track]
    place_macro -macro_name [$inst getName] -location [list $x $scoreboard_y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    incr scoreboard_index
}
puts [format "floorplan: scoreboard files from x %.3f at y %.3f" $scoreboard_x $scoreboard_y]

# Keep a band beside each register file's pin edge for hold buffers at low density.
# The register files need 50 ps of hold on every input, and the clock offset may fall short.
# The band starts past the row keep-out and the end caps, which must not lie under it.
set hold_band 3.0
set band_offset 1.5
foreach inst [concat $queue_files $scoreboard_files] {
    set box [$inst getBBox]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[um [$box xMax]] + $band_offset}]
    } else {
        set x0 [expr {[um [$box xMin]] - $band_offset - $hold_band}]
    }
    create_blockage -region [list $x0 $y0 [expr {$x0 + $hold_band}] $y1] -max_density 40
}

# Unit regions
# Synthesis names every cell of a unit under its instance, so a region holds the unit's gates
# with its registers. A region keeps other cells out during global placement and is dropped
# before legalization, so the repair buffers of a unit can stand beside its nets.
set halo $::env(MACRO_ROWS_HALO_X)
set street [expr {2 * $row_height}]

# Sum the free room of boxes, less the macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                                 [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
proc free_room {boxes} {
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $::macro_boxes {
            set room [expr {$room - [overlap $box $macro]}]
        }
    }
    return $room
}
proc cells_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
proc unit_region {name members boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    foreach inst $members {
        $region addInst $inst
    }
    set area [cells_area $members]
    set room [free_room $boxes]
    puts [format "floorplan: region %-13s %5d cells, %6.1f um2 in %7.1f um2 of free room (%.0f%%)" \
              $name [llength $members] $area $room [expr {100.0 * $area / max($room, 1.0)}]]
}

# Give each top-level gate that synthesis left between units to the unit of its loads, or else
# of its driver. Registers of the top stay free.
proc unit_of {inst} {
    if {[regexp {^(u_[a-z]+\d?)\.} [$inst getName] -> unit]} {
        return $unit
    }
    return ""
}
set gate_unit [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [unit_of $inst] ne ""} {
        continue
    }
    set load_units {}
    set driver_units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set unit [unit_of [$other getInst]]
            if {$unit eq "" || [$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                lappend load_units $unit
            } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                lappend driver_units $unit
            }
        }
    }
    set load_units [lsort -unique $load_units]
    set driver_units [lsort -unique $driver_units]
    if {[llength $load_units] == 1} {
        dict lappend gate_unit [lindex $load_units 0] $inst
    } elseif {[llength $load_units] == 0 && [llength $driver_units] == 1} {
        dict lappend gate_unit [lindex $driver_units 0] $inst
    }
}
puts "floorplan: [llength [concat {*}[dict values $gate_unit]]] top-level gates given to units"

proc unit_cells {units} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [unit_of $inst] in $units} {
            lappend cells $inst
        }
    }
    foreach unit $units {
        if {[dict exists $::gate_unit $unit]} {
            lappend cells {*}[dict get $::gate_unit $unit]
        }
    }
    return $cells
}

# Rows between the channels and the files, and the strips of the crossbar's input registers
set band_bottom [expr {$channel_top + $halo}]
set band_top [expr {$queue_y - $halo}]
set input_strip [expr {12 * $row_height}]

# Crossbar input registers: the cells that a channel's sector pins drive, in a strip beside those
# pins. Channel 0's strip is the rows under the scoreboard files, and channel 3's lies above it.
set input_cells {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_channel$index]
    set cells {}
    foreach iterm [$inst getITerms] {
        if {![string match sector_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[string match u_crossbar.* [$cell getName]]} {
                dict set cells [$cell getName] $cell
            }
        }
    }
    lassign [dict get $channel_box $index] x0 y0 x1 y1
    if {$index == 0} {
        set strip [list $x0 $band_bottom $x1 [expr {$scoreboard_y - $halo}]]
    } else {
        set strip [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $input_strip}]]
    }
    unit_region crossbar_in$index [dict values $cells] [list $strip]
    set input_cells [concat $input_cells [dict values $cells]]
}

# The grant arbiter takes every channel's credit and grants to every scoreboard, so it stands
# half-way between the credit pins of channels 0 and 3, above the input strips.
set credit_x {}
foreach index {0 1 2 3} {
    foreach iterm [[$block findInst u_channel$index] getITerms] {
        if {[string match sector_credit* [[$iterm getMTerm] getName]]} {
            lappend credit_x [um [[$iterm getBBox] xCenter]]
        }
    }
}
set middle [expr {([tcl::mathfunc::min {*}$credit_x] + [tcl::mathfunc::max {*}$credit_x]) / 2.0}]
set grant_bottom [expr {$band_bottom + $input_strip + $street}]
set grant_top [expr {$grant_bottom + 8.0}]
unit_region grant_arbiter [unit_cells u_grant] [list [list [expr {$middle - 15.0}] $grant_bottom [expr {$middle + 15.0}] $grant_top]]

# Crossbar selects and output registers above the arbiter. The region spans about two partitions,
# because its 2,048 input and output wires overflowed the global route in a region of 60 um.
set crossbar_cells {}
foreach inst [unit_cells u_crossbar] {
    if {$inst ni $input_cells} {
        lappend crossbar_cells $inst
    }
}
unit_region crossbar $crossbar_cells [list [list [expr {$middle - $partition_width}] [expr {$grant_top + $street}] \
                                                [expr {$middle + $partition_width}] $band_top]]

# Place the pins over the macros they serve
source [file join [file dirname [info script]] pins.tcl]
