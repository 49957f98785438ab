# The partition's own exceptions, with so much setup uncertainty on the core clock that the paths between the
# partitions and the top's channels miss. The flat timing check must fail on it.
source [file join [file dirname [info script]] .. .. .. scripts flat_partitions.tcl]
set_clock_uncertainty -setup 250 [get_clocks core_clk]
