ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/cells/*))

.PHONY: eco_source eco_synth

# patched copy of the RTL and testbench
$(ECO_DIR)/source.sums: $(RTL_FILES) $(TB_FILES) $(ECO_PATCHES) design.json eco/design.py eco/eco.mk
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sums
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SOURCE) > $@

eco_source: $(ECO_DIR)/design.json

# synthesis of the patched RTL
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/genista_tex.v

# the patched RTL follows from the release's RTL and the RTL patch alone
ECO_RTL_PATCH := eco/invalidate_rtl.patch

$(ECO_DIR)/synth.sums: $(RTL_FILES) $(ECO_RTL_PATCH) $(SDC_FILES) flow/settings.tcl tools/synth.tcl tools/tools.mk \
  | $(ECO_DIR)/design.json
$(ECO_NETLIST): $(ECO_DIR)/synth.sums | $(ECO_DIR)/design.json
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_COMMAND) rtl_dir $(ECO_SOURCE)/rtl synth_dir $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.txt

eco_synth: $(ECO_NETLIST)

# the ECO on the routed database of the release
# each step saves its own database, and a step is redone when the content of one of its inputs changes
ECO_LIBERTY = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libraries $$driver_library $$sram_library]' | tclsh)
ECO_LOGIC := eco/logic.py eco/netlist.py
ECO_LAYOUT := $(BACKEND_SETUP) eco/eco.mk

.PHONY: eco_changes eco_cones eco_layout eco_gds eco_reports eco_figures eco_scan_shift eco_frozen_check eco_all

# eco_stage: step name, command, script
define eco_stage
	@mkdir -p $(ECO_DIR)
	@date +%s.%N > $(ECO_DIR)/$(1).time
	$(2) $(3) > $(ECO_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1).log; exit 1; }
	@date +%s.%N >> $(ECO_DIR)/$(1).time
endef

# registers, clock gates and outputs whose next state the patch changes
$(ECO_DIR)/changes.sums: $(NETLIST) $(ECO_NETLIST) eco/changes.py $(ECO_LOGIC)
$(ECO_DIR)/changes.txt: $(ECO_DIR)/changes.sums
	@date +%s.%N > $(ECO_DIR)/changes.time
	python3 eco/changes.py $(NETLIST) $(ECO_NETLIST) $@ --liberty $(ECO_LIBERTY) > $(ECO_DIR)/changes.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/changes.log; rm -f $@; exit 1; }
	@date +%s.%N >> $(ECO_DIR)/changes.time
	@cat $@

eco_changes: $(ECO_DIR)/changes.txt

# their cones in the patched netlist, cut where the routed netlist already has a net of the same function
$(ECO_DIR)/cones.sums: $(ECO_DIR)/changes.txt $(ECO_NETLIST) $(FLOW_DIR)/final.v eco/cones.py $(ECO_LOGIC)
$(ECO_DIR)/cones.txt: $(ECO_DIR)/cones.sums
	@date +%s.%N > $(ECO_DIR)/cones.time
	python3 eco/cones.py $(ECO_DIR)/changes.txt $(ECO_NETLIST) $(FLOW_DIR)/final.v $@ --liberty $(ECO_LIBERTY) \
	  > $(ECO_DIR)/cones.log 2>&1 || { tail -n 20 $(ECO_DIR)/cones.log; rm -f $@; exit 1; }
	@date +%s.%N >> $(ECO_DIR)/cones.time
	@cat $(ECO_DIR)/cones.log

eco_cones: $(ECO_DIR)/cones.txt

# netlist edits and sweep
$(ECO_DIR)/patch.sums: $(ECO_DIR)/cones.txt $(FLOW_DIR)/9_eco_shift.odb $(ECO_LAYOUT) eco/patch.tcl
$(ECO_DIR)/1_patch.odb $(ECO_DIR)/touched_patch.txt &: $(ECO_DIR)/patch.sums
	$(call eco_stage,patch,$(BACKEND_COMMAND),eco/patch.tcl)

# placement of the new cells, scan chains and clock
$(ECO_DIR)/place.sums: $(ECO_DIR)/1_patch.odb $(FLOW_DIR)/scan_chains_cts.txt $(ECO_LAYOUT) flow/scan_order.tcl eco/place.tcl
$(ECO_DIR)/2_place.odb $(ECO_DIR)/touched_place.txt $(ECO_DIR)/scan_chains.txt &: $(ECO_DIR)/place.sums
	$(call eco_stage,place,$(BACKEND_COMMAND),eco/place.tcl)

# timing repair in the changed region, functional mode and then shift mode
$(ECO_DIR)/repair.sums: $(ECO_DIR)/2_place.odb $(ECO_DIR)/touched_patch.txt $(ECO_DIR)/touched_place.txt \
  $(FLOW_DIR)/final.spef $(ECO_LAYOUT) eco/region.tcl eco/repair.tcl eco/spef_without.py
$(ECO_DIR)/3_repair.odb $(ECO_DIR)/touched_repair.txt &: $(ECO_DIR)/repair.sums
	$(call eco_stage,repair,$(BACKEND_COMMAND),eco/repair.tcl)

$(ECO_DIR)/repair_shift.sums: $(ECO_DIR)/3_repair.odb $(ECO_DIR)/touched_repair.txt $(ECO_LAYOUT) eco/region.tcl \
  eco/repair_shift.tcl
$(ECO_DIR)/3_shift.odb $(ECO_DIR)/touched_shift.txt &: $(ECO_DIR)/repair_shift.sums
	$(call eco_stage,repair_shift,$(BACKEND_COMMAND),eco/repair_shift.tcl)

# detailed routing
$(ECO_DIR)/route.sums: $(ECO_DIR)/3_shift.odb $(ECO_LAYOUT) eco/route.tcl
$(ECO_DIR)/4_route.odb: $(ECO_DIR)/route.sums
	$(call eco_stage,route,$(ROUTE_COMMAND),eco/route.tcl)

# fill, views and extraction
$(ECO_DIR)/finish.sums: $(ECO_DIR)/4_route.odb $(ECO_LAYOUT) eco/finish.tcl
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/finish.sums
	$(call eco_stage,finish,$(BACKEND_COMMAND),eco/finish.tcl)

eco_layout: $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	@date +%s.%N > $(ECO_DIR)/gds.time
	$(PYTHON_EXE) flow/gds.py $< $@
	@date +%s.%N >> $(ECO_DIR)/gds.time

eco_gds: $(ECO_DIR)/final.gds

eco_scan_shift: $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt
	$(SCAN_SHIFT_COMMAND) $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt

# timing before and after, both modes, each in a session of its own
$(ECO_DIR)/timing.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(FLOW_DIR)/9_eco_shift.odb $(FLOW_DIR)/final.spef \
  eco/report.tcl
	@mkdir -p $(ECO_DIR)/reports
	for run in release eco; do \
	  for mode in func shift; do \
	    if [ $$run = release ]; then database=$(FLOW_DIR)/9_eco_shift.odb; spef=$(FLOW_DIR)/final.spef; \
	    else database=$(ECO_DIR)/final.odb; spef=$(ECO_DIR)/final.spef; fi; \
	    REPORT_NAME=$$run REPORT_MODE=$$mode REPORT_DB=$$database REPORT_SPEF=$$spef \
	      $(BACKEND_COMMAND) eco/report.tcl > $(ECO_DIR)/reports/$${run}_$$mode.log 2>&1 \
	      || { tail -n 20 $(ECO_DIR)/reports/$${run}_$$mode.log; exit 1; }; \
	  done; \
	done
	grep -h "^\(release\|eco\) " $(ECO_DIR)/reports/release_func.log $(ECO_DIR)/reports/release_shift.log \
	  $(ECO_DIR)/reports/eco_func.log $(ECO_DIR)/reports/eco_shift.log > $@
	@cat $@

eco_reports: $(ECO_DIR)/timing.txt

# cells and nets that the ECO changed, against the release's layout
$(ECO_DIR)/figures.txt: $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/timing.txt eco/figures.py
	python3 eco/figures.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR) > $@
	@cat $@

eco_figures: $(ECO_DIR)/figures.txt

# the sign-off's frozen exceptions must name exactly the gates that this ECO removed and the flops it added;
# eco/frozen_except.py without --check writes them into the configuration
eco_frozen_check: $(ECO_DIR)/final.def
	python3 eco/frozen_except.py --check signoff/genista_tex_eco.toml $(ECO_DIR)/removed_cells.txt $(ECO_DIR)/cones.txt

eco_all: eco_gds eco_scan_shift eco_figures eco_frozen_check
