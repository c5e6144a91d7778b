s/peak_read <= state == STATE_DECODE && access_register == REGISTER_RETAIN_PEAK;/peak_read <= state == STATE_DECODE;/
