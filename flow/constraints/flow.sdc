source flow/constraints/func.sdc

# load return and arithmetic dispatch at the ECO revision's budgets
# The base is built to them, so that the revision's moved load-return pins need only new wires and
# buffers. Sign-off and the hand-off views of the base keep func.sdc.
set_input_delay {*}$core_arrival -max 625 [get_ports {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}]
set_output_delay {*}$core_arrival -max 688 [get_ports alu_disp_*]
