# the hand-off views of the 1066 MHz grade come from the layout of release 1.1, the release's with the
# invalidate ECO, and those of another grade from its own layout
ifeq ($(GRADE),1066)
VIEWS_DIR := build/views
LAYOUT_DIR := build/eco
LAYOUT_ODB := $(LAYOUT_DIR)/final.odb
LAYOUT_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
FUNC_SDC := constraints/func.sdc
else
VIEWS_DIR := $(BUILD_ROOT)/views
LAYOUT_DIR := $(FLOW_DIR)
LAYOUT_ODB := $(LAYOUT_DIR)/9_eco_shift.odb
LAYOUT_CHAINS := $(LAYOUT_DIR)/scan_chains_cts.txt
FUNC_SDC := constraints/func_$(GRADE).sdc
endif
LAYOUT_FILES := LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(LAYOUT_DIR)/final.spef
VIEW_INPUTS := $(LAYOUT_ODB) $(LAYOUT_DIR)/final.spef flow/settings.tcl $(GRADE_SETTINGS) $(SDC_FILES)
VIEWS := $(addprefix $(VIEWS_DIR)/genista_tex., ss.lib ff.lib lef func.sdc shift.sdc v spef gds scan_chains.txt)

.PHONY: views views_readback

# timing models, one corner a session
$(VIEWS_DIR)/genista_tex.%.lib: $(VIEW_INPUTS) flow/views_liberty.tcl
	$(call backend_stage,views_$*,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_FILES) $(BACKEND_COMMAND),flow/views_liberty.tcl)

# abstract
$(VIEWS_DIR)/genista_tex.lef: $(LAYOUT_ODB) flow/settings.tcl flow/views_lef.tcl
	$(call backend_stage,views_lef,VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_FILES) $(BACKEND_COMMAND),flow/views_lef.tcl)

# constraints by mode
$(VIEWS_DIR)/genista_tex.%.sdc: $(VIEW_INPUTS) flow/views_sdc.tcl
	$(call backend_stage,views_$*,VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_FILES) $(BACKEND_COMMAND),flow/views_sdc.tcl)

# scan netlist, parasitics, layout and chain order
$(VIEWS_DIR)/genista_tex.v: $(LAYOUT_DIR)/final.v
$(VIEWS_DIR)/genista_tex.spef: $(LAYOUT_DIR)/final.spef
$(VIEWS_DIR)/genista_tex.gds: $(LAYOUT_DIR)/final.gds
$(VIEWS_DIR)/genista_tex.scan_chains.txt: $(LAYOUT_CHAINS)
$(VIEWS_DIR)/genista_tex.v $(VIEWS_DIR)/genista_tex.spef $(VIEWS_DIR)/genista_tex.gds $(VIEWS_DIR)/genista_tex.scan_chains.txt:
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEWS)

# views read back as the GPU top reads them
READBACK_DIR := $(BUILD_ROOT)/views_check
VIEW := $(VIEWS_DIR)/genista_tex
FINAL_LAYOUT := $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
# a model may differ from the flat block under the top's constraints by the hold uncertainty,
# and the netlist, parasitics and constraints views, which copy the block's, by rounding only
MODEL_TOLERANCE_PS := 10
NETLIST_TOLERANCE_PS := 1

# timing_session: figures file, settings
define timing_session
	@mkdir -p $(READBACK_DIR)
	$(2) FIGURES=$(1).new $(BACKEND_COMMAND) scripts/views_timing.tcl > $(basename $(1)).log 2>&1 \
	  || { tail -n 20 $(basename $(1)).log; rm -f $(1).new; exit 1; }
	@mv $(1).new $(1)
endef

# the flat block, with its own constraints and with the top's
$(READBACK_DIR)/block.%.txt: $(FINAL_LAYOUT) $(SDC_FILES) flow/settings.tcl scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=block VIEW_CORNER=$* DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/final.spef SDC=$(FUNC_SDC))

$(READBACK_DIR)/block_shift.ss.txt: $(FINAL_LAYOUT) $(SDC_FILES) flow/settings.tcl scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=block VIEW_CORNER=ss VIEW_MODE=shift DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/final.spef SDC=constraints/shift.sdc)

$(READBACK_DIR)/flat.%.txt: $(READBACK_DIR)/block.%.txt $(FINAL_LAYOUT) constraints/common.sdc scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=flat VIEW_CORNER=$* DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/final.spef BLOCK_FIGURES=$<)

# the wrapper of the top, written once the port lists of the views agree
$(READBACK_DIR)/genista_tex_wrapper.v: $(VIEW).lef $(VIEW).v $(VIEW).ss.lib $(VIEW).ff.lib scripts/check_views.py
	@mkdir -p $(READBACK_DIR)
	$(PYTHON_EXE) scripts/check_views.py ports $(VIEW).lef $(VIEW).v $(VIEW).ss.lib $(VIEW).ff.lib --wrapper $@ \
	  || { rm -f $@; exit 1; }

