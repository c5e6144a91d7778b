s/end else if (drop_sum\[32\]) begin/end else if (1'b0) begin/
