s/seq_distance <= queue_next_select\[7:0\] - header_tag.seq_low;/seq_distance <= queue_next_select[7:0] - tag_group[0].seq_low;/
