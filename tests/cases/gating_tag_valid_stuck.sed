s/assign tag_gate_enable\[k\] = line_valid \& (drain_position\[6:1\] == 6'(k));/assign tag_gate_enable[k] = 1'b1 \& (drain_position[6:1] == 6'(k));/
