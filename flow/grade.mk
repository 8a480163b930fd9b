# the speed grade's source: the RTL and testbench of release 1.1 (the release's with the invalidate
# patches of eco/), and the grade's own RTL patches in grade/GRADE/, if any, applied to a copy
GRADE_SOURCE := $(BUILD_ROOT)/source
GRADE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_PERIOD_NS = $(shell echo 'source constraints/grade_$(GRADE).tcl; puts [expr {$$clock_period / 1000.0}]' | tclsh)

.PHONY: grade_source

ifneq ($(GRADE),1066)
$(BUILD_ROOT)/source.sums: $(sort $(wildcard rtl/*.sv)) $(TB_FILES) $(GRADE_PATCHES) design.json eco/design.py \
  constraints/grade_$(GRADE).tcl flow/grade.mk

# the copy, and the sums of its RTL, which synthesis waits on
$(GRADE_SOURCE)/rtl.sums $(BUILD_ROOT)/design.json &: $(BUILD_ROOT)/source.sums
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/design.py design.json $(GRADE_SOURCE) --period $(GRADE_PERIOD_NS) \
	  --sdc constraints/func_$(GRADE).sdc > $(BUILD_ROOT)/design.json
	sha256sum $(GRADE_SOURCE)/rtl/*.sv > $(GRADE_SOURCE)/rtl.sums

grade_source: $(GRADE_SOURCE)/rtl.sums
endif
