REPORT_DIR ?= build/reports
REPORT_DEF ?= $(FLOW_DIR)/final.def
REPORT_SPEF ?= $(FLOW_DIR)/final.spef

SYNC_MTBF_SDC ?= $(if $(filter 1066,$(GRADE)),constraints/func.sdc,constraints/func_$(GRADE).sdc)
SYNC_MTBF_THREADS ?= 4
SYNC_MTBF_COMMAND = nice openroad -no_init -no_splash -threads $(SYNC_MTBF_THREADS) -exit scripts/sync_mtbf.tcl

# metastability of the first-stage cells at SS, shared by every layout: six searches of about 40
# simulations each, about 15 minutes with seven jobs
SYNC_SPICE_DIR := build/sync_mtbf
SYNC_SPICE_RESULTS := $(SYNC_SPICE_DIR)/metastability.tsv

.PHONY: sync_mtbf sync_mtbf_case

$(SYNC_SPICE_DIR)/spice.sums: scripts/sync_mtbf_spice.py
$(SYNC_SPICE_RESULTS): $(SYNC_SPICE_DIR)/spice.sums
	@mkdir -p $(SYNC_SPICE_DIR)
	nice python3 scripts/sync_mtbf_spice.py --output $@ --work $(SYNC_SPICE_DIR)/spice --jobs $(SYNC_MTBF_THREADS) \
	  > $(SYNC_SPICE_DIR)/metastability.log 2>&1; status=$$?; \
	  grep -v ' V, ' $(SYNC_SPICE_DIR)/metastability.log; exit $$status

# failure rate of every synchronizer, in one block and in the GPU top's eight copies, at SS
# make sync_mtbf REPORT_DEF=build/eco/final.def REPORT_SPEF=build/eco/final.spef REPORT_DIR=build/sync_mtbf/1.1
sync_mtbf: $(SYNC_SPICE_RESULTS)
	@mkdir -p $(REPORT_DIR)
	@log=$(REPORT_DIR)/sync_mtbf_sta.log; \
	rm -f $(REPORT_DIR)/sync_mtbf_sta.tsv; \
	DEF=$(REPORT_DEF) SPEF=$(REPORT_SPEF) SDC=$(SYNC_MTBF_SDC) OUTPUT=$(REPORT_DIR)/sync_mtbf_sta.tsv \
	  $(SYNC_MTBF_COMMAND) > $$log 2>&1; \
	grep -A2 '^[a-z_]*sync \|^[a-z_]*reset ' $$log | grep -v '^--'; \
	if ! grep -q '^SYNC STA \(PASS\|FAIL\)' $$log; then \
	  echo "SYNC STA FAIL: the timing ended with no verdict, see $$log"; fi; \
	grep '^SYNC STA' $$log; \
	python3 scripts/sync_mtbf.py --spice $(SYNC_SPICE_RESULTS) --sta $(REPORT_DIR)/sync_mtbf_sta.tsv

# a layout without the request synchronizer's second stage, a stated resolution time of 60 ps in
# the request synchronizer and a request edge slower than the fitted one must each fail
sync_mtbf_case: $(SYNC_SPICE_RESULTS)
	@mkdir -p $(REPORT_DIR)/sync_mtbf_case
	@folder=$(REPORT_DIR)/sync_mtbf_case; \
	rm -f $$folder/sta.tsv; \
	python3 tests/cases/sync_mtbf/second_stage_removed.py $(REPORT_DEF) $$folder/second_stage_removed.def || exit 1; \
	DEF=$$folder/second_stage_removed.def SPEF=$(REPORT_SPEF) SDC=$(SYNC_MTBF_SDC) OUTPUT=$$folder/sta.tsv \
	  $(SYNC_MTBF_COMMAND) > $$folder/sta.log 2>&1; \
	status=$$?; \
	rm -f $$folder/second_stage_removed.def; \
	tail -n 1 $$folder/sta.log; \
	python3 scripts/sync_mtbf.py --spice $(SYNC_SPICE_RESULTS) --sta $$folder/sta.tsv > $$folder/mtbf.log; \
	combined=$$?; \
	tail -n 1 $$folder/mtbf.log; \
	python3 scripts/sync_mtbf.py --spice $(SYNC_SPICE_RESULTS) --sta tests/cases/sync_mtbf/short_resolution.tsv \
	  > $$folder/short_resolution.log; \
	short=$$?; \
	tail -n 1 $$folder/short_resolution.log; \
	python3 scripts/sync_mtbf.py --spice $(SYNC_SPICE_RESULTS) --sta tests/cases/sync_mtbf/slow_edge.tsv \
	  > $$folder/slow_edge.log; \
	slow=$$?; \
	tail -n 1 $$folder/slow_edge.log; \
	test $$status -ne 0 && grep -q '^SYNC STA FAIL: .*request_sync: no single flop' $$folder/sta.log && \
	  test $$combined -ne 0 && grep -q '^SYNC MTBF FAIL: no synchronizer timing' $$folder/mtbf.log && \
	  test $$short -ne 0 && grep -q '^SYNC MTBF FAIL: .* below 1000 years' $$folder/short_resolution.log && \
	  test $$slow -ne 0 && grep -q '^SYNC MTBF FAIL: request_sync: slew 120.0 ps at D above' $$folder/slow_edge.log
