# ldm.limits.toml: Glenboro-LDM sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power only

[power]
macro_mw.fakeram7_2048x39 = 3.5      # symbol buffer at full load (estimate)
macro_mw.fakeram7_256x256 = 8.0      # work buffer at full load (estimate)

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput
[[goal]]
figure = "layer_cycles_over_bound"   # 1,920-point layer symbol within 11,600/P + 200 cycles
value = "bench_layer_cycles - 11600 / bench_points_per_cycle - 200"
max = 0

[[goal]]
figure = "bench_symbol_cycles"       # four 1,920-point layers within one symbol
max = 40000

# outline, fixed at RTL freeze from 48% starting utilization: die 280.10 x 362.88 um
[[goal]]
figure = "die_area_um2"
max = 101650
