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


[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the invalidate changes the next state of the tag valid bits, the empty-tag flag, the hit and miss counters and the snapshot error flag: the gates of their old next-state logic that drive nothing once the new logic is connected are removed, and the new invalidate flop is added on a leaf of the register clock tree"
except = [
  # old next-state gates of the tag valid bits and the empty-tag flag
  "u_cache.u_tag_array._18882_", "u_cache.u_tag_array._18884_", "u_cache.u_tag_array._19332_",
  "u_cache.u_tag_array._19334_", "u_cache.u_tag_array._19336_", "u_cache.u_tag_array._19337_",
  "u_cache.u_tag_array._19382_", "u_cache.u_tag_array._19384_", "u_cache.u_tag_array._19385_",
  "u_cache.u_tag_array._19387_", "u_cache.u_tag_array._19389_", "u_cache.u_tag_array._19391_",
  "u_cache.u_tag_array._19393_", "u_cache.u_tag_array._19448_", "u_cache.u_tag_array._19456_",
  "u_cache.u_tag_array._19458_", "u_cache.u_tag_array._19460_", "u_cache.u_tag_array._19462_",
  "u_cache.u_tag_array._19518_", "u_cache.u_tag_array._19520_", "u_cache.u_tag_array._19522_",
  "u_cache.u_tag_array._19524_", "u_cache.u_tag_array._19526_", "u_cache.u_tag_array._19528_",
  "u_cache.u_tag_array._19530_", "u_cache.u_tag_array._19579_", "u_cache.u_tag_array._19581_",
  "u_cache.u_tag_array._19583_", "u_cache.u_tag_array._19585_", "u_cache.u_tag_array._20522_",
  "u_cache.u_tag_array._20572_", "u_cache.u_tag_array._20581_",
  # old next-state gates of the counters, their gate enables and the snapshot error flag
  "rebuffer2366", "u_apb.u_registers._1150_", "u_apb.u_registers._1182_",
  "u_apb.u_registers._1186_", "u_apb.u_registers._1242_", "u_apb.u_registers._1453_",
  "u_apb.u_registers._1460_", "u_apb.u_registers._1482_", "u_apb.u_registers._1492_",
  "u_apb.u_registers._1499_", "u_apb.u_registers._1513_", "u_apb.u_registers._1518_",
  "u_apb.u_registers._1520_", "u_apb.u_registers._1537_", "u_apb.u_registers._1538_",
  "u_apb.u_registers._1833_", "u_apb.u_registers._1835_", "u_apb.u_registers._1836_",
  "u_apb.u_registers._1837_", "u_apb.u_registers._1838_", "u_apb.u_registers._1840_",
  "u_apb.u_registers._1841_", "u_apb.u_registers._1842_", "u_apb.u_registers._1843_",
  "u_apb.u_registers._1844_", "u_apb.u_registers._1845_", "u_apb.u_registers._1846_",
  "u_apb.u_registers._1847_", "u_apb.u_registers._1848_", "u_apb.u_registers._1849_",
  "u_apb.u_registers._1850_", "u_apb.u_registers._1851_", "u_apb.u_registers._1852_",
  "u_apb.u_registers._1853_", "u_apb.u_registers._1854_", "u_apb.u_registers._1855_",
  "u_apb.u_registers._1856_", "u_apb.u_registers._1857_", "u_apb.u_registers._1858_",
  "u_apb.u_registers._1859_", "u_apb.u_registers._1860_", "u_apb.u_registers._1861_",
  "u_apb.u_registers._1862_", "u_apb.u_registers._1863_", "u_apb.u_registers._1864_",
  "u_apb.u_registers._1865_", "u_apb.u_registers._1866_", "u_apb.u_registers._1867_",
  "u_apb.u_registers._1868_", "u_apb.u_registers._1869_", "u_apb.u_registers._1870_",
  "u_apb.u_registers._1871_", "u_apb.u_registers._1872_", "u_apb.u_registers._1873_",
  "u_apb.u_registers._1874_", "u_apb.u_registers._1875_", "u_apb.u_registers._1876_",
  "u_apb.u_registers._1877_", "u_apb.u_registers._1878_", "u_apb.u_registers._1879_",
  "u_apb.u_registers._1880_", "u_apb.u_registers._1881_", "u_apb.u_registers._1882_",
  "u_apb.u_registers._1883_", "u_apb.u_registers._1884_", "u_apb.u_registers._1885_",
  "u_apb.u_registers._1886_", "u_apb.u_registers._1887_", "u_apb.u_registers._1888_",
  "u_apb.u_registers._1892_", "u_apb.u_registers._1894_", "u_apb.u_registers._1895_",
  "u_apb.u_registers._1896_", "u_apb.u_registers._1897_", "u_apb.u_registers._1898_",
  "u_apb.u_registers._1899_", "u_apb.u_registers._1900_", "u_apb.u_registers._1901_",
  "u_apb.u_registers._1902_", "u_apb.u_registers._1903_", "u_apb.u_registers._1904_",
  "u_apb.u_registers._1905_", "u_apb.u_registers._1906_", "u_apb.u_registers._1907_",
  "u_apb.u_registers._1908_", "u_apb.u_registers._1909_", "u_apb.u_registers._1912_",
  "u_apb.u_registers._1913_", "u_apb.u_registers._1914_", "u_apb.u_registers._1915_",
  "u_apb.u_registers._1916_", "u_apb.u_registers._1917_", "u_apb.u_registers._1918_",
  "u_apb.u_registers.u_hit_gate._03_", "u_apb.u_registers.u_hit_gate._04_",
  "u_apb.u_registers.u_miss_gate._03_", "u_apb.u_registers.u_miss_gate._04_",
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
