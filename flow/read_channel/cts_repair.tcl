# Timing repair behind the clock tree

set block [ord::get_db_block]

# Put each buffer or inverter whose loads all lie in one region into that
# region's group, at the centre of its loads. The tree builder and repair add
# theirs without a group, and the legalizer then lines them up beyond the
# region's edge, or along its first row once they join, away from their loads
# and on one supply rail.
proc join_load_group {block} {
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set groups [dict create]
            set xs {}
            set ys {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]]} {
                    dict set groups NULL 1
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        dict set groups [[$load getInst] getGroup] 1
                        lassign [[$load getInst] getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            set group [lindex [dict keys $groups] 0]
            if {[dict size $groups] == 1 && $group ne "NULL"} {
                $group addInst $inst
                $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                incr joined
                set changed 1
            }
        }
    }
    return $joined
}

# Buffer each clock port that still meets logic directly. Port buffering
# leaves clock inputs out, and the tree builder adds no root buffer where a
# port drives its clock multiplexer alone.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            continue
        }
        set direct 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {$direct} {
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
                -buffer_name ${port}_buffer -net_name ${port}_buffered]
            set_dont_touch $buffer
            puts "cts_repair: buffered clock port $port"
        }
    }
}

puts "cts_repair: [join_load_group $block] clock tree cells join the regions of their loads"
detailed_placement

# Find the registers that capture the lane groups straight from their pins,
# through buffers only
proc capture_registers {block ports} {
    set found {}
    foreach port $ports {
        set pending [list [[$block findBTerm $port] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    dict set found [$inst getName] $inst
                } elseif {[string match BUF* [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    dict values $found
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^dq[ab]_(data\[[0-9]+\]|valid)$} [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
set registers [capture_registers $block $ports]
puts "cts_repair: [llength $ports] lane group pins capture in [llength $registers] registers"

# Clock the capture registers one buffer later than the rest of their tree.
# Their budget counts from the mean arrival, but it is launched on the
# falling edge with the late derate against a rising edge with the early one,
# which costs about 30 ps at the slow corner. Sign-off allows a port register
# 50 ps from the mean.
set delay_cell BUFx4f_ASAP7_75t_R
set leaves {}
foreach inst $registers {
    set pin [$inst findITerm CLK]
    dict lappend leaves [[$pin getNet] getName] "[$inst getName]/CLK"
}
set count 0
dict for {net pins} $leaves {
    set cell [insert_buffer -buffer_cell $delay_cell -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name capture_delay_$count -net_name capture_clock_$count]
    set_dont_touch $cell
    incr count
}
puts "cts_repair: $count $delay_cell delay cells on the capture registers' leaves"
detailed_placement

# Read the constraints again now that the tree stands, so that every port
# budget counts from the mean clock arrival at the registers
set ::clock_tree_built 1
puts "cts_repair: reading $::env(CHANNEL_CONSTRAINTS) with the tree built"
read_sdc $::env(CHANNEL_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at the slow and fast corners
puts "cts_repair: repairing setup and hold"
repair_timing_helper
puts "cts_repair: [join_load_group $block] repair cells join the regions of their loads"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report what the repair left
report_worst_slack -max
report_worst_slack -min
report_tns
