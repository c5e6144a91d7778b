s/assign committed_gate_enable = ~rst_n | seq_write | data_valid;/assign committed_gate_enable = ~rst_n | data_valid;/
