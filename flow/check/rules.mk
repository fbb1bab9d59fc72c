CHECK_DIR := $(CURDIR)/flow/check
CHECK_CASES := $(CURDIR)/tests/cases
SLICE_CONFIG := $(CURDIR)/flow/mmu_slice/config.mk

# The check scripts run in the ORFS environment of the slice, so that they read the flow's own settings. Each gets
# a work folder of its own for the session log.
check_session = CHECK_ODB=$(2) $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(1) RUN_SCRIPT=$(CHECK_DIR)/$(3).tcl \
	RUN_LOG_NAME_STEM=$(3) $(4) run

.PHONY: ci-slice-place ci-slice-place-checks slice-targets check-targets-bad

# CI PLACEMENT
CI_SLICE_WORK ?= $(CURDIR)/build/ci/mmu_slice
CI_SLICE_RESULTS = $(CI_SLICE_WORK)/results/asap7/mmu_slice/base
CI_SLICE_LOGS = $(CI_SLICE_WORK)/logs/asap7/mmu_slice/base

# The slice to global placement, from an empty folder.
ci-slice-place:
	rm -rf $(CI_SLICE_WORK)
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(CI_SLICE_WORK) 3_3_place_gp

# Both checks run on the globally placed database, and make fails after both have printed. The flow check reads
# the stage logs, so it runs before the rest of the placement adds to them.
ci-slice-place-checks:
	status=0; \
	CHECK_LOGS=$(CI_SLICE_LOGS) \
	  $(call check_session,$(CI_SLICE_WORK),$(CI_SLICE_RESULTS)/3_3_place_gp.odb,flow_check) || status=1; \
	CHECK_CHAINS=$(CI_SLICE_RESULTS)/scan_chains.txt \
	  $(call check_session,$(CI_SLICE_WORK),$(CI_SLICE_RESULTS)/3_3_place_gp.odb,slice_targets) || status=1; \
	exit $$status

# PLACED SLICE
slice-targets:
	CHECK_CHAINS=$(SLICE_RESULTS)/scan_chains.txt \
	  $(call check_session,$(CURDIR)/build/check/targets,$(SLICE_RESULTS)/3_place.odb,slice_targets)

# NEGATIVE TESTS
# Bad copies of a placed database must fail the checks with the lines listed in tests/cases. The copies are made
# from the CI database unless CHECK_BAD_SOURCE names another one with its scan_chains.txt beside it.
CHECK_BAD_SOURCE ?= $(CI_SLICE_RESULTS)/3_3_place_gp.odb
CHECK_BAD := $(CURDIR)/build/check/bad
CHECK_BAD_CHAINS = $(dir $(CHECK_BAD_SOURCE))scan_chains.txt

# Passes when the check exited non-zero and printed every expected line.
expect_failure = if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
	missing=0; \
	while read -r pattern; do \
	  if [ -n "$$pattern" ] && ! grep -Eq -- "$$pattern" $(2); then echo "missing from $(1): $$pattern"; missing=1; fi; \
	done < $(3); \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "$(1) fails as expected on $(notdir $(3))"

check-targets-bad:
	rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)/logs
	BAD_ODB=$(CHECK_BAD)/targets.odb CHECK_CHAINS=$(CHECK_BAD_CHAINS) \
	  $(call check_session,$(CHECK_BAD)/work,$(CHECK_BAD_SOURCE),targets_bad) > $(CHECK_BAD)/targets_bad.log
	BAD_ODB=$(CHECK_BAD)/outline.odb \
	  $(call check_session,$(CHECK_BAD)/work,$(CHECK_BAD_SOURCE),outline_bad) > $(CHECK_BAD)/outline_bad.log
	BAD_ODB=$(CHECK_BAD)/flow.odb BAD_LOG=$(CHECK_BAD)/logs/1_synth.log \
	  CHECK_SDC="$(CURDIR)/constraints/mmu_slice_flow.sdc $(CHECK_CASES)/flow_check_unmatched.sdc" \
	  $(call check_session,$(CHECK_BAD)/work,$(CHECK_BAD_SOURCE),flow_bad) > $(CHECK_BAD)/flow_bad.log
	status=0; CHECK_CHAINS=$(CHECK_BAD_CHAINS) \
	  $(call check_session,$(CHECK_BAD)/work,$(CHECK_BAD)/targets.odb,slice_targets) \
	  > $(CHECK_BAD)/targets.out 2>&1 || status=$$?; \
	$(call expect_failure,slice_targets,$(CHECK_BAD)/targets.out,$(CHECK_CASES)/targets_bad.expected)
	status=0; CHECK_CHAINS=$(CHECK_BAD_CHAINS) \
	  $(call check_session,$(CHECK_BAD)/work,$(CHECK_BAD)/outline.odb,slice_targets,MAX_ROUTING_LAYER=M7 \
	  SLICE_SETUP=$(CHECK_CASES)/slice_setup_bad.tcl) \
	  > $(CHECK_BAD)/outline.out 2>&1 || status=$$?; \
	$(call expect_failure,slice_targets,$(CHECK_BAD)/outline.out,$(CHECK_CASES)/outline_bad.expected)
	status=0; CHECK_LOGS=$(CHECK_BAD)/logs \
	  CHECK_SDC="$(CURDIR)/constraints/mmu_slice_flow.sdc $(CHECK_CASES)/flow_check_unmatched.sdc" \
	  $(call check_session,$(CHECK_BAD)/work,$(CHECK_BAD)/flow.odb,flow_check) \
	  > $(CHECK_BAD)/flow.out 2>&1 || status=$$?; \
	$(call expect_failure,flow_check,$(CHECK_BAD)/flow.out,$(CHECK_CASES)/flow_bad.expected)
