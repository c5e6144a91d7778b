/^      queue_enable <= access_wdata\[NUM_QUEUES-1:0\];$/s/access_wdata\[NUM_QUEUES-1:0\]/fabric_ready ? access_wdata[NUM_QUEUES-1:0] : {queue_enable[NUM_QUEUES-1:4], access_wdata[3:0]}/
