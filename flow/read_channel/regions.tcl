# Channel placement regions

namespace eval regions {}
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
set right [$core xMax]
set top [$core yMax]

# Collect each PHY writer's registers and clock gates
proc regions::registers_of {clock} {
    lmap inst [all_registers -clock $clock] {sta::sta_to_db_inst $inst}
}
set writers [dict create \
    dqa_clk [regions::registers_of dqa_clk] \
    edc_clk [regions::registers_of edc_clk] \
    dqb_clk [regions::registers_of dqb_clk]]
set gates {dqa_clk u_buffer_a.* edc_clk u_buffer_edc.* dqb_clk u_buffer_b.*}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    dict for {clock pattern} $gates {
        if {[string match $pattern [$inst getName]]} {
            dict lappend writers $clock $inst
        }
    }
}

# Add each writer's own logic, the cones in front of its registers and clock
# gates back to the next register or port, so that the write decode, the full
# check and the clock multiplexer sit beside what they drive rather than
# beyond the region's edge
proc regions::write_logic {insts taken} {
    set found {}
    set pending $insts
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$input getNet] getITerms] {
                set cell [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $taken $cell] || [[$cell getMaster] isSequential]} {
                    continue
                }
                dict set taken $cell 1
                lappend found $cell
                lappend pending $cell
            }
        }
    }
    return $found
}
set taken [dict create]
dict for {clock insts} $writers {
    foreach inst $insts {
        dict set taken $inst 1
    }
}
dict for {clock insts} $writers {
    set logic [regions::write_logic $insts $taken]
    foreach inst $logic {
        dict set taken $inst 1
    }
    dict lappend writers $clock {*}$logic
    puts "regions: $clock write logic, [llength $logic] cells"
}

# Add each buffer's read multiplexer, the logic that its storage words feed up
# to the next register, so that only the selected word leaves the region
proc regions::read_logic {words} {
    set seen [dict create]
    foreach inst $words {
        dict set seen $inst 1
    }
    set found {}
    set pending $words
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set cell [$load getInst]
                if {[dict exists $seen $cell] || [[$cell getMaster] isSequential] || [string match ICG* [[$cell getMaster] getName]]} {
                    continue
                }
                dict set seen $cell 1
                lappend found $cell
                lappend pending $cell
            }
        }
    }
    return $found
}
dict for {clock insts} $writers {
    set words [lmap inst $insts {expr {[string match *.g_entry* [$inst getName]] ? $inst : [continue]}}]
    set logic [regions::read_logic $words]
    dict lappend writers $clock {*}$logic
    puts "regions: $clock read multiplexer, [llength $logic] cells"
}

# Each region holds its writer at this density and leaves the rest of the
# core to the logic between them. The scan hold buffers, the port buffers, the
# scan enable buffers and the clock tree join the regions later, and bring
# them to about 0.74 once routed.
set density 0.6
set row [[[lindex [$block getRows] 0] getSite] getHeight]
proc regions::area_of {insts} {
    tcl::mathop::+ 0.0 {*}[lmap inst $insts {expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}}]
}
proc regions::create {block name insts box} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Share the south edge out by each writer's area, west to east A, EDC, B, so
# that each buffer sits under its own pins
set areas [dict map {clock insts} $writers {regions::area_of $insts}]
set total [tcl::mathop::+ {*}[dict values $areas]]
set x $left
dict for {clock insts} $writers {
    set width [expr {int(($right - $left) * [dict get $areas $clock] / $total)}]
    set height [expr {$row * int(ceil([dict get $areas $clock] / $density / $width / $row))}]
    regions::create $block south_$clock $insts [list $x $bottom [expr {$x + $width}] [expr {$bottom + $height}]]
    puts [format "regions: %s writer, %d cells, %.1f%% of the width, %.1f%% of the height" \
        $clock [llength $insts] [expr {100.0 * $width / ($right - $left)}] [expr {100.0 * $height / ($top - $bottom)}]]
    set x [expr {$x + $width}]
}

# The read side, CRC checker, tracker, status and output registers get no
# region. The writer regions leave them the north half, along the north pins.
# Fenced on their own, the core registers pulled their logic against the
# fence, and every register's wires crossed one row of routing cells there,
# which overflowed.
