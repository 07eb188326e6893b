# dill_det_fast: limits from the specification (130 MHz speed grade)

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # power grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_slew_ns = 0.9              # maximum transition on core nets, production targets

# clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.692              # 130 MHz speed grade
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 12.5               # 80 MHz, asynchronous to clk
uncertainty_ns = [0.06, 0.375]

# clocks: scan shift mode, both clock pins driven at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.375]

# ports: clock drivers
[[timing.port]]
name = ["clk", "sample_clk"]
driver = "sg13g2_buf_8"

# ports: front end, sample clock domain
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 5.6]

# ports: decoder exchange and every other core-clock port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# ports: scan shift, tester budget of a quarter period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ports: drive and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput, from the testbench's workload run
[[goal]]
figure = "bench_pass_cycles"   # FIGURE pass_cycles: longest detector pass, core cycles
max = 640

# The bench states this figure at 115 MHz (the pass interval in cycles);
# at 130 MHz nine passes carry it times 130/115 times 8/9, so 40 here
# means at least 40.19 Mb/s at nine passes.
[[goal]]
figure = "bench_throughput_mbps"   # FIGURE throughput_mbps: coded-bit capacity at eight passes, 115 MHz
min = 40

# outline: the production revision's die, 3,057.60 x 1,912.68 um,
# so that the grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 5848000
max = 5848400