# each Liberty view in the wrapper, with the LEF, at its own corner
$(READBACK_DIR)/model.%.txt: $(VIEW).%.lib $(VIEW).lef $(READBACK_DIR)/genista_tex_wrapper.v $(READBACK_DIR)/block.%.txt constraints/common.sdc scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=model VIEW_CORNER=$* LEF=$(VIEW).lef LIBERTY=$< WRAPPER=$(READBACK_DIR)/genista_tex_wrapper.v BLOCK_FIGURES=$(READBACK_DIR)/block.$*.txt)

# the SDC views are written at SS, where their reference registers were chosen, so at FF the
# netlist and parasitics are read with the block's own constraints
$(READBACK_DIR)/netlist.ss.txt: $(VIEW).v $(VIEW).spef $(VIEW).func.sdc scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=netlist VIEW_CORNER=ss NETLIST=$(VIEW).v SPEF=$(VIEW).spef SDC=$(VIEW).func.sdc)

$(READBACK_DIR)/netlist.ff.txt: $(VIEW).v $(VIEW).spef $(SDC_FILES) scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=netlist VIEW_CORNER=ff NETLIST=$(VIEW).v SPEF=$(VIEW).spef SDC=$(FUNC_SDC))

$(READBACK_DIR)/netlist_shift.ss.txt: $(VIEW).v $(VIEW).spef $(VIEW).shift.sdc scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=netlist VIEW_CORNER=ss VIEW_MODE=shift NETLIST=$(VIEW).v SPEF=$(VIEW).spef SDC=$(VIEW).shift.sdc)

# a bad input for the self-test: the slow model timed as the fast one
$(READBACK_DIR)/wrong_corner.ff.txt: $(VIEW).ss.lib $(VIEW).lef $(READBACK_DIR)/genista_tex_wrapper.v $(READBACK_DIR)/block.ff.txt scripts/views_timing.tcl
	$(call timing_session,$@,VIEW_SOURCE=model VIEW_CORNER=ff LEF=$(VIEW).lef LIBERTY=$< WRAPPER=$(READBACK_DIR)/genista_tex_wrapper.v BLOCK_FIGURES=$(READBACK_DIR)/block.ff.txt)

READBACK_FIGURES := $(addprefix $(READBACK_DIR)/, block.ss.txt block.ff.txt block_shift.ss.txt flat.ss.txt flat.ff.txt \
  model.ss.txt model.ff.txt netlist.ss.txt netlist.ff.txt netlist_shift.ss.txt wrong_corner.ff.txt)

# every comparison runs, and any failure fails the target
views_readback: $(VIEWS) $(READBACK_FIGURES)
	@status=0; \
	$(PYTHON_EXE) scripts/check_views.py selftest --lef $(VIEW).lef --gds $(VIEW).gds --netlist $(VIEW).v \
	  --chains $(VIEW).scan_chains.txt --timing $(READBACK_DIR)/flat.ff.txt $(READBACK_DIR)/wrong_corner.ff.txt \
	  --tolerance $(MODEL_TOLERANCE_PS) --work $(READBACK_DIR)/bad || status=1; \
	$(PYTHON_EXE) scripts/check_views.py layout $(VIEW).lef $(VIEW).gds || status=1; \
	$(PYTHON_EXE) scripts/check_views.py scan $(VIEW).v $(VIEW).scan_chains.txt || status=1; \
	for corner in ss ff; do \
	  $(PYTHON_EXE) scripts/check_views.py timing $(READBACK_DIR)/flat.$$corner.txt $(READBACK_DIR)/model.$$corner.txt \
	    --ports-only --tolerance $(MODEL_TOLERANCE_PS) --labels flat model || status=1; \
	  $(PYTHON_EXE) scripts/check_views.py timing $(READBACK_DIR)/block.$$corner.txt $(READBACK_DIR)/model.$$corner.txt \
	    --ports-only --labels block model || status=1; \
	  $(PYTHON_EXE) scripts/check_views.py timing $(READBACK_DIR)/block.$$corner.txt $(READBACK_DIR)/netlist.$$corner.txt \
	    --tolerance $(NETLIST_TOLERANCE_PS) --labels block netlist || status=1; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py timing $(READBACK_DIR)/block_shift.ss.txt $(READBACK_DIR)/netlist_shift.ss.txt \
	  --tolerance $(NETLIST_TOLERANCE_PS) --labels block netlist || status=1; \
	if [ $$status -ne 0 ]; then echo "VIEWS READBACK FAIL"; else echo "VIEWS READBACK PASS"; fi; \
	exit $$status
