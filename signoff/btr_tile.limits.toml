# Weka-BTR tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 68000                      # twice the planned 34,000 at R = 32

[limits]
ir_drop_pct = 0.6                  # tile share of 2.4% at peak (3% at 1.25 times peak)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.66667                # 1.5 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 120 x 53.46 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 6420
