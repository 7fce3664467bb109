[tasks]
proof
bad_input

[options]
mode prove
multiclock on
timeout 3600
aigsmt z3
bad_input: expect fail

[engines]
abc pdr

[script]
read_slang tfp_sync.sv tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_bridge.sv tfp_config_port.sv tfp_config_port_mutant.sv bridge_port.sv --top bridge_port -G LANE=3
prep -top bridge_port
flatten
# Registers without a reset start at zero in both ports, so that the two start
# alike.
zinit -all
# The bus data become free values, which only widens what the proof covers.
cutpoint w:u_config_bridge.cfg_wdata
opt -full
stat

[files]
tfp_sync.sv rtl/tfp_sync.sv
tfp_clock_gate.sv rtl/tfp_clock_gate.sv
sg13g2_slgcp_1.sv formal/sg13g2_slgcp_1.sv
tfp_config_bridge.sv rtl/tfp_config_bridge.sv
tfp_config_port.sv rtl/tfp_config_port.sv
bridge_port.sv formal/bridge_port.sv
proof: tfp_config_port_mutant.sv build/formal/top_91/mutant.sv
bad_input: tfp_config_port_mutant.sv build/formal/formal_read_select_stuck/mutant.sv
