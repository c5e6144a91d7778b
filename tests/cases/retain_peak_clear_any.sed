s/assign peak_clear = perform && access_write && access_register == REGISTER_RETAIN_PEAK;/assign peak_clear = perform \&\& access_write;/
