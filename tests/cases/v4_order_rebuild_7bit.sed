s/seq_distance <= queue_next_select\[7:0\] - header_tag.seq_low;/seq_distance <= {1'b0, 7'(queue_next_select[6:0] - header_tag.seq_low[6:0])};/
