# mean clock arrival at the partition's receive registers, in ps, for the top's link-port virtual clocks
# the partition has no clock tree yet, so its clocks are ideal and the arrival is zero
set rx_arrival(full) 0.0
set rx_arrival(half) 0.0
