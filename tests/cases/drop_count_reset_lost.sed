/^      drop_count <= '0;$/d
