latency-target	latency-target	over the 10-cycle target
