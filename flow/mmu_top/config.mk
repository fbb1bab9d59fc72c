export DESIGN_NAME = mmu_top
export DESIGN_NICKNAME = mmu_top
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/mmu_top
SLICE_VIEWS ?= $(PROJECT_DIR)/build/views
SLICE_LEF = $(SLICE_VIEWS)/mmu_slice.lef
SLICE_GDS ?= $(PROJECT_DIR)/build/mmu_slice/results/asap7/mmu_slice/base/6_final.gds

export NUM_CORES = 4

# SOURCES
# The slice enters as a black box whose ports come from its Liberty view, so only the top's own files and the
# package are read.
TOP_FILES := $(shell python3 -c 'import json, sys; top = json.load(open(sys.argv[1]))["files"]; \
  slice = set(json.load(open(sys.argv[2]))["files"]) - {"rtl/mmu_pkg.sv"}; \
  print(" ".join(name for name in top if name not in slice))' $(PROJECT_DIR)/design.json $(PROJECT_DIR)/designs/mmu_slice.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/mmu_top.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mmu_slice
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mmu_slice_ss.lib
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# LIBRARIES
# LVT comes first so that flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mmu_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mmu_slice_ff.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mmu_slice_tt.lib
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setup.tcl

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# Eight slices stacked north to south around the band, channels around them. The die follows the slice's outline.
# The core starts two rows above the die's south edge, so that its lowest rails get their vias.
export TOP_COLUMN = 6.0
export TOP_NORTH = 6.0
export TOP_GAP = 3.0
export TOP_BAND = 21.0
TOP_SOUTH = 0.54
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null)
DIE_SIZE := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f %.3f", $$1 + 2 * $(TOP_COLUMN), $(TOP_SOUTH) + 8 * $$2 + 6 * $(TOP_GAP) + $(TOP_BAND) + $(TOP_NORTH) }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 $(TOP_SOUTH) $(DIE_SIZE)
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
# rtl_macro_placer still runs after floorplan.tcl and refuses a fixed slice whose halo leaves the core.
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TOP_DIR)/taps.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/stacks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The band buses get their repeater stations, locked, before anything else is placed.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/repeaters.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Flat timing read hold across the slice boundary 8.4 ps worse at FF than the top against the slice views (flat
# timing 1), so the top repairs hold to 20 ps.
export HOLD_SLACK_MARGIN = 20
# A slice view's check arcs are scalar, taken at an ideal input slew, while the top drove the critical west inputs of
# slice 7 at 86 ps (top route 5): flat timing then read about 9 ps less setup slack inside the slice than the view,
# beyond the slice's derates that the view now carries (flat timing 3). The top repairs setup to 10 ps.
export SETUP_SLACK_MARGIN = 10

# ROUTING
# Global routing is the top's own step (global_route.tcl, run by rules.mk), and ORFS goes on from its 5_1_grt.odb.
# With the supply stacks only under every fourth M9 strap, detailed routing stalled at 25 to 27 violations from the
# fifth iteration to the twentieth. The stacks now stand in reserved M7 columns, and twelve iterations are allowed.
export DETAILED_ROUTE_END_ITERATION = 12
# Hold margin of the route ECO, in ps, at both corners: its repairs work to it, and its rounds go on while the
# extraction reads less. The clk inputs' hold is repaired against the reference of timing across the hierarchy
# (constraints/mmu_top.sdc, Hold of the clk inputs in the route ECO): their minimum delay is ECO_CLK_INPUT_HOLD_SHIFT ps
# below 0 in the ECO. On top route 11 the path from scan_in[97] into u_pools.g_pool[4].south_part[7]/SI met hold at FF
# by 18.7 ps at the top's sign-off and missed it by 7.2 ps flat, with the same data path and capture clock: the flat
# reference (a register of slice 5; the slices' registers are most of the mean) is 25.9 ps earlier at FF than the
# top's (u_pools.g_pool[1].south_part[0]). At SS no input path came within 36 ps of a hold miss.
export ECO_HOLD_MARGIN = 10
export ECO_CLK_INPUT_HOLD_SHIFT = 26
# Setup margin of the route ECO, in ps, the distance in um beyond which a new hold buffer is moved to its loads, and
# the distance in um from a branch net's driver beyond which a register on that net moves to a leaf (route_eco.tcl).
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_BUFFER_REACH = 10
export ECO_CLOCK_SINK_REACH = 40
# The distance in um from a clock net's driver beyond which its clock sinks get a buffer of their own, and that
# buffer (route_eco.tcl).
export ECO_CLOCK_BUFFER_REACH = 70
export ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# Far-load slew repair (route.tcl) after global route and in the ECO: sign-off's slew limit in ps, the margin below
# it in percent, and the buffer.
export FAR_LOAD_SLEW_LIMIT = 320
export FAR_LOAD_SLEW_MARGIN = 10
export FAR_LOAD_BUFFER = BUFx8_ASAP7_75t_L

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_names.tcl
