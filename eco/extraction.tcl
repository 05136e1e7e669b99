# Extraction of a routed layout with the platform's via resistances, for timing that
# correlates with sign-off. The flow's own extraction gives the vias no resistance and
# the wires about 8% more capacitance than sign-off's extraction reads (run record
# eco-012), which moves hold at the partitions' outputs by up to 7 ps.
#
# Inputs from the environment: LEFS (technology first), DEF, RULES, SPEF (output).

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The platform's via resistances per cut (setRC.tcl gives them in kOhm)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "extraction: wrote $::env(SPEF)"
