include = ["signoff/tfp_top.limits.toml", "signoff/tfp_top.feed.toml"]
design = "designs/tfp_top.json"

[files]
synth = "build/tfp_top/synth.v"
odb = "build/tfp_top/patch.odb"
gds = "build/tfp_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfp_top.shift.sdc"]

# LAYOUT DECKS
# The kit's extra rules are left out at the top, as a release leaves them out over
# 10,000 cells. On the top's flat GDS each of their six decks ran 1.5 to 2.7 hours on
# one thread, and one grew past 20 GB and was stopped by the out-of-memory killer
# (run top-signoff-3). The partition's runs keep them.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "tfp_partition"
lef = "build/tfp_partition/views/tfp_partition.lef"
gds = "build/tfp_partition/final.gds"
lib = { slow = "build/tfp_partition/views/tfp_partition_slow.lib", typical = "build/tfp_partition/views/tfp_partition_typ.lib", fast = "build/tfp_partition/views/tfp_partition_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]           # unused in functional mode; shift mode times it on clk_scan

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]          # captured only in shift mode; the lockup latch opens on the falling edge

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]          # 40% of the test period for the tester on each side
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30                    # about 150 um of route and one buffer input

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n", "rst_ro_n"]
modes = ["func"]
reason = "each reset pin asserts at any time and is released through its own domain's tfp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.write_gray", "u_event_fifo.release_gray", "u_event_fifo.written_gray", "u_event_fifo.delivered_gray", "u_event_fifo.write_pointer[8]"]
reason = "Gray-coded FIFO pointers, which change one bit per step; the top bit of a Gray count equals that of its binary count, and synthesis keeps one register for both (write_pointer[8])"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_config_bridge.acknowledge", "u_event_fifo.ro_lost_toggle", "u_apb_regs.ro_lost_acknowledge"]
reason = "request and acknowledge levels of the configuration bridge and of the lost-event count's handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset_sync.stage2", "u_clock_reset.u_apb_reset_sync.stage2", "u_clock_reset.u_ro_reset_sync.stage2"]
reason = "each domain's synchronized reset, which the other domains see as a level to abandon transfers and clear their side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.channel_enable", "u_apb_regs.pretrigger", "u_apb_regs.overlap_enable", "u_apb_regs.baseline", "u_apb_regs.threshold", "u_apb_regs.rearm", "u_apb_regs.gain", "u_apb_regs.energy_offset", "u_apb_regs.time_offset", "u_apb_regs.walk", "u_apb_regs.load_word", "u_apb_regs.load_matrix", "u_apb_regs.load_partition", "u_apb_regs.load_data"]
reason = "the register image and loader request, held by the APB side while the bridge request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.response_data", "u_config_bridge.response_error"]
reason = "the bridge's answer, held while acknowledge is high and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.ro_lost_held"]
reason = "the readout domain's lost-event count, held from its toggle until the acknowledge returns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, through each partition from its scan_in to its scan_out pins, and the RTL ties scan_out and the partitions' scan_in low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each clock's segment of a scan chain, ahead of each partition's scan input"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "APB4 protection bits and the byte offset within a word, which the register map ignores"
