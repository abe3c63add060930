# Altmuhl-MF match finder (top level): limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                       # ceiling: twice the planned 35,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop per rail

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0                     # APB at 200 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]     # south edge: inputs 330 ps, outputs 375 ps
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["apb_*"]                    # west edge, 2.5 ns each way
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_steps_per_kcycle"   # tree steps per 1000 core cycles of the slowest partition, throughput workload
min = 400

[[goal]]
figure = "die_area_um2"             # outline: engines at 62% side by side about the spine, 1.5 wide by 1 high (about 703 x 461 um)
max = 330000
