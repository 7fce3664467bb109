[tasks]
proof
bad_input

[options]
mode prove
depth 4
timeout 1800
bad_input: expect fail

[engines]
smtbmc z3

[script]
read_slang tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_fit_lane.sv tfp_fit_lane_mutant.sv lane_sum_restart.sv --top lane_sum_restart
prep -top lane_sum_restart
flatten
opt -full
# The two lanes now share every register but the sums. Each multiplier then
# becomes a free value, which only widens what the proof covers.
cutpoint t:$mul
opt_clean
stat

[files]
tfp_clock_gate.sv rtl/tfp_clock_gate.sv
sg13g2_slgcp_1.sv formal/sg13g2_slgcp_1.sv
tfp_fit_lane.sv rtl/tfp_fit_lane.sv
lane_sum_restart.sv formal/lane_sum_restart.sv
proof: tfp_fit_lane_mutant.sv build/formal/partition_96/mutant.sv
bad_input: tfp_fit_lane_mutant.sv build/formal/formal_sum_start/mutant.sv
