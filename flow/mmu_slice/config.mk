export DESIGN_NAME = mmu_slice
export DESIGN_NICKNAME = mmu_slice
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_DIR := $(PROJECT_DIR)/flow/mmu_slice
COMMON_DIR := $(PROJECT_DIR)/flow/common
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/mmu_slice.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/mmu_slice_flow.sdc
export SLICE_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# LIBRARIES
# LVT comes first so that flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# SYNTHESIS
# The stock adder map and the default ABC pass inside synth give slow carry chains at this clock.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# Core of 145.692 x 52.38 um (2,698 sites by 194 rows) inside a margin of four rows. The routed slice of c36e645
# filled 49.98% of a 157.41 um wide core; the same cells fill 54% of 145.692 um.
export DIE_AREA = 0 0 147.852 54.54
export CORE_AREA = 1.08 1.08 146.772 53.46
export SLICE_SETUP = $(SLICE_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/floorplan.tcl
# The rows stop 1.62 um to the side of each macro, inside the core M5 straps that the grid's 1.5 um halo keeps
# beside it (a VDD and VSS pair at 22.92 to 23.23 um west of the configuration pairs and 39.12 to 39.43 um east).
# With 2.16 um the rows began at 39.42 um, past the VSS strap, so the M2 rails of the macro rows east of the pairs
# had no VSS via for 5.2 um and a clock buffer there read the slice's worst static drop (VSS 0.53343%, slice
# route 8); west of the pairs the rows ended at 22.896 um, before both straps.
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M6
# The platform sets the variable after this file, so it is overridden.
override export MAKE_TRACKS = $(SLICE_DIR)/tracks.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SLICE_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/place_report.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(SLICE_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Repair after placement and global route judges slew and load on estimated wires, which were 24% short of the
# extracted ones on a scan flop's output and a buffer before 110 loads (slice route 7: 396.8 ps and 350.1 ps against
# 320). Repair aims 20% inside both limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Setup read 27 ps worse on extracted wires than at global route (slice route 5).
export SETUP_SLACK_MARGIN = 30
