FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

# The kit's list with DFFHQx4 added, which has no scan twin. It goes on the command line because the platform
# overwrites the variable.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# A stage result older than one of its own scripts is removed, so that ORFS rebuilds from that stage on.
stale = if [ -n "$$(find $(2) -newer $(1) 2>/dev/null)" ]; then rm -f $(1); fi

.PHONY: all slice signoff clean-slice ci
.DEFAULT_GOAL := all

# SLICE
SLICE_WORK := $(CURDIR)/build/mmu_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/mmu_slice/base
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mmu_slice/config.mk WORK_HOME=$(SLICE_WORK)
SLICE_SETUP := flow/mmu_slice/config.mk flow/mmu_slice/setup.tcl
SLICE_SDC := $(wildcard constraints/mmu_slice_*.sdc)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-early slice-picture

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	@$(call stale,$(SLICE_RESULTS)/2_1_floorplan.odb,$(SLICE_SETUP) flow/mmu_slice/tracks.tcl $(SLICE_SDC) flow/mmu_slice/scan_swap.tcl flow/common/scan.tcl)
	@$(call stale,$(SLICE_RESULTS)/2_2_floorplan_macro.odb,flow/common/macros.tcl)
	@$(call stale,$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb,flow/mmu_slice/tapcell.tcl flow/common/taps.tcl)
	@$(call stale,$(SLICE_RESULTS)/2_4_floorplan_pdn.odb,flow/mmu_slice/pdn.tcl flow/mmu_slice/pins.tcl flow/common/pins.tcl)
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	@$(call stale,$(SLICE_RESULTS)/3_3_place_gp.odb,flow/mmu_slice/scan_stitch.tcl flow/common/scan.tcl flow/mmu_slice/spares.tcl \
	  flow/common/spares.tcl)
	@$(call stale,$(SLICE_RESULTS)/3_4_place_resized.odb,flow/mmu_slice/place_repair.tcl)
	@$(call stale,$(SLICE_RESULTS)/3_5_place_dp.odb,flow/mmu_slice/place_report.tcl)
	$(SLICE_FLOW) place

slice-cts: slice-place
	@$(call stale,$(SLICE_RESULTS)/4_1_cts.odb,flow/mmu_slice/clock.tcl flow/mmu_slice/cts_macros.tcl flow/common/macro_clocks.tcl flow/common/wire_rc.tcl)
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_FLOW) route

slice-gds: slice-route
	$(SLICE_FLOW) finish
	$(MAKE) slice-vt

# The last setup misses on extracted wires are closed by a flavor swap on the final database, which changes no wire.
# The netlist, the DEF and the GDS are then written again. The stamp keeps it to once for each final database.
SLICE_VT_STAMP := $(SLICE_RESULTS)/6_final.vt

.PHONY: slice-vt
slice-vt: $(SLICE_VT_STAMP)

$(SLICE_VT_STAMP): $(SLICE_RESULTS)/6_1_fill.odb flow/mmu_slice/vt_swap.tcl
	VT_ODB=$(SLICE_RESULTS)/6_final.odb VT_SDC=$(SLICE_RESULTS)/6_final.sdc VT_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VT_DEF=$(SLICE_RESULTS)/6_final.def VT_VERILOG=$(SLICE_RESULTS)/6_final.v PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit flow/mmu_slice/vt_swap.tcl > $(SLICE_WORK)/vt_swap.log
	$(SLICE_FLOW) do-gds
	touch $@

slice: slice-gds

# A small picture of the placed slice.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeregfile_32x46.lef

slice-picture: slice-place
	LAYOUT_ODB=$(SLICE_RESULTS)/3_place.odb LAYOUT_DEF=$(SLICE_WORK)/3_place.def \
	  openroad -no_init -exit flow/common/write_def.tcl > $(SLICE_WORK)/picture.log
	klayout -b -r flow/common/layout_picture.py -rd layout=$(SLICE_WORK)/3_place.def -rd lefs="$(SLICE_LEFS)" \
	  -rd png=build/mmu_slice_placed.png -rd width=1000 -rd macros=fakeregfile -rd straps="M6 M5" -rd strap_pattern=0

slice-early: slice-place
	signoff run signoff/mmu_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/flow/early_slice

clean-slice:
	rm -rf $(SLICE_WORK)

# CELL COUNTS
# The slice synthesized at each setting of GROUPS_PER_PORT, for the sizing decision in the plan. Each setting
# builds from a copy of the RTL with the package changed.
SLICE_COUNT_SETTINGS := 4 5 6 7 8
SLICE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mmu_slice.json"))["files"]))')

.PHONY: slice-count
slice-count: $(foreach n,$(SLICE_COUNT_SETTINGS),build/count/groups_$(n).txt)
	cat $^

build/count/groups_%.txt: $(SLICE_SOURCES)
	rm -rf build/count/$* && mkdir -p build/count/$*/rtl
	cp $(SLICE_SOURCES) build/count/$*/rtl/
	sed -i 's/GROUPS_PER_PORT = [0-9]*;/GROUPS_PER_PORT = $*;/' build/count/$*/rtl/mmu_pkg.sv
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mmu_slice/config.mk WORK_HOME=$(CURDIR)/build/count/$* \
	  VERILOG_FILES="$(addprefix $(CURDIR)/build/count/$*/,$(SLICE_SOURCES))" synth > build/count/$*/synth.log
	awk -v groups=$* '/=== mmu_slice ===/ { top = 1 } top && / cells$$/ { print "GROUPS_PER_PORT", groups, "cells", $$1; exit }' \
	  build/count/$*/reports/asap7/mmu_slice/base/synth_stat.txt > $@

