# Outline picture of the routed top

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Show the cells alone: no wires, no grid and no filler
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M1"} {
        gui::set_display_controls "Layers/[$layer getName]" visible false
    }
}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Misc/Instances/Names"} {
    gui::set_display_controls $control visible false
}

# Draw cells smaller than a pixel too, so that the rows show where the logic stands
gui::set_display_controls "Misc/Detailed view" visible true

proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Outline and name the partitions and register files
set partitions 0
set files 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [centre [$inst getBBox]] x y
    if {$master eq "read_channel"} {
        gui::highlight_inst $name 0
        gui::add_label $x $y $name center white 14
        incr partitions
    } elseif {[string match fakeregfile* $master]} {
        gui::highlight_inst $name 1

        # Stagger the queue files' labels, because the files stand in abutting pairs
        if {[regexp {u_queue(\d+)\.u_regfile(\d+)} $name -> queue file]} {
            set label "q$queue.$file"
            set y [expr {$y + ($file % 2 ? -5.0 : 5.0)}]
        } elseif {[regexp {u_scoreboard(\d+)} $name -> channel]} {
            set label "sb$channel"
        } else {
            set label $name
        }
        gui::add_label $x $y $label center white 8
        incr files
    }
}
puts "picture: $partitions partitions and $files register files outlined"

# Name the fenced regions
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lassign [centre $box] x y
        gui::add_label $x $y [string map {_ " "} [$region getName]] center white 11
    }
}

# Put the run's name in the notch, between its inner corner and the die corner it cuts away
set die [$block getDieArea]
set die_corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
}
set run_place [list [expr {[$die xMin] / $dbu + 40}] [expr {[$die yMin] / $dbu + 4}]]
foreach corner $die_corners {
    if {$corner in $outline} {
        continue
    }
    foreach point $outline {
        lassign $point point_x point_y
        if {$point_x > [$die xMin] && $point_x < [$die xMax] && $point_y > [$die yMin] && $point_y < [$die yMax]} {
            set run_place [list [expr {($point_x + [lindex $corner 0]) / 2.0 / $dbu}] [expr {($point_y + [lindex $corner 1]) / 2.0 / $dbu}]]
        }
    }
}
if {[info exists ::env(PICTURE_RUN)]} {
    gui::add_label {*}$run_place "[$block getName], run $::env(PICTURE_RUN)" center white 14
}

# Save the whole die. At 0.4 um a pixel the file stays under about 300 KB.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.4}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $resolution $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"
