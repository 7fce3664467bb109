[tasks]
proof
bad_input

[options]
mode prove
multiclock on
timeout 1800
aigsmt z3
bad_input: expect fail

[engines]
abc pdr

[script]
read_slang tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_fit_control.sv tfp_fit_update.sv tfp_fit_update_mutant.sv matrix_capture.sv --top matrix_capture
prep -top matrix_capture
flatten
# Registers without a reset start at zero in both updates, so that the two
# start alike.
zinit -all
# Each multiplier becomes a free value, which only widens what the proof
# covers, since the matrix registers lie ahead of every multiplier.
cutpoint t:$mul
opt -full
stat

[files]
tfp_clock_gate.sv rtl/tfp_clock_gate.sv
sg13g2_slgcp_1.sv formal/sg13g2_slgcp_1.sv
tfp_fit_control.sv rtl/tfp_fit_control.sv
tfp_fit_update.sv rtl/tfp_fit_update.sv
matrix_capture.sv formal/matrix_capture.sv
proof: tfp_fit_update_mutant.sv build/formal/partition_6/mutant.sv
bad_input: tfp_fit_update_mutant.sv build/formal/formal_matrix_gate_enable/mutant.sv
