kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x64 = 0.8
macro_mw.fakeram7_64x256 = 0.8
macro_mw.fakeram7_256x32 = 0.8

[[timing.clock]]
name = "clk_1g"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["otu_tap_*"]
modes = ["func"]
input_ns = [0.030, 0.400]

[[timing.port]]
name = ["flexo_tap_*"]
modes = ["func"]
input_ns = [0.030, 0.500]

[[timing.port]]
name = ["mgmt_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["div_sync", "rst_n"]
modes = ["func"]
input_ns = [0.030, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_egress_words_per_cycle"
min = 0.9

[[goal]]
figure = "bench_max_eof_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 42400
