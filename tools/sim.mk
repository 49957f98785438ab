SIM_THREADS := 4

# $(call simulate,file list,top,log,more options)
# The simulator runs in four states and exits with 1 on $error, $fatal or a failed assertion. Sources without
# a time unit of their own (the RTL) take the bench's picosecond.
simulate = poppy sim -f $(1) --top $(2) --timescale 1ps/1ps --threads $(SIM_THREADS) $(4) > $(3) 2>&1

# netlists run with the kit's cell models, without their timing
SIM_NETLIST_OPTIONS := -nospecify
