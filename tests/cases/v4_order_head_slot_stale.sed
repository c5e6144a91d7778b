s/(closed_count == 5'd1) ? align_slot_first : closed_slot\[closed_head + 4'd1\];/(closed_count == 5'd1) ? align_slot_first : closed_slot[closed_head];/
