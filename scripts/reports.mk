REPORT_DIR ?= build/reports
REPORT_DEF ?= $(FLOW_DIR)/final.def
REPORT_SPEF ?= $(FLOW_DIR)/final.spef
REPORT_NETLIST ?= $(FLOW_DIR)/final.v
REPORT_THREADS ?= 3

# a layout is read from its DEF, or from its netlist when REPORT_DEF is empty, which leaves the pin edges out
REPORT_DESIGN = $(if $(REPORT_DEF),DEF=$(REPORT_DEF),NETLIST=$(REPORT_NETLIST))
PORT_SLACK_COMMAND = openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/port_slack.tcl

.PHONY: port_slack port_slack_case

# port slack by interface in both modes at both corners, extracted wires
# make port_slack REPORT_DEF=build/eco/final.def REPORT_SPEF=build/eco/final.spef REPORT_DIR=build/eco/reports
port_slack:
	@mkdir -p $(REPORT_DIR)
	status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(REPORT_DIR)/port_slack_$$mode.$$corner.log; \
	    MODE=$$mode CORNER=$$corner $(REPORT_DESIGN) SPEF=$(REPORT_SPEF) $(PORT_SLACK_COMMAND) > $$log 2>&1 || status=1; \
	    sed -n '/^interface/,$$p' $$log | grep -v '^PORT SLACK\|^\[WARNING'; \
	    tail -n 1 $$log; \
	    grep -q '^PORT SLACK PASS' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# recorded case
port_slack_case:
	@mkdir -p $(REPORT_DIR)
	NETLIST=tests/cases/port_slack/good.v SDC=tests/cases/port_slack/case.sdc \
	  openroad -no_init -no_splash -threads 1 -exit scripts/port_slack.tcl > $(REPORT_DIR)/port_slack_case.log 2>&1; \
	  status=$$?; tail -n 1 $(REPORT_DIR)/port_slack_case.log; exit $$status

check-cases: port_slack_case

# failing setup paths by class at SS with extracted wires, for any layout and constraints
# make path_classes REPORT_DEF=build/eco/final.def REPORT_SPEF=build/eco/final.spef PATH_SDC=constraints/func_1200.sdc
PATH_SDC ?= constraints/func.sdc
PATH_SLACK_BELOW ?= 0

.PHONY: path_classes

path_classes:
	@mkdir -p $(REPORT_DIR)
	$(REPORT_DESIGN) SPEF=$(REPORT_SPEF) SDC=$(PATH_SDC) PATHS=$(REPORT_DIR)/path_classes.tsv \
	  SLACK_BELOW=$(PATH_SLACK_BELOW) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit \
	  scripts/path_classes.tcl > $(REPORT_DIR)/path_classes.log 2>&1 || { tail -n 5 $(REPORT_DIR)/path_classes.log; exit 1; }
	@grep "PATH CLASSES\|^wns\|^tns" $(REPORT_DIR)/path_classes.log
	python3 scripts/path_classes.py $(REPORT_DIR)/path_classes.tsv

POWER_SDC ?= $(if $(filter 1066,$(GRADE)),constraints/func.sdc,constraints/func_$(GRADE).sdc)
POWER_IR_THREADS ?= 4
POWER_IR_COMMAND = nice openroad -no_init -no_splash -threads $(POWER_IR_THREADS) -exit scripts/power_ir.tcl

.PHONY: power_ir power_ir_case

# power and static ir drop at the typical corner, fed at the M9 supply pins
# make power_ir REPORT_DEF=build/eco/final.def REPORT_SPEF=build/eco/final.spef REPORT_DIR=build/eco/reports
power_ir:
	@mkdir -p $(REPORT_DIR)/power_ir
	@log=$(REPORT_DIR)/power_ir.log; \
	DEF=$(REPORT_DEF) SPEF=$(REPORT_SPEF) SDC=$(POWER_SDC) OUTPUT_DIR=$(REPORT_DIR)/power_ir \
	  $(POWER_IR_COMMAND) > $$log 2>&1; \
	status=$$?; \
	sed -n '/: typical corner/,$$p' $$log | grep -v '^POWER IR\|^\[WARNING\|^\[INFO'; \
	if grep -q '^POWER IR \(PASS\|FAIL\)' $$log; then grep '^POWER IR' $$log; \
	else echo "POWER IR FAIL: the analysis ended with no verdict (exit $$status), see $$log"; status=1; fi; \
	grep -q '^POWER IR PASS' $$log || status=1; \
	exit $$status

# the release layout with all VDD M8 straps but the southmost taken out cuts six SRAMs off VDD,
# and the check must fail on it
power_ir_case:
	@mkdir -p $(REPORT_DIR)/power_ir_case
	@log=$(REPORT_DIR)/power_ir_case.log; \
	python3 tests/cases/power_ir/south_strap_only.py $(REPORT_DEF) $(REPORT_DIR)/power_ir_case/south_strap_only.def || exit 1; \
	DEF=$(REPORT_DIR)/power_ir_case/south_strap_only.def SPEF=$(REPORT_SPEF) SDC=$(POWER_SDC) \
	  OUTPUT_DIR=$(REPORT_DIR)/power_ir_case $(POWER_IR_COMMAND) > $$log 2>&1; \
	status=$$?; \
	tail -n 1 $$log; \
	rm -f $(REPORT_DIR)/power_ir_case/south_strap_only.def; \
	test $$status -ne 0 && grep -q '^POWER IR FAIL: .*VDD grid is not connected' $$log
