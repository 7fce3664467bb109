include = ["signoff/tfp_partition.limits.toml", "signoff/tfp_partition.feed.toml"]
design = "designs/tfp_partition.json"

# clk_smp rises on every second clk_core edge, and the constraints time the two as one clock.
related_clocks = [["clk_core", "clk_smp"]]

[files]
synth = "build/tfp_partition/synth.v"
odb = "build/tfp_partition/eco.odb"
gds = "build/tfp_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tfp_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfp_partition.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# PORT BUDGETS
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.0, 10.5]          # 7.5 ns from the ADC array and 3.0 ns across the top

[[timing.port]]
name = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]          # captured only in shift mode; the lockup latch opens on the falling edge

[[timing.port]]
name = ["cfg_*", "res_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 1.5]           # from the falling edge: the top's lockup latches open on it

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20                    # the top buffers every partition net beside the pin

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each clock's segment of a scan chain, the last one at scan_out"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top, which does the test-mode reset bypass, and the port keeps the test interface alike at both levels"

# FLOORPLAN CHECK
[[fault]]
name = "turned_sram"
build = "IN=build/tfp_partition/place.odb OUT=build/tfp_partition/place.odb openroad -no_splash -exit tests/cases/floorplan_turned_sram.tcl"
command = "DESIGN=tfp_partition START_ODB=build/tfp_partition/pdn.odb scripts/check_floorplan"
says = "FAIL orientation"
needs = ["build/tfp_partition/pdn.odb", "build/tfp_partition/place.odb"]
