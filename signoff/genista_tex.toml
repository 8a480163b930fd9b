include = "signoff/genista_tex.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/genista_tex.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/cells/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.apb_request"]
to = ["u_apb.u_registers.u_request_sync.stage1"]
reason = "request level of the four-phase handshake into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_registers.acknowledge"]
to = ["u_apb.u_slave.u_acknowledge_sync.stage1"]
reason = "acknowledge level of the four-phase handshake into apb_pclk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_apb.u_slave.u_core_reset_sync.stage1"]
reason = "core-in-reset flag into apb_pclk through a two-flop synchronizer, stretched after it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.apb_address", "u_apb.u_slave.apb_write", "u_apb.u_slave.apb_write_data"]
reason = "held in the apb domain while the request is up; the core loads them only in the cycle in which the synchronized request first shows"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_registers.snapshot_data", "u_apb.u_registers.snapshot_error"]
to = ["u_apb.u_slave.apb_prdata", "u_apb.u_slave.apb_pslverr"]
reason = "core snapshot written with the rising acknowledge and held until the next request; apb_pclk takes it only when the synchronized acknowledge shows"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_presetn"]
reason = "raw resets assert asynchronously into their two-flop reset synchronizers only"

# the project's own checks, each seen to fail on a bad input
[[fault]]
name = "floorplan_pin_side"
build = "cp tests/cases/floorplan/pin_moved.def tests/cases/floorplan/good.def"
command = "python3 scripts/check_floorplan.py tests/cases/floorplan/good.def"
says = "FAIL pins: l2_req_valid"

[[fault]]
name = "floorplan_halo"
build = "cp tests/cases/floorplan/halo_missing.def tests/cases/floorplan/good.def"
command = "python3 scripts/check_floorplan.py tests/cases/floorplan/good.def"
says = "FAIL keep-out"

[[fault]]
name = "floorplan_trf_region"
build = "cp tests/cases/floorplan/trf_outside.def tests/cases/floorplan/good.def"
command = "python3 scripts/check_floorplan.py tests/cases/floorplan/good.def"
says = "lies outside trf"

[[fault]]
name = "floorplan_trf_edge"
build = "cp tests/cases/floorplan/trf_edge.def tests/cases/floorplan/good.def"
command = "python3 scripts/check_floorplan.py --tolerance 0.005 tests/cases/floorplan/good.def"
says = "lies outside trf"

[[fault]]
name = "cells_slvt_share"
build = "cp tests/cases/cells/slvt_heavy.def tests/cases/cells/good.def"
command = "python3 scripts/check_cells.py tests/cases/cells/good.def"
says = "CELLS FAIL: SLVT 40.0% of cells"

[[fault]]
name = "cells_hold_area"
build = "cp tests/cases/cells/hold_heavy.v tests/cases/cells/good.v"
command = "python3 scripts/check_cells.py tests/cases/cells/good.v"
says = "hold buffers 16.33% of cell area"

[[fault]]
name = "clock_tree_missing"
build = "cp tests/cases/clock_tree/no_tree.def tests/cases/clock_tree/good.def"
command = "env DEF=tests/cases/clock_tree/good.def SDC=tests/cases/clock_tree/case.sdc openroad -no_init -no_splash -exit scripts/clock_tree.tcl"
says = "CLOCK TREE FAIL: no clock tree is built"

[[fault]]
name = "clock_tree_skew"
build = "cp tests/cases/clock_tree/skewed.def tests/cases/clock_tree/good.def"
command = "env DEF=tests/cases/clock_tree/good.def SDC=tests/cases/clock_tree/case.sdc openroad -no_init -no_splash -exit scripts/clock_tree.tcl"
says = "skew 107.3 ps (at most 80)"

[[fault]]
name = "trf_read_paths_missing"
build = "cp tests/cases/trf_timing/no_read.v tests/cases/trf_timing/good.v"
command = "env NETLIST=tests/cases/trf_timing/good.v SDC=tests/cases/trf_timing/case.sdc openroad -no_init -no_splash -exit scripts/trf_timing.tcl"
says = "TRF TIMING FAIL: no constrained path for reads"

[[fault]]
name = "reset_unknown_request_valid"
patch = "tests/cases/xcheck/unknown_request_valid.patch"
command = "tools/xcheck.sh"
says = "unknown after reset: sc_req_ready"

[[fault]]
name = "equivalence_inverted_output"
build = "make equivalence-inputs && python3 tests/cases/equivalence/invert_output.py build/equivalence/inputs/netlist.v sc_req_ready"
command = "make equivalence"
says = "the placed netlist differs from the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the apb_pclk head of scan chain 7 and its clk part"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "sc_req_data[185]", "sc_req_data[186]", "sc_req_data[187]", "sc_req_data[188]", "sc_req_data[189]", "sc_req_data[190]", "sc_req_data[191]"]
reason = "registers are word aligned, so the two low address bits are ignored, and request bits 191 to 185 are reserved"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes up a transfer on psel alone, so one whose setup phase fell while the APB domain left reset is still served; the access phase is then told by the slave's own state"
