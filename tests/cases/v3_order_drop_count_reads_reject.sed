s/REGISTER_DROP_COUNT: read_value = drop_count;/REGISTER_DROP_COUNT: read_value = reject_count;/
