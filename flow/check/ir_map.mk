# IR MAP
# Static drop at 1.25 times the sustained workload's power, on both rails of the routed slice and the routed top.
IR_MAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IR_MAP_CHECK := $(IR_MAP_ROOT)/flow/check
IR_MAP_CASES := $(IR_MAP_ROOT)/tests/cases
IR_MAP_SLICE_BASE ?= $(IR_MAP_ROOT)/build/mmu_slice/results/asap7/mmu_slice/base
IR_MAP_TOP_BASE ?= $(CHECK_TOP_RESULTS)
IR_MAP_SLICE_ODB ?= $(IR_MAP_SLICE_BASE)/6_final.odb
IR_MAP_SLICE_SPEF ?= $(IR_MAP_SLICE_BASE)/6_final.spef
IR_MAP_TOP_ODB ?= $(IR_MAP_TOP_BASE)/6_final.odb
IR_MAP_TOP_SPEF ?= $(IR_MAP_TOP_BASE)/6_final.spef
IR_MAP_SLICE_LIB ?= $(IR_MAP_ROOT)/build/views/mmu_slice_tt.lib
IR_MAP_SOURCES ?= $(IR_MAP_ROOT)/signoff/mmu_top.sources.toml
IR_MAP_OUT ?= $(IR_MAP_ROOT)/build/ir_map/final$(CHECK_SUFFIX)
# The bench, design.json and macro model of the netlists' commit. A SPEF of "placement" estimates the parasitics
# of a database that is not routed yet.
IR_MAP_BENCH_ROOT ?= $(IR_MAP_ROOT)
IR_MAP_THREADS ?= 2

# The typical corner's supply, the specification's margin on peak power and its limit on both levels together.
IR_MAP_SUPPLY := 0.7
IR_MAP_SCALE ?= 1.25
IR_MAP_LIMIT := 3.0
IR_MAP_MACRO_MW := 1.0
IR_MAP_SCOPES_SLICE := $(foreach copy,0 1 2 3 4 5 6 7,mmu_top_tb/dut/u_slice_$(copy))

# ir_map_run(script, level, out, settings) runs one OpenROAD step of one level into the folder out.
ir_map_run = cd $(IR_MAP_ROOT) && FLOW_HOME=$(FLOW_HOME) IR_MAP_LEVEL=$(2) IR_MAP_OUT=$(3) $(4) \
  openroad -no_init -no_splash -threads $(IR_MAP_THREADS) -exit $(IR_MAP_CHECK)/$(1) \
  > $(3)/$(basename $(1)).log 2>&1 || true

# Power of every instance of both levels, from the workload's activity. The slice's run gives the top the power
# of each slice copy.
define ir_map_power
	rm -rf $(IR_MAP_OUT)/slice $(IR_MAP_OUT)/top
	mkdir -p $(IR_MAP_OUT)/slice $(IR_MAP_OUT)/top
	$(call ir_map_run,ir_map_power.tcl,slice,$(IR_MAP_OUT)/slice,$(IR_MAP_POWER_SETTINGS) \
	  IR_MAP_ODB=$(IR_MAP_SLICE_ODB) IR_MAP_SPEF=$(IR_MAP_SLICE_SPEF) IR_MAP_SCOPES="$(IR_MAP_SCOPES_SLICE)")
	$(call ir_map_run,ir_map_power.tcl,top,$(IR_MAP_OUT)/top,$(IR_MAP_POWER_SETTINGS) \
	  IR_MAP_ODB=$(IR_MAP_TOP_ODB) IR_MAP_SPEF=$(IR_MAP_TOP_SPEF) IR_MAP_SCOPES=mmu_top_tb/dut \
	  IR_MAP_SLICE_LIB=$(IR_MAP_SLICE_LIB))
endef
IR_MAP_POWER_SETTINGS = IR_MAP_MACRO_MW=$(IR_MAP_MACRO_MW) IR_MAP_SAIF=$(IR_MAP_OUT)/activity/workload.saif

