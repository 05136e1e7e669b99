# Forktail top, functional mode

set channels {0 1 2 3}

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Recovered PHY clocks
foreach channel $channels {
    create_clock -name ch${channel}_dqa_clk -period 1000 [get_ports ch${channel}_dqa_clk]
    create_clock -name ch${channel}_dqb_clk -period 1000 [get_ports ch${channel}_dqb_clk]
    create_clock -name ch${channel}_edc_clk -period 2000 [get_ports ch${channel}_edc_clk]
    set_clock_uncertainty -setup 30 [get_clocks [list ch${channel}_dqa_clk ch${channel}_dqb_clk]]
    set_clock_uncertainty -setup 60 [get_clocks ch${channel}_edc_clk]
    set_clock_uncertainty -hold 10 [get_clocks [list ch${channel}_dqa_clk ch${channel}_dqb_clk ch${channel}_edc_clk]]
}

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold test_mode at 0, so that every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low, as the tester does in this mode
set_case_analysis 0 [get_ports scan_clk]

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
set core_outside [at_mean_arrival core_clk]

# PHY inputs
# The PHY launches on the falling edge of the forwarded clock, so the window counts from that edge at the pin.
foreach channel $channels {
    foreach half {dqa dqb} {
        set data [get_ports [list ch${channel}_${half}_valid ch${channel}_${half}_data[*]]]
        set_input_delay -clock ch${channel}_${half}_clk -clock_fall -max 350 $data
        set_input_delay -clock ch${channel}_${half}_clk -clock_fall -min 40 $data
    }
    set crc [get_ports [list ch${channel}_edc_valid[*] ch${channel}_edc_crc[*]]]
    set_input_delay -clock ch${channel}_edc_clk -clock_fall -max 350 $crc
    set_input_delay -clock ch${channel}_edc_clk -clock_fall -min 40 $crc
}

# Scheduler interface
set scheduler_inputs [get_ports {sched_req_valid[*] sched_req_kind[*] sched_req_tag[*] sched_req_addr[*]
                                 sched_req_queue[*] sched_req_retry[*] sched_rsp_ready}]
set scheduler_outputs [get_ports {sched_req_ready[*] sched_rsp_valid sched_rsp_kind[*] sched_rsp_channel[*]
                                  sched_rsp_tag[*] sched_rsp_addr[*] sched_rsp_queue[*] sched_rsp_retry[*]}]
set_input_delay {*}$core_outside -max 450 $scheduler_inputs
set_input_delay {*}$core_outside -min 0 $scheduler_inputs
set_output_delay {*}$core_outside -max 450 $scheduler_outputs
set_output_delay {*}$core_outside -min 0 $scheduler_outputs

# Consumer read ports
set consumer_inputs [get_ports {cons_ready[*]}]
set consumer_outputs [get_ports {cons_valid[*] cons_data[*] cons_tag[*] cons_poison[*]}]
set_input_delay {*}$core_outside -max 500 $consumer_inputs
set_input_delay {*}$core_outside -min 0 $consumer_inputs
set_output_delay {*}$core_outside -max 500 $consumer_outputs
set_output_delay {*}$core_outside -min 0 $consumer_outputs

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Bound the scan inputs to 800 ps like asynchronous pins, because no functional data passes them in this mode
set_max_delay 800 -ignore_clock_latency -from $scan_inputs

# Bound the scan outputs to 800 ps for the same reason
set_max_delay 800 -ignore_clock_latency -to $scan_outputs

# Skip hold on the scan inputs, because shift mode times them against scan_clk
set_false_path -hold -from $scan_inputs

# Skip hold on the scan outputs, because shift mode times them against scan_clk
set_false_path -hold -to $scan_outputs

# Asynchronous resets
set resets [get_ports {core_rst_n ch*_dqa_rst_n ch*_dqb_rst_n ch*_edc_rst_n}]

# Bound each reset to 800 ps, because it is synchronized in every domain that reads it
set_max_delay 800 -ignore_clock_latency -from $resets

# Skip hold on the resets, because their synchronizers take them at any phase
set_false_path -hold -from $resets
