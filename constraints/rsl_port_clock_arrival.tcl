# Mean arrival of the partition's receive clocks at its receive registers, in ps, from the clock pin, at each
# corner. Written by scripts/write_clock_arrival.py from the partition's timing-view runs (commit ee93590);
# make clock-arrival writes it again.
set rx_arrival(full,slow) 211.8
set rx_arrival(full,typical) 156.0
set rx_arrival(full,fast) 124.8
set rx_arrival(half,slow) 213.5
set rx_arrival(half,typical) 157.2
set rx_arrival(half,fast) 125.8
