s/assign pair_conflict = write_valid & (write_place\[10:8\] == read_place\[10:8\]);/assign pair_conflict = write_valid \& (write_place[10:8] == read_place[10:8]) \& (read_place[10:8] != 3'd4);/
