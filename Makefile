SIGNOFF_CONFIG := signoff/genista_tex.toml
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

.PHONY: test ci-function ci-eco-function ci-early check-cases model reference signoff release stall_capacity

# continuous integration
test: ci-function ci-eco-function ci-flow equivalence ci-early floorplan-cases check-cases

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

# hits beside waiting quads under result-port stalls, a listed miss kept out of the sign-off's bench
stall_capacity:
	tools/bench_run.sh stall_capacity

# reference model and protocol models
reference:
	python3 -m unittest discover -s model -p 'test_*.py'

model:
	$(MAKE) -C model

# whole sign-off, rebuilt from the checkout
# release 1.0 is built to GDS and signed off, the invalidate ECO is made on its routed database,
# and the ECO layout, which the views come from, gets the project's own checks and its own sign-off.
# every step runs, and the target fails if any of them failed
ECO_SIGNOFF_CONFIG := signoff/genista_tex_eco.toml
ECO_CHECKS := CHECK_DIR=$(ECO_DIR) CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt

# the two sign-offs run side by side with seven jobs each, since their longest checks take an hour.
# release 1.0's figures are compared with those recorded for it, and release 1.1 records its own
SIDE_CORES := 7

signoff: gds views
	@status=0; \
	$(MAKE) final_checks || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) final_checks $(ECO_CHECKS) || status=1; \
	$(MAKE) scan_shift $(ECO_CHECKS) || status=1; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIDE_CORES) > build/signoff/release_1.0.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIDE_CORES) --record > build/signoff/release_1.1.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 40 build/signoff/release_1.0.log build/signoff/release_1.1.log; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF FAIL"; else echo "MAKE SIGNOFF PASS"; fi; \
	exit $$status

# release bars on both signed-off layouts
release: gds views
	@status=0; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIDE_CORES) --release --out build/signoff/release > build/signoff/release.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIDE_CORES) --release --out build/signoff/release_eco > build/signoff/release_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 40 build/signoff/release.log build/signoff/release_eco.log; \
	exit $$status
