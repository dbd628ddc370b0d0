# icm_shard at the 1 GHz speed grade: the same partition, outline and memories, with the core clock at
# 1.0 ns
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000, the ceiling for synthesis settings

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # partitions route M1 to M6

# 5 and 2 mW at 900 MHz, scaled to 1 GHz and rounded up
[power]
macro_mw = { fakeram_256x128 = 5.56, fakeregfile_64x64 = 2.23 }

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

# the outline of release 1.1, so that the faster partition drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
min = 19500
max = 20100
