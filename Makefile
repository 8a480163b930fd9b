SIGNOFF_CONFIG := signoff/genista_tex.toml
SIGNOFF_CORES := 8

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include tools/backend.mk
include flow/backend.mk
include flow/views.mk
include eco/eco.mk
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

signoff: gds views
	@status=0; \
	$(MAKE) final_checks || status=1; \
	$(MAKE) scan_shift || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) final_checks $(ECO_CHECKS) || status=1; \
	$(MAKE) scan_shift $(ECO_CHECKS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF FAIL"; else echo "MAKE SIGNOFF PASS"; fi; \
	exit $$status

# release bars on both signed-off layouts
release: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release_eco || status=1; \
	exit $$status
