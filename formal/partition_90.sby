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
read_slang tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_port.sv tfp_config_port_mutant.sv loader_address.sv --top loader_address
prep -top loader_address
flatten
# Registers without a reset start at zero in both ports, so that the two start
# alike.
zinit -all
opt -full
stat

[files]
tfp_clock_gate.sv rtl/tfp_clock_gate.sv
sg13g2_slgcp_1.sv formal/sg13g2_slgcp_1.sv
tfp_config_port.sv rtl/tfp_config_port.sv
loader_address.sv formal/loader_address.sv
proof: tfp_config_port_mutant.sv build/formal/partition_90/mutant.sv
bad_input: tfp_config_port_mutant.sv build/formal/formal_matrix_address_bits/mutant.sv
