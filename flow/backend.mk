BACKEND_SETUP := $(FLOW_SETUP) flow/backend_setup.tcl flow/backend.mk tools/backend.mk

SCAN_INPUTS := $(FLOW_DIR)/3_place.odb $(FLOW_SETUP) flow/scan_stitch.tcl flow/scan_order.tcl flow/backend.mk tools/backend.mk
CTS_INPUTS := $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/scan_chains.txt $(BACKEND_SETUP) flow/cts.tcl flow/scan_order.tcl
SHIFT_INPUTS := $(FLOW_DIR)/5_cts.odb $(BACKEND_SETUP) flow/shift_hold.tcl
ROUTE_INPUTS := $(FLOW_DIR)/5_shift.odb $(BACKEND_SETUP) flow/route.tcl
FINISH_INPUTS := $(FLOW_DIR)/6_route.odb $(BACKEND_SETUP) flow/finish.tcl
ECO_INPUTS := $(FLOW_DIR)/7_final.odb $(FLOW_DIR)/7_final.spef $(BACKEND_SETUP) flow/eco.tcl

.PHONY: scan cts route finish eco gds scan_shift final_picture final_checks hold_causes

# backend_stage: log name, command, script
define backend_stage
	@mkdir -p $(FLOW_DIR)
	$(2) $(3) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# scan chains, stitched by location
$(FLOW_DIR)/scan.sums: $(SCAN_INPUTS)
$(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/4_scan.v $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/scan.sums
	$(call backend_stage,scan_stitch,$(BACKEND_COMMAND),flow/scan_stitch.tcl)

scan: $(FLOW_DIR)/4_scan.odb
	$(SCAN_SHIFT_COMMAND) $(FLOW_DIR)/4_scan.v $(FLOW_DIR)/scan_chains.txt

# clock tree, chain order by leaf and timing repair
$(FLOW_DIR)/cts.sums: $(CTS_INPUTS)
$(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/5_cts.def $(FLOW_DIR)/scan_chains_cts.txt &: $(FLOW_DIR)/cts.sums
	$(call backend_stage,cts,$(BACKEND_COMMAND),flow/cts.tcl)
	DEF=$(FLOW_DIR)/5_cts.def openroad -no_init -no_splash -exit scripts/clock_tree.tcl > $(FLOW_DIR)/clock_tree.log 2>&1; \
	  tail -n 2 $(FLOW_DIR)/clock_tree.log

cts: $(FLOW_DIR)/5_cts.odb

# hold repair in shift mode
$(FLOW_DIR)/shift_hold.sums: $(SHIFT_INPUTS)
$(FLOW_DIR)/5_shift.odb $(FLOW_DIR)/5_shift.def &: $(FLOW_DIR)/shift_hold.sums
	$(call backend_stage,shift_hold,$(BACKEND_COMMAND),flow/shift_hold.tcl)

# global and detailed routing
$(FLOW_DIR)/route.sums: $(ROUTE_INPUTS)
$(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.def &: $(FLOW_DIR)/route.sums
	$(call backend_stage,route,$(ROUTE_COMMAND),flow/route.tcl)

route: $(FLOW_DIR)/6_route.odb

# fill, final checks and timing
$(FLOW_DIR)/finish.sums: $(FINISH_INPUTS)
$(FLOW_DIR)/7_final.odb $(FLOW_DIR)/7_final.def $(FLOW_DIR)/7_final.v $(FLOW_DIR)/7_final.spef &: $(FLOW_DIR)/finish.sums
	$(call backend_stage,finish,$(BACKEND_COMMAND),flow/finish.tcl)

finish: $(FLOW_DIR)/7_final.def

# the own checks run on the release's layout or, with CHECK_DIR and CHECK_CHAINS, on another
CHECK_DIR := $(FLOW_DIR)
CHECK_CHAINS := $(FLOW_DIR)/scan_chains_cts.txt

scan_shift: $(CHECK_DIR)/final.v
	$(SCAN_SHIFT_COMMAND) $(CHECK_DIR)/final.v $(CHECK_CHAINS)

# layout stream
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@

gds: $(FLOW_DIR)/final.gds

# timing round on the routed database
$(FLOW_DIR)/eco.sums: $(ECO_INPUTS)
$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.spef &: $(FLOW_DIR)/eco.sums
	$(call backend_stage,eco,$(ROUTE_COMMAND),flow/eco.tcl)

eco: $(FLOW_DIR)/final.def

# shift-mode hold round on the extracted wires of the functional round
ECO_SHIFT_INPUTS := $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef $(BACKEND_SETUP) flow/eco_shift.tcl
$(FLOW_DIR)/eco_shift.sums: $(ECO_SHIFT_INPUTS)
$(FLOW_DIR)/9_eco_shift.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef &: $(FLOW_DIR)/eco_shift.sums
	$(call backend_stage,eco_shift,$(ROUTE_COMMAND),flow/eco_shift.tcl)

# picture of the final layout
$(FLOW_DIR)/genista_tex_final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$(FLOW_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1
	convert $(FLOW_DIR)/final_full.png -resize 560x -colors 32 $@

final_picture: $(FLOW_DIR)/genista_tex_final.png

# the project's own checks on the final layout, extracted wires at the slow corner
final_checks: $(CHECK_DIR)/final.def $(CHECK_DIR)/final.spef $(CHECK_DIR)/final.v
	DEF=$(CHECK_DIR)/final.def SPEF=$(CHECK_DIR)/final.spef openroad -no_init -no_splash -exit scripts/clock_tree.tcl \
	  > $(CHECK_DIR)/final_clock_tree.log 2>&1; status=$$?; tail -n 2 $(CHECK_DIR)/final_clock_tree.log; exit $$status
	DEF=$(CHECK_DIR)/final.def SPEF=$(CHECK_DIR)/final.spef openroad -no_init -no_splash -exit scripts/trf_timing.tcl \
	  > $(CHECK_DIR)/final_trf_timing.log 2>&1; status=$$?; tail -n 3 $(CHECK_DIR)/final_trf_timing.log; exit $$status
	python3 scripts/check_cells.py $(CHECK_DIR)/final.v
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def

# hold buffers of the final layout by stage, kind of path, cause and unit, both modes with extracted wires
hold_causes: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@mkdir -p $(FLOW_DIR)/reports
	for mode in func shift; do \
	  MODE=$$mode $(LAYOUT_COMMAND) scripts/hold_causes.tcl > $(FLOW_DIR)/hold_causes_$$mode.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/hold_causes_$$mode.log; exit 1; }; \
	  tail -n 1 $(FLOW_DIR)/hold_causes_$$mode.log; \
	done
	python3 scripts/hold_causes.py $(FLOW_DIR)/reports/hold_causes_func.tsv $(FLOW_DIR)/reports/hold_causes_shift.tsv \
	  > $(FLOW_DIR)/reports/hold_causes.txt; status=$$?; cat $(FLOW_DIR)/reports/hold_causes.txt; exit $$status
