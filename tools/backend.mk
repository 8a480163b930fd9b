# layout stages after placement
# detailed routing runs eight threads, pinned to ROUTE_CORES, and the other stages four, pinned to BACKEND_CORES
BACKEND_CORES ?= 4-7
ROUTE_CORES ?= 4-11
BACKEND_COMMAND = taskset -c $(BACKEND_CORES) laypnr -no_init -no_splash -threads 4 -exit
ROUTE_COMMAND = taskset -c $(ROUTE_CORES) laypnr -no_init -no_splash -threads 8 -exit

# scan shift simulation
SCAN_SHIFT_COMMAND = taskset -c $(BACKEND_CORES) tools/scan_shift.sh

# clock tree
# the tree builder spends skew on slack unless it is bounded, and 60 ps leaves 20 ps of the
# 80 ps limit to routing
export CLOCK_TREE_OPTIONS = -max_skew 60
