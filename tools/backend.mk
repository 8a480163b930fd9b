# layout stages after placement
# detailed routing runs eight threads and the other stages four; the counts are fixed so that
# runs repeat, and no stage depends on particular CPU numbers
BACKEND_COMMAND = laypnr -no_init -no_splash -threads 4 -exit
ROUTE_COMMAND = laypnr -no_init -no_splash -threads 8 -exit

# scan shift simulation
SCAN_SHIFT_COMMAND = tools/scan_shift.sh

# clock tree
# the tree builder spends skew on slack unless it is bounded, and 60 ps leaves 20 ps of the
# 80 ps limit to routing
export CLOCK_TREE_OPTIONS = -max_skew 60
