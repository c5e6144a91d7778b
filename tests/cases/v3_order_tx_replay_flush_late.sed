/end else if (replay_done) begin/,/lines_since_flush <= 2'd0;/{
s/flush_due         <= 1'b1;/flush_due         <= 1'b0;/
s/lines_since_flush <= 2'd0;/lines_since_flush <= 2'd3;/
}
