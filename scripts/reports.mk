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
