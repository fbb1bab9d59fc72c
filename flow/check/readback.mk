# HAND-OFF READ-BACK
READBACK_DIR ?= $(CURDIR)/build/handoff
READBACK_OUT := $(CURDIR)/build/readback
READBACK_PLATFORM := $(FLOW_HOME)/platforms/asap7
READBACK_CASES := $(CURDIR)/tests/cases

readback_session = cd $(CURDIR) && RB_DIR=$(1) RB_LEVEL=$(2) RB_CORNER=$(3) RB_OUT=$(4) RB_FACTS=$(4)/$(2).ports \
	PLATFORM_DIR=$(READBACK_PLATFORM) \
	openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/flow/check/$(5).tcl > $(4)/$(2)_$(3)_$(5).log 2>&1
readback_gds = RB_DIR=$(1) klayout -b -r $(CURDIR)/flow/check/readback_gds.py > $(2)/gds.log 2>&1
readback_show = grep -h -E '^(readback|HANDOFF READBACK)' $(1)

.PHONY: handoff-readback handoff-readback-bad

handoff-readback:
	rm -rf $(READBACK_OUT)/good && mkdir -p $(READBACK_OUT)/good
	status=0; \
	$(call readback_gds,$(READBACK_DIR),$(READBACK_OUT)/good) || status=1; \
	for level in mmu_slice mmu_top; do \
	  $(call readback_session,$(READBACK_DIR),$${level},ss,$(READBACK_OUT)/good,readback_netlist) \
	    || { echo "readback: $${level} netlist session failed"; status=1; continue; }; \
	  for corner in ss ff; do \
	    $(call readback_session,$(READBACK_DIR),$${level},$${corner},$(READBACK_OUT)/good,readback) || status=1; \
	  done; \
	done; \
	$(call readback_show,$(READBACK_OUT)/good/gds.log $(READBACK_OUT)/good/*_readback.log); \
	n=$$(cat $(READBACK_OUT)/good/gds.log $(READBACK_OUT)/good/*_readback.log | grep -c '^HANDOFF READBACK PASS'); \
	if [ $$n -ne 5 ]; then echo "handoff-readback: $$n of 5 parts passed"; status=1; fi; \
	exit $$status

# NEGATIVE TEST
# A copy of the folder with a pin missing from the top's abstract, a pin inside the outline, an input's arcs
# missing from the top's SS view and a shape outside the slice's outline must fail with the lines listed in
# tests/cases (expect_failure is the one of flow/check/rules.mk).
handoff-readback-bad:
	rm -rf $(READBACK_OUT)/bad && mkdir -p $(READBACK_OUT)/bad/views
	RB_DIR=$(READBACK_DIR) RB_BAD=$(READBACK_OUT)/bad/views klayout -b -r $(CURDIR)/flow/check/readback_bad.py
	status=0; \
	$(call readback_gds,$(READBACK_OUT)/bad/views,$(READBACK_OUT)/bad) || status=1; \
	$(call readback_session,$(READBACK_OUT)/bad/views,mmu_top,ss,$(READBACK_OUT)/bad,readback_netlist) || status=1; \
	$(call readback_session,$(READBACK_OUT)/bad/views,mmu_top,ss,$(READBACK_OUT)/bad,readback) || status=1; \
	cat $(READBACK_OUT)/bad/gds.log $(READBACK_OUT)/bad/mmu_top_ss_readback.log > $(READBACK_OUT)/bad/check.out; \
	$(call readback_show,$(READBACK_OUT)/bad/check.out); \
	$(call expect_failure,handoff_readback,$(READBACK_OUT)/bad/check.out,$(READBACK_CASES)/handoff_readback_bad.expected)
