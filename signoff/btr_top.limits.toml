# Weka-BTR top: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                      # twice the planned 30,000

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% at peak (3% at 1.25 times peak), every rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 4.0     # each SRAM during flush

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "tiles_off"]
period_ns = 0.66667                # 1.5 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func", "tiles_off"]
period_ns = 4.0                    # APB at 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# Bond interface, north edge
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "seed*"
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rmap*"
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sof"
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Core cluster, south edge
[[timing.port]]
name = "irq"
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "psel"
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "penable"
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pwrite"
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "paddr*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pwdata*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "prdata*"
modes = ["func", "tiles_off"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pready"
modes = ["func", "tiles_off"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pslverr"
modes = ["func", "tiles_off"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: 96/R passes of 64 compare and R flush cycles
[[goal]]
figure = "run_cycles_over_target"
value = "bench_run_cycles - 6144 / bench_rows_per_pass - 96"
max = 0

# Stop-on-fail latency from capture pins
[[goal]]
figure = "bench_sof_latency_cycles"
max = 9

# Outline at RTL freeze: 1,065.96 x 113.67 um strip, tiles at 62% utilization and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 121200
