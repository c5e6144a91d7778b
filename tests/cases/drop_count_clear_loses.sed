s/drop_count <= {30'd0, drop_number};/drop_count <= '0;/
