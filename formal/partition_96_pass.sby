[tasks]
proof
bad_input

[options]
mode prove
timeout 1800
aigsmt z3
bad_input: expect fail

[engines]
abc pdr

[script]
read_slang tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_fit_control.sv tfp_fit_update.sv pass_contiguous.sv --top pass_contiguous
prep -top pass_contiguous
flatten
opt -full
# Each multiplier becomes a free value, which only widens what the proof covers.
cutpoint t:$mul
opt_clean
stat

[files]
tfp_clock_gate.sv rtl/tfp_clock_gate.sv
sg13g2_slgcp_1.sv formal/sg13g2_slgcp_1.sv
tfp_fit_update.sv rtl/tfp_fit_update.sv
pass_contiguous.sv formal/pass_contiguous.sv
proof: tfp_fit_control.sv rtl/tfp_fit_control.sv
bad_input: tfp_fit_control.sv build/formal/formal_update_after_load/mutant.sv
