s/if (int'(queue) < NUM_QUEUES) begin/if (int'(queue) <= NUM_QUEUES) begin/
