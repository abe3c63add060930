# Altmuhl-MF match-finder engine (hardened partition): limits from the specification
kind = "block"
kit = "asap7"
cells = 120000                      # ceiling: twice the planned 60,000 cells of one partition

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% static drop per rail

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[[goal]]
figure = "bench_steps_per_kcycle"   # tree steps per 1000 core cycles of the slowest partition, throughput workload
min = 400

[[goal]]
figure = "die_area_um2"             # outline at 62%: 18 macros (25,281 um2) and 13,263 um2 of cells, over 0.62
max = 62200
