include = "signoff/genista_tex.limits.toml"
name = "genista_tex-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/genista_tex.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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


[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the invalidate changes the next state of the tag valid bits, the empty-tag flag, the hit and miss counters and the snapshot error flag: the gates of their old next-state logic that drive nothing once the new logic is connected are removed, and the new invalidate flop is added on a leaf of the register clock tree"
except = [
  # old next-state gates of the tag valid bits and the empty-tag flag
  "u_cache.u_tag_array._19309_", "u_cache.u_tag_array._19310_", "u_cache.u_tag_array._19312_",
  "u_cache.u_tag_array._19343_", "u_cache.u_tag_array._19364_", "u_cache.u_tag_array._19549_",
  "u_cache.u_tag_array._19550_", "u_cache.u_tag_array._19552_", "u_cache.u_tag_array._19599_",
  "u_cache.u_tag_array._19613_", "u_cache.u_tag_array._19615_", "u_cache.u_tag_array._19617_",
  "u_cache.u_tag_array._19619_", "u_cache.u_tag_array._19726_", "u_cache.u_tag_array._19728_",
  "u_cache.u_tag_array._19730_", "u_cache.u_tag_array._19731_", "u_cache.u_tag_array._20024_",
  "u_cache.u_tag_array._20026_", "u_cache.u_tag_array._20027_", "u_cache.u_tag_array._20028_",
  "u_cache.u_tag_array._20069_", "u_cache.u_tag_array._20100_", "u_cache.u_tag_array._20102_",
  "u_cache.u_tag_array._20104_", "u_cache.u_tag_array._20106_", "u_cache.u_tag_array._20270_",
  "u_cache.u_tag_array._20380_", "u_cache.u_tag_array._20382_", "u_cache.u_tag_array._20804_",
  "u_cache.u_tag_array._20861_", "u_cache.u_tag_array._20862_",
  # old next-state gates of the counters, their gate enables and the snapshot error flag
  "rebuffer2208", "rebuffer2209", "u_apb.u_registers._1137_", "u_apb.u_registers._1154_",
  "u_apb.u_registers._1157_", "u_apb.u_registers._1162_", "u_apb.u_registers._1165_",
  "u_apb.u_registers._1167_", "u_apb.u_registers._1264_", "u_apb.u_registers._1266_",
  "u_apb.u_registers._1275_", "u_apb.u_registers._1280_", "u_apb.u_registers._1281_",
  "u_apb.u_registers._1323_", "u_apb.u_registers._1324_", "u_apb.u_registers._1436_",
  "u_apb.u_registers._1438_", "u_apb.u_registers._1439_", "u_apb.u_registers._1440_",
  "u_apb.u_registers._1441_", "u_apb.u_registers._1442_", "u_apb.u_registers._1443_",
  "u_apb.u_registers._1444_", "u_apb.u_registers._1445_", "u_apb.u_registers._1446_",
  "u_apb.u_registers._1447_", "u_apb.u_registers._1448_", "u_apb.u_registers._1449_",
  "u_apb.u_registers._1450_", "u_apb.u_registers._1451_", "u_apb.u_registers._1452_",
  "u_apb.u_registers._1453_", "u_apb.u_registers._1458_", "u_apb.u_registers._1463_",
  "u_apb.u_registers._1611_", "u_apb.u_registers._1612_", "u_apb.u_registers._1614_",
  "u_apb.u_registers._1619_", "u_apb.u_registers._1620_", "u_apb.u_registers._1789_",
  "u_apb.u_registers._1790_", "u_apb.u_registers._1791_", "u_apb.u_registers._1792_",
  "u_apb.u_registers._1793_", "u_apb.u_registers._1794_", "u_apb.u_registers._1795_",
  "u_apb.u_registers._1796_", "u_apb.u_registers._1797_", "u_apb.u_registers._1799_",
  "u_apb.u_registers._1800_", "u_apb.u_registers._1801_", "u_apb.u_registers._1802_",
  "u_apb.u_registers._1803_", "u_apb.u_registers._1805_", "u_apb.u_registers._1806_",
  "u_apb.u_registers._1807_", "u_apb.u_registers._1808_", "u_apb.u_registers._1809_",
  "u_apb.u_registers._1810_", "u_apb.u_registers._1811_", "u_apb.u_registers._1812_",
  "u_apb.u_registers._1813_", "u_apb.u_registers._1814_", "u_apb.u_registers._1815_",
  "u_apb.u_registers._1816_", "u_apb.u_registers._1817_", "u_apb.u_registers._1818_",
  "u_apb.u_registers._1819_", "u_apb.u_registers._1820_", "u_apb.u_registers._1821_",
  "u_apb.u_registers._1822_", "u_apb.u_registers._1823_", "u_apb.u_registers._1824_",
  "u_apb.u_registers._1825_", "u_apb.u_registers._1826_", "u_apb.u_registers._1827_",
  "u_apb.u_registers._1828_", "u_apb.u_registers._1829_", "u_apb.u_registers._1830_",
  "u_apb.u_registers._1831_", "u_apb.u_registers._1832_", "u_apb.u_registers._1833_",
  "u_apb.u_registers._1834_", "u_apb.u_registers._1835_", "u_apb.u_registers._1836_",
  "u_apb.u_registers._1837_", "u_apb.u_registers._1838_", "u_apb.u_registers._1839_",
  "u_apb.u_registers._1840_", "u_apb.u_registers._1841_", "u_apb.u_registers._1842_",
  "u_apb.u_registers._1843_", "u_apb.u_registers._1844_", "u_apb.u_registers._1845_",
  "u_apb.u_registers._1846_", "u_apb.u_registers._1847_", "u_apb.u_registers._1848_",
  "u_apb.u_registers._1862_", "u_apb.u_registers.u_hit_gate._03_",
  "u_apb.u_registers.u_hit_gate._04_", "u_apb.u_registers.u_miss_gate._03_",
  "u_apb.u_registers.u_miss_gate._04_",
  # new flop
  "u_apb.u_registers.invalidate$_SDFF_PP0_",
]

# the ECO's own targets: the patch copies the cones of the changed points (173 cells) and the one
# flop that the patched synthesis has and the release has not and that those cones read (three more
# such flops are read by no changed point and are left out), the changed region may take a few
# repair buffers, and exactly the gates left undriven are removed (eco/frozen_except.py lists them
# above); no cell of the release may move, and only the nets of new, removed or reconnected cells
# are routed again
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 175

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 650

# own checks added with release 1.1, each seen to fail on a bad input
[[fault]]
name = "clock_gating_ungated"
build = "cp tests/cases/clock_gating/ungated.v tests/cases/clock_gating/good.v"
command = "python3 scripts/clock_gating.py tests/cases/clock_gating/good.v"
says = "CLOCK GATING FAIL: 0 of 3 flops"

[[fault]]
name = "port_slack_unread_l2_input"
build = "cp tests/cases/port_slack/no_l2_path.v tests/cases/port_slack/good.v"
command = "env NETLIST=tests/cases/port_slack/good.v SDC=tests/cases/port_slack/case.sdc openroad -no_init -no_splash -threads 1 -exit scripts/port_slack.tcl"
says = "PORT SLACK FAIL: no setup path in the l2 ports"

# a broken invalidate: the patched copy without the tag array's clear must fail the bench
[[fault]]
name = "invalidate_without_clear"
patch = "tests/cases/eco/invalidate_no_clear.patch"
build = "make eco_source"
fails = "bench"
