# Top clock tree preparation

set block [ord::get_db_block]

# Price clock wires as M5, because the platform's estimate of about 51 ohm/um is
# almost three times what the tree gets there
set_wire_rc -clock -layer M5

# Find the core clock root, the clock mux output that reaches every partition
set root_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "read_channel"} {
        set root_net [[$inst findITerm core_clk] getNet]
        break
    }
}
if {$root_net eq "" || $root_net eq "NULL"} {
    error "clock_prepare: no core clock net at the partitions"
}

# Take the register files' and partitions' clock pins off the tree until it stands.
# The tree builder would otherwise clock them with the registers, while they must be
# reached about 100 ps ahead of them, and it traces through any buffer left between.
set ::forktail_macro_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "read_channel" || [string match fakeregfile_* $master]} {
        lappend ::forktail_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
set ::forktail_root_net [$root_net getName]
puts "clock_prepare: [llength $::forktail_macro_pins] macro clock pins taken off [$root_net getName]"
