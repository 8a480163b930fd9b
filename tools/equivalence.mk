EQCHECK_DIR := $(BUILD_ROOT)/equivalence
EQCHECK_INPUTS := $(EQCHECK_DIR)/inputs
EQCHECK_SOURCES := $(RTL_DIR)/tex_pkg.sv $(filter-out $(RTL_DIR)/tex_pkg.sv $(RTL_DIR)/fakeram7_128x64.sv,$(RTL_SOURCES))
EQCHECK_LIBRARIES = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libraries $$driver_library $$sram_library]' | tclsh)

.PHONY: equivalence equivalence-inputs

# reference from the RTL
$(EQCHECK_DIR)/reference.sums: $(RTL_FILES) flow/settings.tcl tools/equivalence.mk
$(EQCHECK_INPUTS)/reference.v: $(EQCHECK_DIR)/reference.sums
	@mkdir -p $(@D)
	gatesyn ref --top genista_tex $(addprefix --lib ,$(EQCHECK_LIBRARIES)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/reference.findings -o $@ $(EQCHECK_SOURCES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/reference.log; exit 1; }

# netlist of global placement, without the scan outputs
$(EQCHECK_DIR)/placed.v: $(FLOW_DIR)/2_global_place.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_FILE=$@ $(LAYOUT_COMMAND) flow/write_netlist.tcl > $(EQCHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/write_netlist.log; exit 1; }

$(EQCHECK_INPUTS)/netlist.v: $(EQCHECK_DIR)/placed.v tools/remove_port.py
	@mkdir -p $(@D)
	python3 tools/remove_port.py $< $@ scan_out

equivalence-inputs: $(EQCHECK_INPUTS)/reference.v $(EQCHECK_INPUTS)/netlist.v $(NETLIST)

# the checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder and reads everything from inputs/ below it
equivalence: equivalence-inputs tools/eqcheck.yaml
	rm -rf $(EQCHECK_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_INPUTS)/stages
	sed "s|LIBRARIES|$$(echo $(EQCHECK_LIBRARIES) | sed "s/ /', '/g")|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	@cd "$$(cd $(EQCHECK_DIR) && pwd -P)" && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 20 eqcheck.log; \
	  case $$status in \
	    0) echo "equivalence PASS: the placed netlist equals the RTL" ;; \
	    1) echo "equivalence FAIL: the placed netlist differs from the RTL" ;; \
	    2) echo "equivalence FAIL: no answer within the budget" ;; \
	    *) echo "equivalence FAIL: the check could not run (exit $$status)" ;; \
	  esac; \
	  exit $$status; }
