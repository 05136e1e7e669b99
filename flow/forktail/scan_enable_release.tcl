# Scan enable tree handed to repair

# Free scan_en, which the functional constraints hold at 0, so that the design repair sees
# the slew and load of the scan enable tree. Sign-off's modes hold it at 0 or 1 again.
unset_case_analysis [get_ports scan_en]

# Release the tree that the scan stitch built, which it held through the placer's buffer removal
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 0
            }
        }
        incr released
    }
}
puts "scan_enable_release: $released scan enable buffers handed to repair"
