# Port register edits of the top

# Each register that offers a transfer at the ports (sched_req_ready, sched_rsp_valid and
# cons_valid) also clears on the stage before the core reset. Its next state is the old one
# ANDed with that stage's inverted output, which the stage's flop already gives, so every old
# cone stays as it is.
set port_registers {
    {u_intake.lanes[0].u_skid.in_ready$_DFF_P_}
    {u_intake.lanes[1].u_skid.in_ready$_DFF_P_}
    {u_intake.lanes[2].u_skid.in_ready$_DFF_P_}
    {u_intake.lanes[3].u_skid.in_ready$_DFF_P_}
    {u_response.sched_rsp_valid$_DFF_P_}
    {u_queue0.u_output_stage.head_valid$_SDFFE_PP0P_}
    {u_queue1.u_output_stage.head_valid$_SDFFE_PP0P_}
    {u_queue2.u_output_stage.head_valid$_SDFFE_PP0P_}
    {u_queue3.u_output_stage.head_valid$_SDFFE_PP0P_}
}

# Take the stage behind a buffer of its own
set stage_clear [eco::pin_net {reset_stage$_DFF_P_} QN]

# Put a gate in front of each data input, beside its register, because the old next state
# arrives late in the cycle and its wire to the register must not grow
set index 0
foreach name $port_registers {
    set register [eco::find_inst $name]
    set data [$register findITerm D]
    set next_state [$data getNet]
    $data disconnect
    eco::add_gate fix_$index AND2x2_ASAP7_75t_R $name
    eco::connect fix_$index A $next_state
    eco::connect fix_$index B $stage_clear
    eco::connect fix_$index Y [eco::new_net fix_net_$index]
    $data connect [eco::new_net fix_net_$index]
    dict set eco::fixed fix_$index [eco::centre $register]
    incr index
}
puts "eco: $index port registers gated by the stage before the core reset"
