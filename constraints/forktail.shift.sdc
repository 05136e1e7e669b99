# Forktail top, scan shift mode

# Scan clock
# test_mode selects scan_clk at every clock root. The partitions' timing views time their inputs
# against their own clock pins only, so the functional clock ports are given scan_clk too.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk ch*_dqa_clk ch*_dqb_clk ch*_edc_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold test_mode at 1, so that every clock mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en at 1, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Derate every cell and net by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every timed port
set timed_inputs [get_ports {ch*_dqa_valid ch*_dqa_data[*] ch*_dqb_valid ch*_dqb_data[*] ch*_edc_valid[*] ch*_edc_crc[*]
                             sched_req_valid[*] sched_req_kind[*] sched_req_tag[*] sched_req_addr[*]
                             sched_req_queue[*] sched_req_retry[*] sched_rsp_ready cons_ready[*] scan_in[*]}]
set_input_delay {*}$scan_outside -max 4000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Asynchronous resets
set resets [get_ports {core_rst_n ch*_dqa_rst_n ch*_dqb_rst_n ch*_edc_rst_n}]

# Bound each reset to 800 ps, because it is synchronized in every domain that reads it
set_max_delay 800 -ignore_clock_latency -from $resets

# Skip hold on the resets, because their synchronizers take them at any phase
set_false_path -hold -from $resets
