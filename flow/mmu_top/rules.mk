TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/mmu_top
TOP_WORK := $(TOP_ROOT)/build/mmu_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mmu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/mmu_top/base
TOP_SLICE_RESULTS := $(TOP_ROOT)/build/mmu_slice/results/asap7/mmu_slice/base
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/views
# The views come from the routed slice. TOP_SLICE_STAGE=3_place writes them from the placed slice instead.
TOP_SLICE_STAGE ?= 6_final
TOP_SLICE_ODB := $(TOP_SLICE_RESULTS)/$(TOP_SLICE_STAGE).odb
TOP_VIEWS := $(TOP_SLICE_VIEWS)/mmu_slice.lef $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/mmu_slice_$(corner).lib)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so only the command line can add DFFHQx4 (which has no
# scan twin) and the top's own tracks.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
  SLICE_VIEWS=$(TOP_SLICE_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)" MAKE_TRACKS=$(TOP_FLOW)/tracks.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gds top-timing top-clocks top-picture \
  top-sources top-early views

# SLICE VIEWS
views: $(TOP_ROOT)/build/views/mmu_slice.lef $(foreach corner,ss tt ff,$(TOP_ROOT)/build/views/mmu_slice_$(corner).lib)

$(TOP_ROOT)/build/views/mmu_slice.lef: $(TOP_SLICE_ODB) $(TOP_ROOT)/flow/views/abstract.tcl
	mkdir -p $(dir $@)
	SLICE_ODB=$< VIEW_FILE=$@ openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/views/abstract.tcl

# Each corner is written in a session of its own.
$(TOP_ROOT)/build/views/mmu_slice_%.lib: $(TOP_SLICE_ODB) $(TOP_ROOT)/flow/views/timing.tcl $(TOP_ROOT)/flow/views/views.sdc \
  $(TOP_ROOT)/flow/views/ocv.sdc $(TOP_ROOT)/flow/views/check_margins.tcl
	mkdir -p $(dir $@)
	SLICE_ODB=$< SLICE_SPEF=$(TOP_SLICE_RESULTS)/$(TOP_SLICE_STAGE).spef VIEW_SDC=$(TOP_ROOT)/flow/views/views.sdc \
	  VIEW_OCV=$(TOP_ROOT)/flow/views/ocv.sdc \
	  VIEW_CORNER=$* VIEW_FILE=$@ PLATFORM_DIR=$(TOP_PLATFORM) \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/views/timing.tcl

# TOP FLOW
top-synth: $(TOP_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: $(TOP_VIEWS)
	$(TOP_ORFS) floorplan

top-place: $(TOP_VIEWS)
	$(TOP_ORFS) place

top-cts: $(TOP_VIEWS)
	$(TOP_ORFS) cts

# The global route is the top's own step. ORFS takes its 5_1_grt.odb on to detailed routing, and never remakes it
# while it is newer than 4_cts.odb.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route.tcl \
  $(TOP_FLOW)/clock_align.tcl
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run

# ROUTE ECO
# ORFS's detailed route is kept as 5_2_route_pre_eco.odb. The ECO repairs it on its extracted wires in rounds, routes
# only the nets that a round changed, and writes 5_2_route.odb, from which ORFS goes on to fill and finish. It reads
# only the kept database, so it never runs on its own output.
$(TOP_RESULTS)/5_2_route_pre_eco.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_pre_eco.odb $(TOP_FLOW)/route_eco.tcl $(TOP_FLOW)/extract.tcl \
  $(TOP_FLOW)/route.tcl $(TOP_FLOW)/config.mk $(wildcard $(TOP_ROOT)/flow/common/route_*)
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco run

top-route: top-cts
	$(MAKE) $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) route

# Fill, extraction, the final report and the GDS with the slice's own GDS merged in.
top-final: top-route
	$(TOP_ORFS) finish

top-gds: top-final

# REPORTS
top-timing: top-place
	cd $(TOP_ROOT) && TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_ROOT)/constraints/mmu_top.sdc \
	  TOP_REPORT=$(TOP_REPORTS)/placed_timing_ss.rpt SLICE_LIB=$(TOP_SLICE_VIEWS)/mmu_slice_ss.lib \
	  PLATFORM_DIR=$(TOP_PLATFORM) openroad -no_init -no_splash -exit $(TOP_FLOW)/report.tcl

# The GUI cannot write an image offscreen, so the picture is drawn from a DEF as for the slice.
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_VIEWS)/mmu_slice.lef

top-picture: top-place
	cd $(TOP_ROOT) && LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$(TOP_WORK)/3_place.def \
	  openroad -no_init -exit flow/common/write_def.tcl > $(TOP_WORK)/picture.log
	cd $(TOP_ROOT) && klayout -b -r flow/common/layout_picture.py -rd layout=$(TOP_WORK)/3_place.def \
	  -rd lefs="$(TOP_LEFS)" -rd png=$(TOP_WORK)/mmu_top_placed.png -rd width=500 -rd macros=mmu_slice \
	  -rd straps="M9 M8" -rd strap_pattern=3

# Clock arrivals of the top's flops and the slices' flops, one corner a session, on the extracted final layout.
top-clocks: top-final
	cd $(TOP_ROOT) && for corner in ss ff; do \
	  TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef TOP_SDC=$(TOP_ROOT)/constraints/mmu_top.sdc \
	  CLOCK_CORNER=$$corner SLICE_VIEWS=$(TOP_SLICE_VIEWS) CLOCK_REPORT=$(TOP_REPORTS)/clock_final_$$corner.rpt \
	  PLATFORM_DIR=$(TOP_PLATFORM) openroad -no_init -no_splash -exit $(TOP_FLOW)/clock_report.tcl || exit 1; done

top-sources: top-floorplan
	cd $(TOP_ROOT) && TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_SOURCES=$(TOP_ROOT)/signoff/mmu_top.sources.toml \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/bumps.tcl

top-early: top-place
	cd $(TOP_ROOT) && signoff run signoff/mmu_top.toml --early $(TOP_RESULTS)/3_place.odb
