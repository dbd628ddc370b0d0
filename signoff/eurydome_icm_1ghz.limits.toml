# eurydome_icm at the 1 GHz speed grade: the top around four partitions of that grade, with the core
# clock at 1.0 ns
kind = "block"
kit = "asap7"
cells = 26000                  # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"               # the top routes signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000              # 1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# port budgets keep the share of the period that they have at 900 MHz (400, 555, 500 and 450 ps of
# 1.111 ns), from the mean clock arrival at the port registers
[[timing.port]]
name = ["req_ins_valid", "req_ins_data*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["req_cmp_valid", "req_cmp_data*", "req_evt_valid", "req_evt_data*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["rsp_ins_valid", "rsp_ins_data*", "rsp_cmp_valid", "rsp_cmp_data*", "rsp_evt_valid", "rsp_evt_data*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["exp_valid", "exp_data*"]
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 1.6]          # against ring_clk, which keeps its 250 MHz
output_ns = [0.0, 1.6]

# ready signals and any other port take the tightest budgets above
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_ops_per_kcycle"   # two operations per cycle with keys spread evenly
min = 1990

# the outline of release 1.1
[[goal]]
figure = "die_area_um2"
max = 98000
