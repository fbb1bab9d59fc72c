# HAND-OFF VIEWS
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_FLOW := $(HANDOFF_ROOT)/flow/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_SLICE_FINAL ?= $(HANDOFF_ROOT)/build/mmu_slice/results/asap7/mmu_slice/base/6_final
HANDOFF_TOP_FINAL ?= $(HANDOFF_ROOT)/build/mmu_top/results/asap7/mmu_top/base/6_final
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func scan_shift mbist
HANDOFF_LEVELS := mmu_slice mmu_top
HANDOFF_INPUTS := $(foreach final,$(HANDOFF_SLICE_FINAL) $(HANDOFF_TOP_FINAL),$(addprefix $(final).,odb gds v spef))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(level).v $(level).spef \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

# Each OpenROAD session runs on one thread and logs to a file of its own, so make -j can run several side by side.
handoff_session = cd $(HANDOFF_ROOT) && $(1) PLATFORM_DIR=$(HANDOFF_PLATFORM) \
  openroad -no_init -no_splash -threads 1 -exit $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 \
  || { tail -n 20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

.PHONY: handoff handoff-views

# Every input is checked before any view is written, and a missing one stops the rule. The views are then made by
# a make of their own, whose pattern rules find every input in place. The listing is written afresh on every run,
# since the checkout may have changed while the files did not.
handoff:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$input ]; then echo "handoff: missing input $$input"; missing=1; fi; \
	done; \
	exit $$missing
	mkdir -p $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory -f $(HANDOFF_FLOW)/rules.mk FLOW_HOME=$(FLOW_HOME) handoff-views
	$(HANDOFF_FLOW)/listing.sh $(HANDOFF_DIR) $(HANDOFF_SLICE_FINAL) $(HANDOFF_TOP_FINAL) $(HANDOFF_FILES)
	cat $(HANDOFF_DIR)/listing.txt

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# COPIES
$(HANDOFF_DIR)/mmu_slice.%: $(HANDOFF_SLICE_FINAL).%
	cp $< $@

$(HANDOFF_DIR)/mmu_top.%: $(HANDOFF_TOP_FINAL).%
	cp $< $@

# ABSTRACTS
$(HANDOFF_DIR)/mmu_slice.lef: $(HANDOFF_SLICE_FINAL).odb $(HANDOFF_ROOT)/flow/views/abstract.tcl
	$(call handoff_session,SLICE_ODB=$< VIEW_FILE=$@,flow/views/abstract.tcl,mmu_slice_lef)

$(HANDOFF_DIR)/mmu_top.lef: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_FLOW)/top_abstract.tcl
	$(call handoff_session,TOP_ODB=$< VIEW_FILE=$@,flow/handoff/top_abstract.tcl,mmu_top_lef)

# TIMING VIEWS
# One corner a session, from the extracted final database. The top's view takes the slice's view of its corner.
$(HANDOFF_DIR)/mmu_slice_%.lib: $(HANDOFF_SLICE_FINAL).odb $(HANDOFF_SLICE_FINAL).spef \
  $(HANDOFF_ROOT)/flow/views/timing.tcl $(HANDOFF_ROOT)/flow/views/views.sdc $(HANDOFF_ROOT)/flow/views/ocv.sdc \
  $(HANDOFF_ROOT)/flow/views/check_margins.tcl
	$(call handoff_session,SLICE_ODB=$< SLICE_SPEF=$(HANDOFF_SLICE_FINAL).spef VIEW_SDC=flow/views/views.sdc \
	  VIEW_OCV=flow/views/ocv.sdc VIEW_CORNER=$* VIEW_FILE=$@,flow/views/timing.tcl,mmu_slice_$*_lib)

$(HANDOFF_DIR)/mmu_top_%.lib: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).spef $(HANDOFF_DIR)/mmu_slice_%.lib \
  $(HANDOFF_FLOW)/top_timing.tcl $(HANDOFF_FLOW)/top_views.sdc $(HANDOFF_FLOW)/top_ocv.sdc \
  $(HANDOFF_ROOT)/flow/views/check_margins.tcl
	$(call handoff_session,TOP_ODB=$< TOP_SPEF=$(HANDOFF_TOP_FINAL).spef SLICE_LIB=$(HANDOFF_DIR)/mmu_slice_$*.lib \
	  VIEW_SDC=flow/handoff/top_views.sdc VIEW_OCV=flow/handoff/top_ocv.sdc \
	  VIEW_MARGINS=flow/views/check_margins.tcl VIEW_CORNER=$* VIEW_FILE=$@,flow/handoff/top_timing.tcl,mmu_top_$*_lib)

# CONSTRAINTS BY MODE
# The slice has a file for each mode and the top one file that reads MODE. Both are written out resolved, so the
# chip reads neither the project's files nor the helper that they source.
$(HANDOFF_DIR)/mmu_slice_%.sdc: $(HANDOFF_SLICE_FINAL).odb $(HANDOFF_SLICE_FINAL).spef \
  $(HANDOFF_ROOT)/constraints/mmu_slice_%.sdc $(HANDOFF_ROOT)/constraints/mmu_slice_interface.sdc \
  $(HANDOFF_FLOW)/sdc.tcl
	$(call handoff_session,SDC_LEVEL=mmu_slice SDC_ODB=$< SDC_SPEF=$(HANDOFF_SLICE_FINAL).spef \
	  SDC_SOURCE=constraints/mmu_slice_$*.sdc SDC_MODE=$* SDC_FILE=$@,flow/handoff/sdc.tcl,mmu_slice_$*_sdc)

$(HANDOFF_DIR)/mmu_top_%.sdc: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).spef $(HANDOFF_ROOT)/constraints/mmu_top.sdc \
  $(HANDOFF_DIR)/mmu_slice_ss.lib $(HANDOFF_FLOW)/sdc.tcl
	$(call handoff_session,SDC_LEVEL=mmu_top SDC_ODB=$< SDC_SPEF=$(HANDOFF_TOP_FINAL).spef \
	  SDC_SOURCE=constraints/mmu_top.sdc SDC_MODE=$* SLICE_VIEWS=$(HANDOFF_DIR) SDC_FILE=$@,flow/handoff/sdc.tcl,mmu_top_$*_sdc)
