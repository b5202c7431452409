export DESIGN_NAME = ogm
export DESIGN_NICKNAME = ogm
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OGM_FLOW_DIR = $(PROJECT_ROOT)/flow/ogm
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/ogm

# partition views
# The timing views with the partition's OCV derate and its input setup tabled
# by the edge at the pin (flow/ogm_slice_views/views.tcl), so that repair and
# the clock tree see what flat timing sees.
# The placed partition's views for the early checks have no such view, and
# SLICE_VIEW_SUFFIX is empty there.
export SLICE_VIEWS ?= $(WORK_HOME)/slice/results/asap7/ogm_slice/base
export SLICE_VIEW_SUFFIX ?= _ocv
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/ogm_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/ogm_slice_slow$(SLICE_VIEW_SUFFIX).lib
export SLICE_GDS ?= $(PROJECT_ROOT)/build/ogm_slice/results/asap7/ogm_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ogm_slice_slow$(SLICE_VIEW_SUFFIX).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ogm_slice_fast$(SLICE_VIEW_SUFFIX).lib
export LAYER_PARASITICS_FILE = $(OGM_FLOW_DIR)/layer_rc.tcl

# sources
# ogm_slice is left out: synthesis takes it from its liberty view as a black
# box, and its RTL would pull in the partition's modules and macros.
TOP_MODULES = ogm ogm_test ogm_occ ogm_clock_mux ogm_clock_gate ogm_sync ogm_distrib \
              ogm_xform ogm_path ogm_reduce ogm_reg_cdc ogm_regs
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/ogm_func.sdc
export OGM_SDC_FILE = $(SDC_FILE)
export OGM_SHIFT_SDC_FILE = $(PROJECT_ROOT)/flow/sdc/ogm_shift.sdc

# synthesis
# The same settings as the partition's: LVT first for flops and clock
# buffers, and DFFHQx4 in DONT_USE_CELLS on the make command line.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export PRE_FLOORPLAN_TCL = $(OGM_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(OGM_FLOW_DIR)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(OGM_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(OGM_FLOW_DIR)/pdn_bands.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(OGM_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(OGM_FLOW_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(OGM_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5
export PLACE_DENSITY = 0.55

# clock tree
export PRE_CTS_TCL = $(OGM_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 35
export CTS_CLUSTER_SIZE = 20
export SKIP_CTS_REPAIR_TIMING = 1
# Repair cloned a controller's mode mux, the root of its clock, four times.
export SKIP_GATE_CLONING = 1
export POST_CTS_TCL = $(OGM_FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
# Routed nets run longer than their placement estimates, and the first routed
# partition had 19 pins at 362 ps against Liberty's 320 ps limit, so repair
# aims a fifth below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# global route
# Resistance-aware layer assignment puts the timing-critical nets on the
# upper, less resistive layers. Without it the chain from u_slice3's
# scan_out[1] to scan_out[7] ran 500 um on M2 to M4 and the global route
# step ended at -24.0 ps of setup; with it, from the same clock tree
# database, at +10.2 ps (runs/top_clock_tree.rst).
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(OGM_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(OGM_FLOW_DIR)/post_global_route.tcl

# detailed route and fill
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# final report
export POST_FINAL_REPORT_TCL = $(OGM_FLOW_DIR)/post_final_report.tcl
