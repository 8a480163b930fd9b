# 1200 MHz grade (release 1.2)
# the function of release 1.1 in the same outline, pins, pin order, SRAMs and scan chains, as a base
# layout of its own closed at 833 ps
set build_dir build/g1200/flow
set synth_dir build/g1200/synth
set sdc_file constraints/func_1200.sdc
set grade_constraints constraints/grade_1200.tcl

# layout changes for the IR drop peak at the register file fence's northeast corner
# the register file's clock gates are spread along the fence next to the flops that they enable
set trf_gate_spread 1
# the tree's buffers keep off the rows that border the fence on its north and east sides
set fence_row_keepout 1
# an M7 strap at the west edge of the west SRAM column's halo feeds the strip beside it from both sides
set west_halo_strap 1

# clock tree
# a macro's clock buffer climbs the branch only while its estimated clock stays within 40 ps of the
# latest register clock. In the grade's first layout one macro climbed two levels, to 53.2 ps before
# the latest register by the placement estimate and 80.7 ps once extracted.
set sram_skew_bound 40
