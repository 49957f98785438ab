# Mean arrival of the partition's receive clocks at its receive registers, in ps, from the clock pin, at each
# corner. Written by scripts/write_clock_arrival.py from the partition's timing-view runs (commit 562c3df);
# make clock-arrival writes it again.
set rx_arrival(full,slow) 200.5
set rx_arrival(full,typical) 148.0
set rx_arrival(full,fast) 118.3
set rx_arrival(half,slow) 202.0
set rx_arrival(half,typical) 149.0
set rx_arrival(half,fast) 119.1
