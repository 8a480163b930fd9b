GRADE ?= 1066
SIGNOFF_CONFIG := $(if $(filter 1066,$(GRADE)),signoff/genista_tex.toml,signoff/genista_tex_$(GRADE).toml)
SIGNOFF_CORES := 8

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include tools/backend.mk
include flow/backend.mk
include flow/views.mk
include eco/eco.mk
include flow/grade.mk
include scripts/proofs.mk
include scripts/reports.mk
include scripts/sync_mtbf.mk

.PHONY: test ci-1066 ci-1200 ci-grade ci-function ci-eco-function ci-early check-cases model reference signoff \
  release stall_capacity grade_gds signoff_1.0 signoff_1.1 signoff_1.2

# continuous integration
# the releases' checks and the 1200 MHz grade's flow to global placement run side by side
test:
	$(MAKE) -j 2 --output-sync=recurse ci-1066 ci-1200

ci-1066:
	$(MAKE) ci-function ci-eco-function ci-flow equivalence ci-early floorplan-cases check-cases release_pins_check

ci-1200:
	$(MAKE) GRADE=1200 ci-grade

# the grade's constraints, macros and supplies at global placement, its early sign-off and the
# equivalence of its placed netlist with the patched RTL
ci-grade: ci-flow equivalence ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the testbench of release 1.1 on its patched copy of the RTL
ci-eco-function: eco_source
	signoff run signoff/genista_tex_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_function

ci-early: $(FLOW_DIR)/2_global_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/2_global_place.def

# own checks on their recorded cases
check-cases:
	python3 scripts/check_cells.py tests/cases/cells/good.def
	python3 scripts/check_cells.py tests/cases/cells/good.v

# hits beside waiting quads under result-port stalls, which the sign-off's bench also runs
stall_capacity:
	tools/bench_run.sh stall_capacity

# reference model and protocol models
reference:
	python3 -m unittest discover -s model -p 'test_*.py'

model:
	$(MAKE) -C model

# whole sign-off, rebuilt from the checkout
# release 1.0 is built to GDS, the invalidate ECO is made on its routed database (release 1.1), and
# the 1200 MHz grade is built as a layout of its own. Each layout gets the project's own checks
# (the synchronizers' failure rate among them) and its own sign-off, every step runs, and the target
# fails if any of them failed.
ECO_SIGNOFF_CONFIG := signoff/genista_tex_eco.toml
GRADE_SIGNOFF_CONFIG := signoff/genista_tex_1200.toml
ECO_CHECKS := CHECK_DIR=$(ECO_DIR) CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt
ECO_MTBF := REPORT_DEF=$(ECO_DIR)/final.def REPORT_SPEF=$(ECO_DIR)/final.spef REPORT_DIR=build/sync_mtbf/1.1

# two sign-offs fit in memory side by side with seven jobs each, and their longest checks take about
# an hour, so release 1.0 and then release 1.1 run beside the grade. Each run's figures are compared
# with those recorded; SIGNOFF_FLAGS=--release applies the release bars as well.
SIDE_CORES := 7
SIGNOFF_FLAGS :=

signoff: gds views
	$(MAKE) GRADE=1200 gds views
	@status=0; \
	$(MAKE) final_checks || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) final_checks $(ECO_CHECKS) || status=1; \
	$(MAKE) eco_frozen_check || status=1; \
	$(MAKE) scan_shift $(ECO_CHECKS) || status=1; \
	$(MAKE) GRADE=1200 final_checks || status=1; \
	$(MAKE) GRADE=1200 scan_shift || status=1; \
	$(MAKE) sync_mtbf SYNC_MTBF_THREADS=7 REPORT_DIR=build/sync_mtbf/1.0 || status=1; \
	$(MAKE) sync_mtbf_case REPORT_DIR=build/sync_mtbf/1.0 || status=1; \
	$(MAKE) sync_mtbf $(ECO_MTBF) || status=1; \
	$(MAKE) GRADE=1200 sync_mtbf REPORT_DIR=build/sync_mtbf/1.2 || status=1; \
	mkdir -p build/signoff; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIDE_CORES) $(SIGNOFF_FLAGS) > build/signoff/release_1.0.log 2>&1; first=$$?; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIDE_CORES) $(SIGNOFF_FLAGS) > build/signoff/release_1.1.log 2>&1; \
	  exit $$(( first | $$? )); } & releases=$$!; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIDE_CORES) $(SIGNOFF_FLAGS) > build/signoff/release_1.2.log 2>&1 & grade=$$!; \
	wait $$releases || status=1; \
	wait $$grade || status=1; \
	tail -n 40 build/signoff/release_1.0.log build/signoff/release_1.1.log build/signoff/release_1.2.log; \
	verdicts=$$(for log in build/signoff/release_1.0.log build/signoff/release_1.1.log build/signoff/release_1.2.log; do \
	  tail -n 1 $$log | cut -d' ' -f1-3; done | paste -sd ',' -); \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF FAIL: $$verdicts"; \
	elif echo "$$verdicts" | grep -q OPEN; then echo "MAKE SIGNOFF OPEN: $$verdicts"; status=1; \
	else echo "MAKE SIGNOFF PASS: $$verdicts"; fi; \
	exit $$status

# the same with the release bars, which want the shared lock beside the checkout
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# one sign-off alone, with every job: make signoff_1.0, signoff_1.1 or signoff_1.2
SIGNOFF_1.0 := $(SIGNOFF_CONFIG)
SIGNOFF_1.1 := $(ECO_SIGNOFF_CONFIG)
SIGNOFF_1.2 := $(GRADE_SIGNOFF_CONFIG)
LAYOUT_1.0 := gds
LAYOUT_1.1 := eco_gds
LAYOUT_1.2 := grade_gds

grade_gds:
	$(MAKE) GRADE=1200 gds

signoff_1.0 signoff_1.1 signoff_1.2: signoff_%:
	$(MAKE) $(LAYOUT_$*)
	mkdir -p build/signoff
	signoff run $(SIGNOFF_$*) -j 14 $(SIGNOFF_FLAGS) --out build/signoff/alone_$* > build/signoff/alone_$*.log 2>&1; \
	  status=$$?; tail -n 40 build/signoff/alone_$*.log; exit $$status
