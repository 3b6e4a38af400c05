PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = sorapiss_ilf
export DESIGN_NICKNAME = sorapiss_ilf
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT = base
export NUM_CORES = 8
export FLOW_DIR = $(PROJECT_DIR)/flow

# LIBRARIES
# Synthesis maps to RVT and LVT; SLVT is loaded so that repair can use it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Every stage times the slow and the fast corner. The macros have only their typical view, which
# stands in at both, with the derates of the constraints.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The netlist and its constraints are handed in as 1_2_yosys.v and 1_2_yosys.sdc.
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/func.sdc

# FLOORPLAN
-include $(WORK_HOME)/plan/floorplan.mk
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/plan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/port_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_placement_done.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/placement_repair.tcl

# CLOCK TREE
# The skew bound keeps the port registers inside the window about the mean arrival.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_done.tcl
export CLOCK_SDC = $(PROJECT_DIR)/flow/sdc/func.sdc
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route_hook.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
