# rem_slice top level
# The root Makefile sets FLOW_HOME, NUM_CORES, OPENROAD and PYTHON_EXE.
SLICE_WORK     ?= build/rem_slice
SLICE_CONFIG   ?= flow/rem_slice/config.mk
SLICE_RESULTS   = $(SLICE_WORK)/results/asap7/rem_slice/base
SLICE_LOGS      = $(SLICE_WORK)/logs/asap7/rem_slice/base
SLICE_REPORTS   = $(SLICE_WORK)/reports/asap7/rem_slice/base
SLICE_CORES    ?= 4
SLICE_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLICE_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
                  NUM_CORES=$(SLICE_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)" \
                  SLICE_SCAN_FREE=1

.PHONY: slice-liberty slice-synth slice-plan slice-floorplan slice-place slice-check-place
.PHONY: slice-cts slice-grt slice-route slice-final slice-eco1 slice-eco slice-image slice-image-routed slice-early slice-cluster-views

# Position store view
slice-liberty:
	$(PYTHON_EXE) views/fakeregfile_128x64_liberty.py

slice-synth: $(SLICE_WORK)/cluster_views/rem_cluster.lef
	$(SLICE_FLOW) synth

slice-plan: slice-synth
	$(OPENROAD) -python -exit -threads 4 flow/rem_slice/floorplan.py \
	  $(SLICE_RESULTS)/1_synth.odb $(SLICE_WORK)/plan

slice-floorplan: slice-plan
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(SLICE_FLOW) place
	$(MAKE) --no-print-directory slice-check-place

# Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
slice-check-place:
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_LOGS=$(SLICE_LOGS) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/check_place.tcl

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice-route: slice-grt
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

# Repair of the routed top, in two rounds, each written as the fill stage of
# its variant and taken from there through the final report and GDS: the
# first (eco1) on the routed top, the second (eco) on the first's database
# and extracted wires. Rerouting a net changes the coupling of the wires
# beside it: after one round on slice-28, the partition clock net lost 6.8 fF
# of its 51.8 without being rerouted itself, which clocked the partitions
# 18 ps sooner and left 11 ps of hold to repair at their outputs. The second
# round repairs what the first one's reroute moved; with nothing to repair it
# passes the database on unchanged.
SLICE_ECO1_RESULTS = $(SLICE_WORK)/results/asap7/rem_slice/eco1
SLICE_ECO_RESULTS  = $(SLICE_WORK)/results/asap7/rem_slice/eco

# Clock sink transition to repair to, in ps at the slow corner, where the
# specification's 60 ps limit holds at the typical one (about 1.2 times faster)
SLICE_ECO_CLOCK_SLEW = 60

# Partition input transition to repair to, in ps at the slow corner
SLICE_ECO_PORT_SLEW = 120

# Setup target and hold floor for the upsizing, in ps at the slow and fast corners
SLICE_ECO_SETUP_TARGET = 5
SLICE_ECO_HOLD_FLOOR   = 5

# Hold margin of the repair, in ps at both corners
SLICE_ECO_HOLD_MARGIN  = 5

# One round: $(1) source results, $(2) variant
define slice_eco_round
	ECO_SOURCE_ODB=$(CURDIR)/$(1)/6_final.odb ECO_SOURCE_SDC=$(CURDIR)/$(1)/6_1_fill.sdc \
	ECO_SOURCE_SPEF=$(CURDIR)/$(1)/6_final.spef ECO_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) ECO_PORT_SLEW=$(SLICE_ECO_PORT_SLEW) \
	ECO_SETUP_TARGET=$(SLICE_ECO_SETUP_TARGET) ECO_HOLD_FLOOR=$(SLICE_ECO_HOLD_FLOOR) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
	ECO_LOG=$(CURDIR)/$(SLICE_WORK)/logs/asap7/rem_slice/$(2)/5_4_eco.log \
	  bash flow/common/eco_attempts.sh $(CURDIR)/$(SLICE_WORK)/logs/asap7/rem_slice/$(2)/5_4_eco.log \
	  $(SLICE_FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(SLICE_FLOW) FLOW_VARIANT=$(2) do-6_report do-gds
endef

slice-eco1: slice-final
	$(call slice_eco_round,$(SLICE_RESULTS),eco1)

slice-eco: slice-eco1
	$(call slice_eco_round,$(SLICE_ECO1_RESULTS),eco)

slice-image:
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_IMAGE=doc/images/rem_slice_placed.png \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/save_image.tcl

# Picture of the repaired routed top, supply grid hidden
slice-image-routed:
	SLICE_ODB=$(SLICE_ECO_RESULTS)/6_final.odb SLICE_IMAGE=doc/images/rem_slice_routed.png \
	  $(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/save_image.tcl RUN_LOG_NAME_STEM=image

# Constraints and taps against the limits, on the placed database
slice-early:
	signoff run signoff/rem_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff-slice-early $(SLICE_EARLY_ARGS)

# Partition views for the top, one corner a session (the three side by side), from the partition's furthest database
# (repaired, routed, with its clock tree, or placed), so that the top can start before the partition ends
CLUSTER_RESULTS_DIR = build/rem_cluster/results/asap7/rem_cluster/base
CLUSTER_ECO_DIR     = build/rem_cluster/results/asap7/rem_cluster/eco
SLICE_VIEWS      = $(SLICE_WORK)/cluster_views
SLICE_VIEWS_ODB  = $(firstword $(wildcard $(CLUSTER_ECO_DIR)/6_final.odb $(CLUSTER_RESULTS_DIR)/6_final.odb $(CLUSTER_RESULTS_DIR)/4_cts.odb $(CLUSTER_RESULTS_DIR)/3_place.odb))
SLICE_VIEWS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=flow/rem_cluster/config.mk NUM_CORES=1
$(SLICE_VIEWS)/rem_cluster.lef: $(SLICE_VIEWS_ODB)
	$(MAKE) --no-print-directory slice-cluster-views

# Transition limit on each partition input in the views, in ps: the views'
# input constraints are taken with a sharp edge, and the repair stage
# buffers partition inputs to the same figure (SLICE_ECO_PORT_SLEW)
SLICE_VIEW_INPUT_SLEW = $(SLICE_ECO_PORT_SLEW)

# Transition limit on each partition's clock pin, in ps at every corner: the
# views' hold constraints and late clock-to-output factors are measured with
# the clock edge at this limit (30 ps with the buffer beside each clock pin,
# slice-28 at clock tree)
SLICE_VIEW_CLOCK_SLEW = 40

slice-cluster-views:
	mkdir -p $(SLICE_VIEWS)
	pids=""; \
	for corner in slow typ fast; do \
	  env VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$(SLICE_VIEWS_ODB) VIEW_INPUT_SLEW=$(SLICE_VIEW_INPUT_SLEW) VIEW_CLOCK_SLEW=$(SLICE_VIEW_CLOCK_SLEW) \
	  VIEW_TOP_SDCS="$(CURDIR)/constraints/rem_slice.func.sdc $(CURDIR)/constraints/rem_slice.shift.sdc" \
	  VIEW_SDC=flow/rem_cluster/constraints/rem_cluster.func.sdc VIEW_LIB=$(SLICE_VIEWS)/rem_cluster_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$(SLICE_VIEWS)/rem_cluster.lef ) \
	  $(SLICE_VIEWS_FLOW) WORK_HOME=$(SLICE_VIEWS)/work_$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/cluster_views.tcl RUN_LOG_NAME_STEM=views_$$corner & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
