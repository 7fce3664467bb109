[tasks]
proof_0 proof lane_0
proof_1 proof lane_1
proof_2 proof lane_2
proof_3 proof lane_3
bad_input_0 bad_input lane_0
bad_input_1 bad_input lane_1
bad_input_2 bad_input lane_2
bad_input_3 bad_input lane_3

[options]
mode prove
multiclock on
timeout 3600
aigsmt z3
bad_input: expect fail

[engines]
abc pdr

[script]
# Each task holds one partition's port where the top connects it, on its
# own lane of cfg_valid and cfg_wdata, with the other three answers free.
lane_0: read_slang tfp_sync.sv tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_bridge.sv tfp_config_port.sv tfp_config_port_mutant.sv bridge_port.sv --top bridge_port -G LANE=0
lane_1: read_slang tfp_sync.sv tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_bridge.sv tfp_config_port.sv tfp_config_port_mutant.sv bridge_port.sv --top bridge_port -G LANE=1
lane_2: read_slang tfp_sync.sv tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_bridge.sv tfp_config_port.sv tfp_config_port_mutant.sv bridge_port.sv --top bridge_port -G LANE=2
lane_3: read_slang tfp_sync.sv tfp_clock_gate.sv sg13g2_slgcp_1.sv tfp_config_bridge.sv tfp_config_port.sv tfp_config_port_mutant.sv bridge_port.sv --top bridge_port -G LANE=3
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
proof: tfp_config_port_mutant.sv build/formal/partition_99/mutant.sv
bad_input: tfp_config_port_mutant.sv build/formal/formal_pretrigger_on_channel_write/mutant.sv
