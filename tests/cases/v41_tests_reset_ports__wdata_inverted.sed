/^      request_wdata <= ahb_hwdata;$/s/ahb_hwdata/~ahb_hwdata/
