SIGNOFF_CONFIG := signoff/genista_tex.toml
SIGNOFF_CORES := 8

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include tools/backend.mk
include flow/backend.mk
include flow/views.mk
include scripts/proofs.mk
include scripts/reports.mk

.PHONY: test ci-function ci-early check-cases model reference signoff release stall_capacity

# continuous integration
test: ci-function ci-flow equivalence ci-early floorplan-cases check-cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-early: $(FLOW_DIR)/2_global_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/2_global_place.def

# own checks on their recorded cases
check-cases:
	python3 scripts/check_cells.py tests/cases/cells/good.def
	python3 scripts/check_cells.py tests/cases/cells/good.v

# hits beside waiting quads under result-port stalls, a listed miss kept out of the sign-off's bench
stall_capacity:
	tools/bench_run.sh stall_capacity

# reference model and protocol models
reference:
	python3 -m unittest discover -s model -p 'test_*.py'

model:
	$(MAKE) -C model

# whole sign-off of the routed block, rebuilt from the checkout
# synthesis, layout to GDS with both timing rounds, and the views come first, then the
# project's own checks on the same layout, and the sign-off records its figures
signoff: gds views
	$(MAKE) final_checks
	$(MAKE) scan_shift
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record

# release bars on the signed-off layout
release: gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release
