# ROUTED TARGETS
ROUTED_SLICE_ODB ?= $(CURDIR)/build/mmu_slice/results/asap7/mmu_slice/base/6_final.odb
ROUTED_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
ROUTED_OUT := $(CURDIR)/build/routed_targets$(CHECK_SUFFIX)
ROUTED_CASES := $(CURDIR)/tests/cases
ROUTED_SCRIPTS := $(CURDIR)/flow/check

# Each level's chain list is the scan_chains.txt that the flow writes beside its database.
routed_chains = $(dir $(1))scan_chains.txt

# Level, database, and for the top the slice's chain list. The script needs no flow settings, so it runs in a plain
# OpenROAD session of one thread.
routed_check = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_CHAINS=$(call routed_chains,$(2)) CHECK_SLICE_CHAINS=$(3) \
	openroad -no_init -no_splash -threads 1 -exit $(ROUTED_SCRIPTS)/routed_targets.tcl

.PHONY: routed-targets routed-targets-bad

# Both levels print their tables, and make fails after both have run.
routed-targets:
	mkdir -p $(ROUTED_OUT)
	status=0; \
	$(call routed_check,slice,$(ROUTED_SLICE_ODB)) > $(ROUTED_OUT)/slice.log 2>&1 || status=1; \
	cat $(ROUTED_OUT)/slice.log; \
	$(call routed_check,top,$(ROUTED_TOP_ODB),$(call routed_chains,$(ROUTED_SLICE_ODB))) \
	  > $(ROUTED_OUT)/top.log 2>&1 || status=1; \
	cat $(ROUTED_OUT)/top.log; \
	exit $$status

# NEGATIVE TESTS
# Bad copies of both routed databases must fail with the lines listed in tests/cases (expect_failure is the one of
# rules.mk). Each copy gets the chain list of its source beside it. The top's copy is checked against a slice chain
# list that does not exist, which must fail as well.
ROUTED_BAD := $(ROUTED_OUT)/bad
routed_bad_copy = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_CHAINS=$(call routed_chains,$(2)) \
	BAD_ODB=$(ROUTED_BAD)/$(1)/$(1).odb openroad -no_init -no_splash -threads 1 -exit \
	$(ROUTED_SCRIPTS)/routed_targets_bad.tcl > $(ROUTED_BAD)/$(1)/copy.log && \
	cp $(call routed_chains,$(2)) $(ROUTED_BAD)/$(1)/scan_chains.txt

routed-targets-bad:
	rm -rf $(ROUTED_BAD) && mkdir -p $(ROUTED_BAD)/slice $(ROUTED_BAD)/top
	$(call routed_bad_copy,slice,$(ROUTED_SLICE_ODB))
	$(call routed_bad_copy,top,$(ROUTED_TOP_ODB))
	status=0; $(call routed_check,slice,$(ROUTED_BAD)/slice/slice.odb) > $(ROUTED_BAD)/slice.out 2>&1 || status=$$?; \
	$(call expect_failure,routed_targets,$(ROUTED_BAD)/slice.out,$(ROUTED_CASES)/routed_targets_slice.expected)
	status=0; $(call routed_check,top,$(ROUTED_BAD)/top/top.odb,$(ROUTED_BAD)/missing_scan_chains.txt) \
	  > $(ROUTED_BAD)/top.out 2>&1 || status=$$?; \
	$(call expect_failure,routed_targets,$(ROUTED_BAD)/top.out,$(ROUTED_CASES)/routed_targets_top.expected)
