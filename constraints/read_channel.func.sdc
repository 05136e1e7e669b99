# Channel partition, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# PHY clocks
create_clock -name dqa_clk -period 1000 [get_ports dqa_clk]
create_clock -name dqb_clk -period 1000 [get_ports dqb_clk]
create_clock -name edc_clk -period 2000 [get_ports edc_clk]
set_clock_uncertainty -setup 30 [get_clocks {dqa_clk dqb_clk}]
set_clock_uncertainty -setup 60 [get_clocks edc_clk]
set_clock_uncertainty -hold 10 [get_clocks {dqa_clk dqb_clk edc_clk}]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Functional mode holds the clock muxes on the PHY clocks
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan_clk low in functional mode
set_case_analysis 0 [get_ports scan_clk]
# Functional mode holds every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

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

# PHY inputs, launched on the falling edge of their own clock
set_input_delay -max 350 -clock_fall {*}[at_mean_arrival dqa_clk] [get_ports {dqa_valid dqa_data[*]}]
set_input_delay -min 40 -clock_fall {*}[at_mean_arrival dqa_clk] [get_ports {dqa_valid dqa_data[*]}]
set_input_delay -max 350 -clock_fall {*}[at_mean_arrival dqb_clk] [get_ports {dqb_valid dqb_data[*]}]
set_input_delay -min 40 -clock_fall {*}[at_mean_arrival dqb_clk] [get_ports {dqb_valid dqb_data[*]}]
set_input_delay -max 350 -clock_fall {*}[at_mean_arrival edc_clk] [get_ports {edc_valid[*] edc_crc[*]}]
set_input_delay -min 40 -clock_fall {*}[at_mean_arrival edc_clk] [get_ports {edc_valid[*] edc_crc[*]}]

# Core inputs from top registers, about 250 um away
set core_inputs [get_ports {core_reset grant_* flush_request status_clear cfg_*}]
set_input_delay -max 250 {*}[at_mean_arrival core_clk] $core_inputs
set_input_delay -min 0 {*}[at_mean_arrival core_clk] $core_inputs

# Credit to the top's grant arbiter, which needs most of the cycle. From channel 3 the credit
# crosses about 350 um of the top to the westmost scoreboard within the same cycle.
set_output_delay -max 600 {*}[at_mean_arrival core_clk] [get_ports {sector_credit[*]}]
set_output_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports {sector_credit[*]}]

# Registered core outputs
set core_outputs [get_ports {sector_valid sector_queue[*] sector_position[*] sector_data[*] verdict_* flush_active
    status_overflow[*] status_missing_crc status_lost_alignment status_phy_reset[*] status_crc_errors[*] status_dropped_words[*]}]
set_output_delay -max 500 {*}[at_mean_arrival core_clk] $core_outputs
set_output_delay -min 0 {*}[at_mean_arrival core_clk] $core_outputs

# Scan ports, each against the clock of its own chain
foreach {chain clock} {0 dqa_clk 1 dqb_clk 2 edc_clk 3 core_clk 4 core_clk 5 core_clk} {
    set_input_delay -max 250 {*}[at_mean_arrival $clock] [get_ports "scan_in\[$chain\]"]
    set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports "scan_in\[$chain\]"]
    set_output_delay -max 500 {*}[at_mean_arrival $clock] [get_ports "scan_out\[$chain\]"]
    set_output_delay -min 0 {*}[at_mean_arrival $clock] [get_ports "scan_out\[$chain\]"]
}

# Asynchronous PHY resets
# The raw pins reach only reset synchronizers, so they get the crossing bound and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {dqa_rst_n dqb_rst_n edc_rst_n}]
set_false_path -hold -from [get_ports {dqa_rst_n dqb_rst_n edc_rst_n}]

# Clock crossings
# Each PHY clock is asynchronous to the core clock. Everything that crosses (synchronizer
# inputs and buffer words read under a synchronized pointer) is bounded at 800 ps, with
# clock latency ignored and no hold check.
foreach phy {dqa_clk dqb_clk edc_clk} {
    # Writer to reader
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $phy] -to [get_clocks core_clk]
    # Reader to writer
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $phy]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks $phy] -to [get_clocks core_clk]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $phy]
}

# Gray pointer buses
# The credit loop that sets the buffer depth counts each pointer bus at 400 ps,
# from its register to the first synchronizer stage on the other side.
set_max_delay 400 -ignore_clock_latency -from [get_pins {u_buffer_*.write_code*/CLK}] -to [get_pins {u_buffer_*.u_write_pointer_sync.stage1*/D}]
# Read pointers back to the writers, bounded alike
set_max_delay 400 -ignore_clock_latency -from [get_pins {u_buffer_*.read_code*/CLK}] -to [get_pins {u_buffer_*.u_read_pointer_sync.stage1*/D}]

