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
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3

# M6 at 8.64 um joins the partitions' M5 straps often enough that their own drop stays small.
# The offset brings the last pair to 5.3 um below the core's north edge. With the pairs
# 2.16 um lower, the output buffers there drew their current through 7.5 um of M5.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.673
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0

# M8 and M9 carry no signals, so they take straps of the widest legal 2 um at 10 um.
# Both rails are fed at y = 21.4, 61.4 and 101.4 um, so the M8 offset puts a VSS strap under
# the lower half of each feed and a VDD strap against its upper edge. With each VDD feed
# 2.7 um from the nearest VDD M8 strap, its M9 strap dropped 3 mV over that distance.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 9.32
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the cuts above M6 apart, because the default arrays break the via spacing rules there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Queue file grid
# Each file gets six M5 pairs across its M4 supply pins, M6 over every third pin of the same
# rail, and M7 over every other M5 strap, joined to the top's M8. M6 is the only free
# horizontal layer over a file, so it stays off the other pins.
# M5 stays 0.12 um wide: on wider straps the V4 arrays fill the pin's 96 nm height in M4,
# an even multiple of the minimum width that the DRC deck's M4.W.3 forbids, since the files
# have no layout in the GDS. The offsets are those of the VDD straps.
define_pdn_grid -name queue_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {0.5 0.5 0.5 0.5} -starts_with POWER
add_pdn_stripe -grid queue_files -layer M5 -width 0.12 -spacing 0.402 -pitch 1.045 -offset 1.308 \
    -number_of_straps 6
add_pdn_stripe -grid queue_files -layer M6 -width 0.16 -spacing 0.608 -pitch 4.608 -offset 0.864
add_pdn_stripe -grid queue_files -layer M7 -width 0.288 -spacing 0.232 -pitch 2.09 -offset 2.353 \
    -number_of_straps 3
add_pdn_connect -grid queue_files -layers {M4 M5}
add_pdn_connect -grid queue_files -layers {M5 M6}

# Keep to square cuts between M6 and M7 at the pitch that passed DRC. Under 0.288 um M7,
# pdngen would otherwise place bar cuts, which no run has yet taken through the DRC deck.
add_pdn_connect -grid queue_files -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid queue_files -layers {M7 M8}

# Scoreboard file grid
# The scoreboard files keep the top's M5 and M6, which the routes from the channels to the
# queues cross. With M5 straps of their own, the detailed route left 170 to 280 violations
# beside their pins where it otherwise closed, so they only get an M7 pair onto the top's M6.
define_pdn_grid -name scoreboard_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.0 1.0 1.0 1.0} -starts_with POWER
add_pdn_stripe -grid scoreboard_files -layer M7 -width 0.544 -spacing 0.192 -pitch 8.36 \
    -offset 3.856 -number_of_straps 1
add_pdn_connect -grid scoreboard_files -layers {M4 M5}
add_pdn_connect -grid scoreboard_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid scoreboard_files -layers {M7 M8}

# Join the partitions' M5 straps from the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells read_channel -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}
