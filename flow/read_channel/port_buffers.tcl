# Port buffers inside the regions

set block [ord::get_db_block]
set core [$block getCoreArea]

# Buffer every port here rather than in the stock step, so that each buffer
# can join a region before global placement. A buffer left out of the
# regions lands beyond the writer or core band, and its port wire then
# crosses that band twice.
set_dont_use $::env(DONT_USE_CELLS)
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend buffers $inst
    }
}

# Put each buffer in the group of the region that its pin faces, and keep it
# through the stock step's buffer removal
proc facing_group {block core bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}
set placed {}
foreach buffer $buffers {
    set group NULL
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set group [facing_group $block $core $bterm]
        }
    }
    if {$group ne "NULL"} {
        $group addInst $buffer
        dict incr placed [$group getName]
    }
    $buffer setDoNotTouch 1
}
dict for {name count} $placed {
    puts "port_buffers: $count port buffers in $name"
}
puts "port_buffers: [llength $buffers] port buffers, [tcl::mathop::+ 0 {*}[dict values $placed]] of them in regions"

# Hold each buffer just inside the core beneath its pin through global
# placement, so that the placer draws the logic toward the pin and the port
# wire stays a stub. Left to the placer, north buffers stood up to 37 um from
# their pins, and their port wires ran sideways along the top rows, where the
# pins leave the least room.
set row [[[lindex [$block getRows] 0] getSite] getHeight]
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getBTerms]]} {
            continue
        }
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
        set y [expr {[$box yMin] <= [$core yMin] ? [$core yMin] : [$core yMax] - $row}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
    }
}
puts "port_buffers: port buffers held beneath their pins"
