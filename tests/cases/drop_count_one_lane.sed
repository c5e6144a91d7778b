s/assign drop_number = .*;/assign drop_number = {1'b0, completion_drop[0]};/
