# Mean arrival of the partition's receive clocks at its receive registers, in ps, from the clock pin, at each
# corner. Written by scripts/write_clock_arrival.py from the partition's timing-view runs (commit 8402f6e);
# make clock-arrival writes it again.
set rx_arrival(full,slow) 202.4
set rx_arrival(full,typical) 148.5
set rx_arrival(full,fast) 118.3
set rx_arrival(half,slow) 205.2
set rx_arrival(half,typical) 150.4
set rx_arrival(half,fast) 119.8
