# Port buffers free for repair

# Let repair size the port buffers again, and the legalizer move them, now
# that the logic is placed around them. The scan enable tree keeps its
# protection, which marks its output nets too.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set at_port 0
    set tree 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            set at_port 1
        }
        if {[$iterm isOutputSignal] && [$net isDoNotTouch]} {
            set tree 1
        }
    }
    if {$at_port && !$tree} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "port_buffers_release: $released port buffers released"
