# Picture of the release 1.3 recovery on the routed top: the resized cells, and VSS on M9
# with the straps that the recovery adds over the scoreboard row

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Show the cells alone
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M1 M9}} {
        gui::set_display_controls "Layers/[$layer getName]" visible false
    }
}
foreach control {"Nets/Power" "Nets/Signal" "Nets/Clock" "Instances/Physical/Fill cell" "Misc/Instances/Names"} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Detailed view" visible true

# Read what the recovery resized (it adds no cell)
set added {}
set resized {}
set cells [open $::env(PICTURE_CELLS)]
foreach line [split [read $cells] "\n"] {
    lassign [split $line] kind name
    set name [string map {\\ ""} $name]
    if {$kind eq "added"} {
        dict set added $name 1
    } elseif {$kind eq "resized"} {
        dict set resized $name 1
    }
}
close $cells

# Outline the partitions and files, and mark the new and resized cells
set marked 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$master eq "read_channel"} {
        gui::highlight_inst [$inst getName] 0
        gui::add_label $x $y [$inst getName] center white 14
    } elseif {[string match fakeregfile* $master]} {
        gui::highlight_inst [$inst getName] 1
    } elseif {[dict exists $added $name]} {
        gui::highlight_inst [$inst getName] 2
        incr marked
    } elseif {[dict exists $resized $name]} {
        gui::highlight_inst [$inst getName] 3
        incr marked
    }
}
puts "picture: [dict size $added] added and [dict size $resized] resized cells, $marked marked"
if {[info exists ::env(PICTURE_RUN)]} {
    gui::add_label 380 8 "recovery, run $::env(PICTURE_RUN)" center white 14
}

# Save the whole die
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 0.4 $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"
