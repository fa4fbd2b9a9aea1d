# rem_cluster partition
export PLATFORM         = asap7
export DESIGN_NAME      = rem_cluster
export DESIGN_NICKNAME  = rem_cluster

CLUSTER_DIR = flow/rem_cluster

# Sources
CLUSTER_VERILOG ?= rtl/common/rem_clock_gate.sv rtl/common/rem_ram_class.sv rtl/common/rem_ram_action.sv \
                   $(sort $(wildcard rtl/cluster/*.sv))
export VERILOG_FILES      = $(CLUSTER_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CLUSTER_DIR)/constraints/rem_cluster.func.sdc
export CLUSTER_SDC       ?= $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis
# LVT is named first, so flops, ties and clock buffers come from it.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export DFF_LIB_FILE       = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# Array size for a sizing trial only; the build takes the RTL default of CELLS_PER_CLUSTER.
export VERILOG_TOP_PARAMS = $(if $(CLUSTER_CELLS),CELLS_PER_CLUSTER $(CLUSTER_CELLS))

# Macros
CLUSTER_MACROS          = fakeram7_256x32 fakeram7_256x34
export ADDITIONAL_LEFS  = $(foreach macro,$(CLUSTER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)

# Corners
# The macros ship one typical view, which serves both corners under a 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# floorplan.py derives the outline, macro places and pin places from the synthesized netlist.
CLUSTER_PLAN_DIR = $(WORK_HOME)/plan
-include $(CLUSTER_PLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(CLUSTER_PLAN_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(CLUSTER_PLAN_DIR)/pins.tcl
export PDN_TCL             = $(CLUSTER_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M6
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# Scan
export SCAN_CHAINS        = {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
export SCAN_ENABLE        = scan_en
export SCAN_BUFFER        = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# Placement
# Routability-driven placement left the estimated congestion unchanged (1.04 to 1.05 in the
# top 0.5% of tiles), and a global route of the placed partition has no overflow, so it is
# off. The placement checks print the timing figures, so the flow's metric reports are skipped.
export PLACE_DENSITY      = 0.70
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(CLUSTER_DIR)/connect_supplies.tcl
export TNS_END_PERCENT    = 100

# One site of padding on each side of every cell keeps neighbouring M1 pins apart,
# because the first detailed route at zero padding ended with 15,999 violations,
# most of them end-of-line keep-outs on M2 between adjacent cells' pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(CLUSTER_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/pre_global_route.tcl
