# Forktail top power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid and the straps up to M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 at 4.32 um puts at least one pair of straps across every 8.36 um register file.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3

# M6 at 8.64 um joins the partitions' M5 straps often enough that their own drop stays small.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0

# M8 and M9 carry no signals, so they take straps of the widest legal 2 um at 10 um. With 1.6 um
# at 20 um the top dropped 3.4% by the west register files, which draw the most current per area.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the cuts above M6 apart, because the default arrays break the via spacing rules there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the register files' M4 stripes from the M5 straps
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}

# Join the partitions' M5 straps from the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells read_channel -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}
