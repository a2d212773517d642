--- flow/constraints/func.sdc
+++ flow/constraints/func.sdc
@@ -48,11 +48,11 @@
 # arithmetic writeback and dispatch
 set_input_delay {*}$core_arrival -max 500 [get_ports alu_wb_*]
 set_input_delay {*}$core_arrival -min 0 [get_ports alu_wb_*]
-set_output_delay {*}$core_arrival -max 562 [get_ports alu_disp_*]
+set_output_delay {*}$core_arrival -max 688 [get_ports alu_disp_*]
 set_output_delay {*}$core_arrival -min 0 [get_ports alu_disp_*]
 
 # load return
-set_input_delay {*}$core_arrival -max 500 [get_ports {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}]
+set_input_delay {*}$core_arrival -max 625 [get_ports {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}]
 set_input_delay {*}$core_arrival -min 0 [get_ports {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}]
 set_output_delay {*}$core_arrival -max 562 [get_ports ld_ret_ready]
 set_output_delay {*}$core_arrival -min 0 [get_ports ld_ret_ready]
