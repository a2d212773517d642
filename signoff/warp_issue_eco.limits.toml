# budgets of the ECO revision, which tighten the base's catch-all in func
[[timing.port]]
name = ["ld_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["alu_disp_*"]
modes = ["func"]
output_ns = [0.0, 0.688]
