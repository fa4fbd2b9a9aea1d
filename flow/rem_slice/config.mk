# rem_slice top level
export PLATFORM         = asap7
export DESIGN_NAME      = rem_slice
export DESIGN_NICKNAME  = rem_slice

SLICE_DIR = flow/rem_slice

# Sources
# The partitions are black boxes from their abstracts, and the SRAMs from their Liberty.
SLICE_VERILOG ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export VERILOG_FILES      = $(SLICE_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/rem_slice.func.sdc
export SLICE_SDC         ?= $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis
# LVT is named first, so flops, ties and clock buffers come from it.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export DFF_LIB_FILE       = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Partition views, written by make slice-cluster-views from the partition's database
CLUSTER_VIEWS    ?= $(WORK_HOME)/cluster_views
CLUSTER_LEF      ?= $(CLUSTER_VIEWS)/rem_cluster.lef
export CLUSTER_SLOW_LIB ?= $(CLUSTER_VIEWS)/rem_cluster_slow.lib
CLUSTER_FAST_LIB ?= $(CLUSTER_VIEWS)/rem_cluster_fast.lib
CLUSTER_GDS      ?= build/rem_cluster/results/asap7/rem_cluster/eco/6_final.gds

# SRAM macros
# The position store's Liberty is the project's own, generated from the kit's LEF so that its pins follow the layout view.
SLICE_MACRO_LIBS = $(LIB_DIR)/fakeram7_128x64.lib views/fakeregfile_128x64.lib
export ADDITIONAL_LEFS  = $(CLUSTER_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(CLUSTER_SLOW_LIB) $(SLICE_MACRO_LIBS)
export ADDITIONAL_GDS   = $(CLUSTER_GDS)
export GDS_ALLOW_EMPTY  = fake.*

# Corners
# The SRAMs ship one typical view, which serves both corners under a 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_SLOW_LIB) $(SLICE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_FAST_LIB) $(SLICE_MACRO_LIBS)

# Floorplan
# floorplan.py derives the die, the partition and SRAM places and the pin sides from the synthesized netlist.
SLICE_PLAN_DIR = $(WORK_HOME)/plan
-include $(SLICE_PLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(SLICE_PLAN_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(SLICE_PLAN_DIR)/pins.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export MAX_ROUTING_LAYER   = M7
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Scan
# Three core chains and one APB chain through the top's own flops; the partitions' chains pass through the RTL ports.
# The reset synchronizers are asynchronous flops, which have no scan twin and stay out of the chains.
export SCAN_CHAINS        = {scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk} {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] pclk}
export SCAN_ENABLE        = scan_en
export SCAN_BUFFER        = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# Slew repair
# Routed wires came out slower than the estimates that repair works from
# (380.7 ps routed on a net repaired to the 320 ps limit, slice-16), so every
# repair overfixes by 20%.
export SLEW_MARGIN        = 20

# Placement
export PLACE_DENSITY      = 0.55

# One site of padding on each side of every cell spreads the bank logic, which
# otherwise packs the logic column between a bank's SRAMs to over 90% and slows
# detailed routing there.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export TNS_END_PERCENT    = 100
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/post_detail_place.tcl

# Clock tree
export PRE_CTS_TCL        = $(SLICE_DIR)/pre_cts.tcl
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L

# Clock sink transition that post_cts.tcl splits leaves down to, in ps at the
# slow corner on placement estimates
export SLICE_CLOCK_SLEW   = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(SLICE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Global route
# Clock sink transition that pre_grt.tcl splits the leaves down to again, in ps
# at the slow corner on global-route parasitics. It stands 10 ps below the
# 60 ps limit as a margin for the detailed route, which global route only estimates.
export SLICE_GRT_CLOCK_SLEW = 50
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/pre_grt.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(SLICE_DIR)/pre_final_report.tcl
