s/^    return '0;$/    return words[8] | {words[queue[2:0]][31:1], 1'b0};/
