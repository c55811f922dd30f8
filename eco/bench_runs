ring_low
