kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["phy_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_256x32 = 2.0
fakeram7_64x256 = 2.0
fakeram_256x64 = 2.0

[[goal]]
figure = "bench_tx_gbps"
min = 256

[[goal]]
figure = "bench_rx_gbps"
min = 256

[[goal]]
figure = "bench_max_timeout_cycles"
max = 12

# Workload with every destination active and the far end at the round-trip bound derived for 64 destinations
[[goal]]
figure = "bench_round_trip_ns"
min = 1232

[[goal]]
figure = "bench_round_trip_tx_gbps"
min = 256

[[goal]]
figure = "bench_round_trip_rx_gbps"
min = 256
