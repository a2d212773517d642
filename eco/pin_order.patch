--- flow/pin_order.txt
+++ flow/pin_order.txt
@@ -1,15 +1,16 @@
 # edge, span along the edge in um from its south or west end, then the pins in order
 # a bus range runs in the order written, and a braced group is interleaved bit by bit
-# north pins start east of the keep-out, and the west edge is left to the ECO revision
+# north pins start east of the keep-out
 
 north 34 58 scan_en scan_in[0:8] scan_out[0:8]
 north 60 108 ring_clk ring_rst_n ring_in_valid ring_in_frame[0:47] ring_out_valid ring_out_frame[0:47]
 north 112 116 rst_n clk
 north 120 end inst_valid inst_warp[0:3] inst_word[0:63] inst_ready[0:11]
 
+west 2 106 ld_ret_valid ld_ret_ready ld_ret_warp[0:3] ld_ret_reg[0:5] ld_ret_half ld_ret_data[0:511]
+
 east 2 230 {alu_disp_src0[0:127] alu_disp_src1[0:127] alu_disp_src2[0:127]} {alu_disp_src0[128:255] alu_disp_src1[128:255] alu_disp_src2[128:255]} {alu_disp_src0[256:383] alu_disp_src1[256:383] alu_disp_src2[256:383]} {alu_disp_src0[384:511] alu_disp_src1[384:511] alu_disp_src2[384:511]} alu_disp_valid alu_disp_warp[0:3] alu_disp_half alu_disp_inst[0:63]
 east 233 end alu_wb_valid alu_wb_warp[0:3] alu_wb_reg[0:5] alu_wb_half alu_wb_data[0:511]
 
-south 2 72 ld_ret_valid ld_ret_ready ld_ret_warp[0:3] ld_ret_reg[0:5] ld_ret_half ld_ret_data[0:511]
 south 74 214 {lsu_disp_src0[0:127] lsu_disp_src1[0:127]} {lsu_disp_src0[128:255] lsu_disp_src1[128:255]} {lsu_disp_src0[256:383] lsu_disp_src1[256:383]} {lsu_disp_src0[384:511] lsu_disp_src1[384:511]}
 south 216 end lsu_disp_valid lsu_disp_ready lsu_disp_warp[0:3] lsu_disp_half lsu_disp_inst[0:63]
