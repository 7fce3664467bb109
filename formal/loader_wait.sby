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
read_slang tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_port.sv loader_wait.sv --top loader_wait
prep -top loader_wait
flatten
zinit -all
opt -full
stat

[files]
tfp_clock_gate.sv rtl/tfp_clock_gate.sv
sg13g2_slgcp_1.sv formal/sg13g2_slgcp_1.sv
loader_wait.sv formal/loader_wait.sv
proof: tfp_config_port.sv rtl/tfp_config_port.sv
bad_input: tfp_config_port.sv build/formal/formal_loader_pending_one_cycle/mutant.sv
