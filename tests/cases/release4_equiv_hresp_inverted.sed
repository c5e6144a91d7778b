# the port buffer of ahb_hresp becomes an inverter, so the bus sees ERROR from the first cycle after reset
/^ BUFx[0-9]*_ASAP7_75t_[A-Z]* output[0-9]* (\.A([^)]*),$/{
N
/\.Y(ahb_hresp));/s/^ BUFx\([0-9]*\)_/ INVx\1_/
}
