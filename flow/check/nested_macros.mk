# NESTED MACROS
# The register files have no GDS, so the top's GDS shows the slices' via pads on their supply bars as isolated M4.
# This check draws the macros' pins back in and runs the kit's M4 width rules over the whole die.
NESTED_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
NESTED_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
NESTED_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
NESTED_OUT := $(CURDIR)/build/nested_drc$(CHECK_SUFFIX)
NESTED_CASES := $(CURDIR)/tests/cases

nested_check = CHECK_GDS=$(1) CHECK_LEF=$(NESTED_LEF) CHECK_DECK=$(NESTED_DECK) CHECK_WORK=$(2) \
	klayout -b -r $(CURDIR)/flow/check/nested_macros.py

.PHONY: nested-macros nested-macros-bad

nested-macros:
	mkdir -p $(NESTED_OUT)/top
	status=0; $(call nested_check,$(NESTED_GDS),$(NESTED_OUT)/top) > $(NESTED_OUT)/top.log 2>&1 || status=1; \
	cat $(NESTED_OUT)/top.log; \
	exit $$status

# NEGATIVE TEST
# A copy of the top's GDS gets one shape per width rule in a free area and one via pad between two supply bars of
# a macro. The check must fail on it with the lines listed in tests/cases (expect_failure is the one of rules.mk).
NESTED_BAD := $(NESTED_OUT)/bad

nested-macros-bad:
	rm -rf $(NESTED_BAD) && mkdir -p $(NESTED_BAD)
	BAD_GDS=$(NESTED_BAD)/mmu_top.gds $(call nested_check,$(NESTED_GDS),$(NESTED_BAD)) > $(NESTED_BAD)/copy.log 2>&1 \
	  || { cat $(NESTED_BAD)/copy.log; exit 1; }
	cat $(NESTED_BAD)/copy.log
	status=0; $(call nested_check,$(NESTED_BAD)/mmu_top.gds,$(NESTED_BAD)) > $(NESTED_BAD)/check.out 2>&1 \
	  || status=$$?; \
	cat $(NESTED_BAD)/check.out; \
	$(call expect_failure,nested_macros,$(NESTED_BAD)/check.out,$(NESTED_CASES)/nested_macros_bad.expected)
