# Requirements of one fit partition (four channels), hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"
cells = 29000                   # twice the planned 14,500 cells

[limits]
ir_drop_pct = 1.5               # half of the 3% rail budget; the top holds the other half

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333               # 120 MHz
uncertainty_ns = [0.05, 0.25]   # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 16.666              # 60 MHz, clk_core divided by two in the top
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0                # scan shift at 25 MHz on every domain
uncertainty_ns = [0.05, 1.2]

# THROUGHPUT
[[goal]]
figure = "bench_fit_cycles"     # core cycles per fit in one partition, sustained
max = 128

# OUTLINE
[[goal]]
figure = "die_area_um2"         # 1,257.6 x 1,077.30 um at 52% starting utilization, at RTL freeze
max = 1360000
