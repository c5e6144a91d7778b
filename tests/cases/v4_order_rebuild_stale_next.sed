s/seq_distance <= queue_next_select\[7:0\] - header_tag.seq_low;/seq_distance <= queue_next[7:0] - header_tag.seq_low;/
