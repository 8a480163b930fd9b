# speed grade
# the 1066 MHz grade of releases 1.0 and 1.1 builds in build/ from rtl/; another grade builds in
# build/gGRADE/ from a patched copy of the RTL (flow/grade.mk), and flow/settings.tcl reads GRADE
# to switch the grade's own settings on
GRADE ?= 1066
export GRADE
ifeq ($(GRADE),1066)
BUILD_ROOT := build
RTL_DIR := rtl
else
BUILD_ROOT := build/g$(GRADE)
RTL_DIR := $(BUILD_ROOT)/source/rtl
endif

SYNTH_DIR := $(BUILD_ROOT)/synth
FLOW_DIR := $(BUILD_ROOT)/flow

# GRADE_WITHOUT names layout changes of the grade to leave out (flow/settings.tcl), in a folder of its own
GRADE_WITHOUT ?=
export GRADE_WITHOUT
ifneq ($(strip $(GRADE_WITHOUT)),)
FLOW_DIR := $(FLOW_DIR)_without_$(subst $(eval) ,_,$(strip $(GRADE_WITHOUT)))
endif
NETLIST := $(SYNTH_DIR)/genista_tex.v

# RTL_SOURCES are the files that synthesis reads and RTL_FILES those whose content decides them
RTL_SOURCES := $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))
ifeq ($(GRADE),1066)
RTL_FILES := $(RTL_SOURCES)
SYNTH_ARGS :=
GRADE_SETTINGS :=
else
RTL_FILES := $(BUILD_ROOT)/source/rtl.sums
SYNTH_ARGS := rtl_dir $(RTL_DIR)
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
endif
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_SETUP := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl $(SDC_FILES) flow/flow.mk tools/tools.mk

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) flow/settings.tcl $(GRADE_SETTINGS) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SETUP) flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
  flow/region.tcl flow/power.tcl flow/pins.tcl flow/release_pins.tcl
GLOBAL_PLACE_INPUTS := $(FLOW_DIR)/1_floorplan.odb $(FLOW_SETUP) flow/global_place.tcl
PLACE_INPUTS := $(FLOW_DIR)/2_global_place.odb $(FLOW_SETUP) flow/place.tcl
REPORT_INPUTS := $(FLOW_DIR)/3_place.odb $(FLOW_SETUP) flow/report_place.tcl
PICTURE_INPUTS := $(FLOW_DIR)/3_place.def flow/settings.tcl flow/picture.tcl

.PHONY: synth floorplan global_place place picture ci-flow floorplan-cases release_pins_check

# content stamps
# each stage waits on a file of its inputs' sums, which is rewritten only when a sum changes,
# so a stage is redone when the content of an input changes and not when only its date does
%.sums: content-stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-stamp,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

content-stamp:

# run_stage: log name, script
define run_stage
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT_COMMAND) $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# synthesis
$(SYNTH_DIR)/synth.sums: $(SYNTH_INPUTS)
$(NETLIST): $(SYNTH_DIR)/synth.sums
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) $(SYNTH_ARGS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.txt

synth: $(NETLIST)

# floorplan, macros, scan flops, region, grid and pins
$(FLOW_DIR)/floorplan.sums: $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/floorplan.sums
	$(call run_stage,floorplan,flow/floorplan.tcl)

floorplan: $(FLOW_DIR)/1_floorplan.odb

# global placement
$(FLOW_DIR)/global_place.sums: $(GLOBAL_PLACE_INPUTS)
$(FLOW_DIR)/2_global_place.odb $(FLOW_DIR)/2_global_place.def &: $(FLOW_DIR)/global_place.sums
	$(call run_stage,global_place,flow/global_place.tcl)

global_place: $(FLOW_DIR)/2_global_place.odb

# repair and detailed placement
$(FLOW_DIR)/place.sums: $(PLACE_INPUTS)
$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def &: $(FLOW_DIR)/place.sums
	$(call run_stage,place,flow/place.tcl)

$(FLOW_DIR)/report_place.sums: $(REPORT_INPUTS)
$(FLOW_DIR)/reports/place_setup.rpt: $(FLOW_DIR)/report_place.sums
	$(call run_stage,report_place,flow/report_place.tcl)

place: $(FLOW_DIR)/reports/place_setup.rpt
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def

# layout picture
# the router draws no pictures, so OpenROAD renders one large and ImageMagick shrinks it
$(FLOW_DIR)/picture.sums: $(PICTURE_INPUTS)
$(FLOW_DIR)/genista_tex.png: $(FLOW_DIR)/picture.sums
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/genista_tex_full.png -resize 700x $@

picture: $(FLOW_DIR)/genista_tex.png

# continuous integration through global placement
# global placement's coordinates are rounded when written, so fenced cells on the fence's edge may
# stand up to 5 nm over it; the legal placement is held to the fence exactly (target place)
ci-flow: $(FLOW_DIR)/2_global_place.odb
	$(call run_stage,ci_checks,flow/ci_checks.tcl)
	@grep "CI FLOW" $(FLOW_DIR)/ci_checks.log
	python3 scripts/check_floorplan.py --tolerance 0.005 $(FLOW_DIR)/2_global_place.def

# floorplan check on its own cases
floorplan-cases:
	python3 scripts/check_floorplan.py tests/cases/floorplan/good.def
	@for case in pin_moved halo_missing trf_outside; do \
	  if python3 scripts/check_floorplan.py tests/cases/floorplan/$$case.def; then \
	    echo "check_floorplan passed $$case.def, which breaks the floorplan"; exit 1; \
	  fi; \
	done
	@if python3 scripts/check_floorplan.py --tolerance 0.005 tests/cases/floorplan/trf_edge.def; then \
	  echo "check_floorplan passed trf_edge.def, whose register stands 10 nm over the fence"; exit 1; \
	fi

# the pins that the 1200 MHz grade takes, against release 1.0's floorplan
release_pins_check: build/flow/1_floorplan.def
	python3 flow/pin_file.py $< > build/flow/release_pins.tcl
	cmp build/flow/release_pins.tcl flow/release_pins.tcl \
	  || { echo "flow/release_pins.tcl differs from release 1.0's floorplan"; exit 1; }
