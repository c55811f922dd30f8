ring_low_event
