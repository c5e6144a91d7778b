s/assign tag_gate_enable\[k\] = line_valid \& (drain_position\[6:1\] == 6'(k));/assign tag_gate_enable[k] = (k == 33) | (line_valid \& (drain_position[6:1] == 6'(k)));/
