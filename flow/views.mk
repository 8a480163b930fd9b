VIEWS_DIR := build/views
VIEW_INPUTS := $(FLOW_DIR)/9_eco_shift.odb $(FLOW_DIR)/final.spef flow/settings.tcl $(SDC_FILES)
VIEWS := $(addprefix $(VIEWS_DIR)/genista_tex., ss.lib ff.lib lef func.sdc shift.sdc v spef gds scan_chains.txt)

.PHONY: views

# timing models, one corner a session
$(VIEWS_DIR)/genista_tex.%.lib: $(VIEW_INPUTS) flow/views_liberty.tcl
	$(call backend_stage,views_$*,VIEW_CORNER=$* $(BACKEND_COMMAND),flow/views_liberty.tcl)

# abstract
$(VIEWS_DIR)/genista_tex.lef: $(FLOW_DIR)/9_eco_shift.odb flow/settings.tcl flow/views_lef.tcl
	$(call backend_stage,views_lef,$(BACKEND_COMMAND),flow/views_lef.tcl)

# constraints by mode
$(VIEWS_DIR)/genista_tex.%.sdc: $(VIEW_INPUTS) flow/views_sdc.tcl
	$(call backend_stage,views_$*,VIEW_MODE=$* $(BACKEND_COMMAND),flow/views_sdc.tcl)

# scan netlist, parasitics, layout and chain order
$(VIEWS_DIR)/genista_tex.v: $(FLOW_DIR)/final.v
$(VIEWS_DIR)/genista_tex.spef: $(FLOW_DIR)/final.spef
$(VIEWS_DIR)/genista_tex.gds: $(FLOW_DIR)/final.gds
$(VIEWS_DIR)/genista_tex.scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
$(VIEWS_DIR)/genista_tex.v $(VIEWS_DIR)/genista_tex.spef $(VIEWS_DIR)/genista_tex.gds $(VIEWS_DIR)/genista_tex.scan_chains.txt:
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEWS)
