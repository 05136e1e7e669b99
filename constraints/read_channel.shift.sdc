# Channel partition, scan shift mode

# Scan clocks
# The top's clock mux hands the partition scan_clk on its core_clk pin, and the
# partition's own muxes put scan_clk on every PHY clock tree.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk scan_clk}]

# Shift mode selects scan_clk at the PHY clock muxes
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds every scan flop on SI and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# The PHY clocks stand still during shift
set_case_analysis 0 [get_ports {dqa_clk dqb_clk edc_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Ports of the core registers
set core_inputs [get_ports {core_reset grant_* flush_request status_clear cfg_* scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay -max 4000 {*}[at_mean_arrival core_clk] $core_inputs
set_input_delay -min 0 {*}[at_mean_arrival core_clk] $core_inputs
set core_outputs [get_ports {sector_* verdict_* flush_active status_overflow[*] status_missing_crc
    status_lost_alignment status_phy_reset[*] status_crc_errors[*] status_dropped_words[*] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -max 4000 {*}[at_mean_arrival core_clk] $core_outputs
set_output_delay -min 0 {*}[at_mean_arrival core_clk] $core_outputs

# PHY lanes
# The lanes stand still during shift, because the recovered clocks that launch
# them stand still, and every register that they reach takes SI. Timed against
# scan_clk at 0 ns they would ask for hold padding that functional setup on
# the same pins cannot give.
set_case_analysis 0 [get_ports {dqa_valid dqa_data[*] dqb_valid dqb_data[*] edc_valid[*] edc_crc[*]}]

# Ports of the PHY-side registers, now on scan_clk
set phy_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay -max 4000 {*}[at_mean_arrival scan_clk] $phy_inputs
set_input_delay -min 0 {*}[at_mean_arrival scan_clk] $phy_inputs
set phy_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -max 4000 {*}[at_mean_arrival scan_clk] $phy_outputs
set_output_delay -min 0 {*}[at_mean_arrival scan_clk] $phy_outputs

# Asynchronous PHY resets
# The raw pins reach only reset synchronizers, so they get the crossing bound and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {dqa_rst_n dqb_rst_n edc_rst_n}]
set_false_path -hold -from [get_ports {dqa_rst_n dqb_rst_n edc_rst_n}]

# Clock crossings
# The partition sees scan_clk and core_clk on separate trees, so the buffer
# crossings keep their functional bounds, with no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
# Reader to writer
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
# No hold check between the two trees
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
# No hold check between the two trees
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]

# Gray pointer buses
# The pointer buses keep their functional bound of 400 ps in this mode too.
set_max_delay 400 -ignore_clock_latency -from [get_pins {u_buffer_*.write_code*/CLK}] -to [get_pins {u_buffer_*.u_write_pointer_sync.stage1*/D}]
# Read pointers back to the writers, bounded alike
set_max_delay 400 -ignore_clock_latency -from [get_pins {u_buffer_*.read_code*/CLK}] -to [get_pins {u_buffer_*.u_read_pointer_sync.stage1*/D}]
