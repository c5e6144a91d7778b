s/assign drop_clear = perform && access_write && access_register == REGISTER_DROP_COUNT;/assign drop_clear = perform \&\& access_write \&\& access_register[3:1] == 3'b010;/
