# Forcola-FHGW downlink converter, one level

kind = "block"
kit = "asap7"
cells = 113000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# west edge, section and weight streams
[[timing.port]]
name = "sec_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# west edge, instance strap read by the APB target
[[timing.port]]
name = "inst_id*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# east edge, samples to the CPRI mapper
[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# north and south edges, abutted neighbours
[[timing.port]]
name = "n_tim_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "s_tim_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "n_apb_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "s_apb_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# every other port in both modes: clocks, resets, scan
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_symbol_cycles"
max = 52000

[[goal]]
figure = "bench_latency_cycles"
max = 2300

# outline fixed at RTL freeze: 201.036 x 320.362 um, 53% utilization at 1:1.6
[[goal]]
figure = "die_area_um2"
min = 64404
max = 64405
