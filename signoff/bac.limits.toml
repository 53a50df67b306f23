# saddleback-bac, flat block on asap7
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# clock pins
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# west: admission
[[timing.port]]
name = "adm_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# east: releases
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# north: pfc
[[timing.port]]
name = "pfc_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# south: ahb on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# one counter update per cycle, from the workload run
[[goal]]
figure = "bench_update_rate_pct"
min = 100.0

# decision within six cycles
[[goal]]
figure = "bench_decision_latency_cycles"
max = 6

# the 18 macros: 8 x 280.896 + 6 x 234.08 + 4 x 351.12 um2
[[goal]]
figure = "macro_area_um2"
min = 5050.0
max = 5062.0

# outline at RTL freeze: 52% starting utilisation gives a 119.016 x 178.524 um die (3:2, west edge long)
[[goal]]
figure = "die_area_um2"
min = 21030.0
max = 21460.0