# CI
# Three independent parts run side by side: the model tests, the four-state check and the slice's function checks;
# the top's function checks with mutants (whose draw spans every module); and the slice, the main partition, placed
# with its flow and target checks and its early sign-off run, beside the top synthesized on the placed slice's views
# with the early run on its netlist. Each step stops make on failure.
.PHONY: ci-function ci-slice-function ci-flow ci-slice-checks ci-top-flow
ci:
	$(MAKE) -j4 ci-function ci-slice-function ci-flow

ci-function:
	signoff run signoff/mmu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

ci-slice-function:
	python3 -m pytest -q tests/model
	$(MAKE) -j1 four-state four-state-bad
	signoff run signoff/mmu_slice.toml --only lock,design,bench,coverage --out build/ci/slice_function

# The flow's own make must not share the jobs of the outer one, or its stages race, so each flow step runs at -j1.
# Once the slice is through global placement, its checks and the rest of its placement run beside the top's
# synthesis, which takes its views from the globally placed slice (the slice's abstract is the same from its
# floorplan on).
ci-flow:
	$(MAKE) -j1 ci-slice-place CI_SLICE_WORK=$(SLICE_WORK)
	$(MAKE) -j2 ci-slice-checks ci-top-flow

# The bad copies are made from the globally placed slice, so their tests run beside the rest of its placement.
.PHONY: ci-slice-rest ci-slice-bad ci-slice-early
ci-slice-checks:
	$(MAKE) -j1 ci-slice-place-checks CI_SLICE_WORK=$(SLICE_WORK)
	$(MAKE) -j2 ci-slice-rest ci-slice-bad

ci-slice-rest:
	$(MAKE) -j1 slice-place
	$(MAKE) -j2 slice-targets ci-slice-early

ci-slice-bad:
	$(MAKE) -j1 check-targets-bad CHECK_BAD_SOURCE=$(SLICE_RESULTS)/3_3_place_gp.odb

ci-slice-early:
	signoff run signoff/mmu_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/ci/slice_early

# The views are four sessions of their own, which may run side by side.
ci-top-flow:
	$(MAKE) -j4 views TOP_SLICE_STAGE=3_3_place_gp
	$(MAKE) -j1 top-synth TOP_SLICE_STAGE=3_3_place_gp
	signoff run signoff/mmu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early

# TOP
# The top level's rules (top-synth to top-gds) and the slice views come from the top's flow folder.
-include flow/mmu_top/rules.mk

# FLOW AND TARGET CHECKS
# The scripts judge the top's base flow variant.
TOP_VARIANT ?= base
CHECK_TOP_RESULTS = $(TOP_WORK)/results/asap7/mmu_top/$(TOP_VARIANT)
CHECK_SUFFIX = $(if $(filter base,$(TOP_VARIANT)),,_$(TOP_VARIANT))
-include flow/check/rules.mk
-include flow/check/four_state.mk
-include flow/check/scan_flush.mk
-include flow/check/routed_targets.mk
-include flow/check/bist_netlist.mk
-include flow/check/ir_map.mk
-include flow/check/flat_timing.mk
-include flow/check/nested_macros.mk
-include flow/check/readback.mk

# HAND-OFF VIEWS
-include flow/handoff/rules.mk

# BUILD
# The thread counts of the two levels' flows are pinned, because a run repeats exactly only at the same count.
# The slice runs alone on the machine, the top beside the slice's sign-off run.
SLICE_CORES ?= 14
TOP_CORES ?= 10

# The slice to GDS, its views one corner a session, then the top to GDS. Each step is its own make, because the
# views' rules name the slice's final database, which only the first step makes. The flow's own make runs at -j1,
# or its stages race.
all:
	$(MAKE) -j1 slice-gds NUM_CORES=$(SLICE_CORES)
	$(MAKE) -j4 views
	$(MAKE) -j1 top-gds NUM_CORES=$(TOP_CORES)

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command at each level, and the project's own scripts
# with their bad-input tests. The slice's sign-off and the four-state check run beside the top's flow (the top's
# levels check reads the slice's verdict, which is long done when the top's run starts). The top's sign-off then
# runs beside the scripts. Every step runs, and make fails at the end if any step failed.
SIGNOFF_SCRIPTS := scan-flush bist-netlist routed-targets flat-timing ir-map nested-macros
SIGNOFF_SETTINGS := FLAT_JOBS=3 IR_MAP_THREADS=4

SIGNOFF_SCRIPT_TARGETS := $(addprefix signoff-script-,four-state $(SIGNOFF_SCRIPTS))

.PHONY: signoff-slice signoff-top signoff-top-flow $(SIGNOFF_SCRIPT_TARGETS)
signoff:
	$(MAKE) -j1 slice-gds NUM_CORES=$(SLICE_CORES)
	$(MAKE) -j4 views
	status=0; \
	$(MAKE) -k -j3 signoff-slice signoff-script-four-state signoff-top-flow || status=1; \
	$(MAKE) -k -j8 signoff-top $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS)) $(SIGNOFF_SETTINGS) || status=1; \
	exit $$status

signoff-slice:
	signoff run signoff/mmu_slice.toml --record

signoff-top:
	signoff run signoff/mmu_top.toml --record

signoff-top-flow:
	$(MAKE) -j1 top-gds NUM_CORES=$(TOP_CORES)

# A script, then its bad inputs; the second runs even when the first fails. The rule is a static pattern rule,
# because make never applies an implicit rule to a phony target and would then do nothing for it.
$(SIGNOFF_SCRIPT_TARGETS): signoff-script-%:
	status=0; \
	$(MAKE) -j1 $* || { echo "$* failed"; status=1; }; \
	$(MAKE) -j1 $*-bad || { echo "$*-bad failed"; status=1; }; \
	exit $$status