# ir_map_solve(out, scale, sources) solves both grids into the folder out, with the power found above.
define ir_map_solve
	mkdir -p $(1)/slice $(1)/top
	$(call ir_map_run,ir_map.tcl,slice,$(1)/slice,IR_MAP_SCALE=$(2) IR_MAP_SUPPLY=$(IR_MAP_SUPPLY) \
	  IR_MAP_ODB=$(IR_MAP_SLICE_ODB) IR_MAP_POWER=$(IR_MAP_OUT)/slice/power.tsv)
	$(call ir_map_run,ir_map.tcl,top,$(1)/top,IR_MAP_SCALE=$(2) IR_MAP_SUPPLY=$(IR_MAP_SUPPLY) \
	  IR_MAP_ODB=$(IR_MAP_TOP_ODB) IR_MAP_POWER=$(IR_MAP_OUT)/top/power.tsv IR_MAP_SOURCES=$(3) \
	  IR_MAP_SLICE_POWER=$(IR_MAP_OUT)/slice/power.txt)
endef

IR_MAP_LIMITS_SLICE ?= $(IR_MAP_ROOT)/signoff/mmu_slice.limits.toml
IR_MAP_LIMITS_TOP ?= $(IR_MAP_ROOT)/signoff/mmu_top.limits.toml
IR_MAP_REPORT = python3 $(IR_MAP_CHECK)/ir_map_report.py --supply $(IR_MAP_SUPPLY) --limit $(IR_MAP_LIMIT) \
  --power $(IR_MAP_OUT) --scale $(IR_MAP_SCALE) --limits-slice $(IR_MAP_LIMITS_SLICE)

.PHONY: ir-map ir-map-activity ir-map-analysis ir-map-bad

# The workload runs once on the netlists of both levels, and its activity serves every analysis below. The
# analyses run on even when one fails, so that the report names every miss.
ir-map: ir-map-activity
	$(ir_map_power)
	$(call ir_map_solve,$(IR_MAP_OUT),$(IR_MAP_SCALE),$(IR_MAP_SOURCES))
	$(IR_MAP_REPORT) --limits-top $(IR_MAP_LIMITS_TOP) --slice $(IR_MAP_OUT)/slice --top $(IR_MAP_OUT)/top \
	  --pictures $(IR_MAP_OUT)

ir-map-activity:
	python3 $(IR_MAP_CHECK)/ir_map_activity.py --out $(IR_MAP_OUT)/activity --top-odb $(IR_MAP_TOP_ODB) \
	  --slice-odb $(IR_MAP_SLICE_ODB) --bench-root $(IR_MAP_BENCH_ROOT) --jobs $(IR_MAP_THREADS)

# The analyses alone, on the activity of the last run.
ir-map-analysis:
	$(ir_map_power)
	$(call ir_map_solve,$(IR_MAP_OUT),$(IR_MAP_SCALE),$(IR_MAP_SOURCES))
	$(IR_MAP_REPORT) --limits-top $(IR_MAP_LIMITS_TOP) --slice $(IR_MAP_OUT)/slice --top $(IR_MAP_OUT)/top \
	  --pictures $(IR_MAP_OUT)

# A top fed at one bump for each rail, and the workload's power at four times the margin, must each fail with
# the lines listed in tests/cases, and so must the last run's map judged against a top share of 0.1%. All reuse
# the power of the last ir-map run.
ir-map-bad:
	rm -rf $(IR_MAP_OUT)/bad_one_bump $(IR_MAP_OUT)/bad_scale
	$(call ir_map_solve,$(IR_MAP_OUT)/bad_one_bump,$(IR_MAP_SCALE),$(IR_MAP_CASES)/ir_map_one_bump.toml)
	$(IR_MAP_REPORT) --limits-top $(IR_MAP_LIMITS_TOP) --slice $(IR_MAP_OUT)/bad_one_bump/slice \
	  --top $(IR_MAP_OUT)/bad_one_bump/top \
	  --expect-failure $(IR_MAP_CASES)/ir_map_one_bump.expected
	$(call ir_map_solve,$(IR_MAP_OUT)/bad_scale,5.0,$(IR_MAP_SOURCES))
	$(IR_MAP_REPORT) --limits-top $(IR_MAP_LIMITS_TOP) --slice $(IR_MAP_OUT)/bad_scale/slice \
	  --top $(IR_MAP_OUT)/bad_scale/top --expect-failure $(IR_MAP_CASES)/ir_map_power_scale.expected
	$(IR_MAP_REPORT) --limits-top $(IR_MAP_CASES)/ir_map_small_share.limits.toml --slice $(IR_MAP_OUT)/slice \
	  --top $(IR_MAP_OUT)/top --expect-failure $(IR_MAP_CASES)/ir_map_small_share.expected
