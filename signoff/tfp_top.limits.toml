# Requirements of the block: the top level with its four fit partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                   # twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5               # half of the 3% rail budget; each partition holds the other half

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"  # grid on TopMetal1 and TopMetal2

[timing]
max_delay_ns = 8.333            # crossings between unrelated clocks settle within one clk_core period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333               # 120 MHz
uncertainty_ns = [0.05, 0.25]   # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 16.666              # clk_core divided by two, edges aligned
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 16.666              # clk_smp forwarded to the ADC array
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 40.0                # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 10.0                # 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0                # scan shift at 25 MHz on every domain
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.2, 7.5]           # launched by the ADC array on clk_adc

[[timing.port]]
name = "ro_ready"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 4.2]           # from a distant pad

# THROUGHPUT
[[goal]]
figure = "bench_fit_cycles"     # core cycles per fit in each partition, sustained
max = 128

# OUTLINE
[[goal]]
figure = "die_area_um2"         # bounding box of the L, 4,004.16 x 2,188.62 um, at RTL freeze
max = 8800000
