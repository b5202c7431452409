export DESIGN_NAME = ogm_slice
export DESIGN_NICKNAME = ogm_slice
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_FLOW_DIR = $(PROJECT_ROOT)/flow/ogm_slice
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/ogm_slice

# sources
SLICE_MODULES = ogm_slice ogm_slice_ctrl ogm_warp ogm_warp_lane ogm_integ ogm_query \
                ogm_banks ogm_bist ogm_sram ogm_clock_gate
export VERILOG_FILES = $(foreach module,$(SLICE_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/ogm_slice_func.sdc
export SLICE_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
# LVT comes first, so flops and clock buffers are LVT; SLVT is left to the
# gate sizer. DFFHQx4 has no scan twin and goes into DONT_USE_CELLS on the
# make command line, because the platform overwrites that list.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The core is sized from the first synthesis: 3,417 um2 of cells after the
# scan swap, a fifth more for the clock tree and repair, about 100 um2 of
# taps and 5,618 um2 of macros fill 53% of 172.8 x 108.0 um (1.6:1).
# The core's top lies on both the row grid and the macros' 0.048 um pin
# grid, so the macro block can be flush with it.
export CORE_AREA = 1.35 2.16 174.15 110.16
export DIE_AREA = 0 0 175.5 112.32
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/placed_checks.tcl

# clock tree
# Each macro's clock pin sits alone behind its wrapper's clock gate, so the
# tree builder takes the gate for a register sink and balances the macros
# with the flops; they need no tree of their own. Clusters of at most 35 um
# keep the leaf slews low along the spread-out pin registers.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 35
export CTS_CLUSTER_SIZE = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
# Routed nets run longer than their placement estimates, and the first routed
# partition had 19 pins at 362 ps against Liberty's 320 ps limit, so repair
# aims a fifth below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Hold inside a partition reads a few ps worse in flat timing than alone, and
# the first routed run kept only 5.7 ps of a 15 ps margin.
export HOLD_SLACK_MARGIN = 25

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/post_global_route.tcl

# detailed route and fill
# Fill goes in after routing, where a decap cell's metal can break spacing
# to the wires, so the rows are filled with plain filler cells only.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/post_final_report.tcl

# views
# abstract.tcl and ../ogm_slice_views/views.tcl are run on the final database, the timing views
# one corner a session (VIEW_CORNER slow, fast or typical).
export SLICE_VIEWS_DIR = $(WORK_HOME)/views
export SLICE_VIEWS_SDC_FILE = $(PROJECT_ROOT)/flow/sdc/ogm_slice_views.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
