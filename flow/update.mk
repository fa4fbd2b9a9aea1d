# Kit update ECO
# The root Makefile sets FLOW_HOME, NUM_CORES, OPENROAD and PYTHON_EXE, and
# flow/rem_slice/rem_slice.mk the top's settings. The kit update starts from
# each level's frozen final database (the eco variant of the frozen repair
# stage) and writes its own variant, update, beside it.

# Updated layer RC, extraction rules and banned cells, from the installed kit
KIT_UPDATE      = build/kit_update
UPDATE_KIT_ARGS = LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_UPDATE)/setRC.tcl \
                  RCX_RULES=$(CURDIR)/$(KIT_UPDATE)/rcx_patterns.rules

.PHONY: kit-update cluster-update cluster-update-typical slice-update-views slice-update1 slice-update2 slice-update3 slice-update slice-update-typical

kit-update:
	$(PYTHON_EXE) scripts/kit_update.py --out $(KIT_UPDATE)

# Setup target, hold floor and hold margin in ps, and the most cell swaps a round
UPDATE_SETUP_TARGET = 5
UPDATE_HOLD_FLOOR   = 5
UPDATE_HOLD_MARGIN  = 5
UPDATE_MAX_SWAPS    = 200

# rem_cluster
CLUSTER_UPDATE_RESULTS = $(CLUSTER_WORK)/results/asap7/rem_cluster/update
CLUSTER_UPDATE_LOG     = $(CURDIR)/$(CLUSTER_WORK)/logs/asap7/rem_cluster/update/5_4_update.log

cluster-update: kit-update
	test -f $(CLUSTER_ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory cluster-eco
	UPDATE_SOURCE_ODB=$(CURDIR)/$(CLUSTER_ECO_RESULTS)/6_final.odb UPDATE_SOURCE_SPEF=$(CURDIR)/$(CLUSTER_UPDATE_RESULTS)/update_source.spef \
	  $(CLUSTER_FLOW) $(UPDATE_KIT_ARGS) FLOW_VARIANT=update run RUN_SCRIPT=$(CURDIR)/flow/common/update_extract.tcl RUN_LOG_NAME_STEM=5_3_update_extract
	UPDATE_SOURCE_ODB=$(CURDIR)/$(CLUSTER_ECO_RESULTS)/6_final.odb UPDATE_SOURCE_SDC=$(CURDIR)/$(CLUSTER_ECO_RESULTS)/6_1_fill.sdc \
	UPDATE_SOURCE_SPEF=$(CURDIR)/$(CLUSTER_UPDATE_RESULTS)/update_source.spef \
	UPDATE_SDC=$(CURDIR)/flow/rem_cluster/constraints/rem_cluster.func.sdc \
	UPDATE_SETUP_TARGET=$(UPDATE_SETUP_TARGET) UPDATE_HOLD_FLOOR=$(UPDATE_HOLD_FLOOR) \
	UPDATE_HOLD_MARGIN=$(UPDATE_HOLD_MARGIN) UPDATE_MAX_SWAPS=$(UPDATE_MAX_SWAPS) UPDATE_LOG=$(CLUSTER_UPDATE_LOG) \
	UPDATE_SAME_FOOTPRINT=1 \
	  bash flow/common/eco_attempts.sh $(CLUSTER_UPDATE_LOG) \
	  $(CLUSTER_FLOW) $(UPDATE_KIT_ARGS) FLOW_VARIANT=update run RUN_SCRIPT=$(CURDIR)/flow/rem_cluster/update.tcl RUN_LOG_NAME_STEM=5_4_update
	$(CLUSTER_FLOW) $(UPDATE_KIT_ARGS) FLOW_VARIANT=update do-6_report do-gds
	rm -rf $(UPDATE_VIEWS)

# Typical corner of the last round, timed on its own
cluster-update-typical:
	UPDATE_ODB=$(CURDIR)/$(CLUSTER_UPDATE_RESULTS)/6_final.odb UPDATE_SDC=$(CURDIR)/flow/rem_cluster/constraints/rem_cluster.func.sdc \
	UPDATE_SCAN_SWITCH=CLUSTER_SCAN_FREE \
	  $(CLUSTER_FLOW) $(UPDATE_KIT_ARGS) FLOW_VARIANT=update run RUN_SCRIPT=$(CURDIR)/flow/common/update_typical.tcl RUN_LOG_NAME_STEM=6_typical

# Partition views of the kit update, one corner a session (the three side by side)
UPDATE_VIEWS = $(SLICE_WORK)/update_views
slice-update-views:
	mkdir -p $(UPDATE_VIEWS)
	pids=""; \
	for corner in slow typ fast; do \
	  env VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$(CLUSTER_UPDATE_RESULTS)/6_final.odb VIEW_INPUT_SLEW=$(SLICE_VIEW_INPUT_SLEW) VIEW_CLOCK_SLEW=$(SLICE_VIEW_CLOCK_SLEW) \
	  VIEW_TOP_SDCS="$(CURDIR)/constraints/rem_slice.func.sdc $(CURDIR)/constraints/rem_slice.shift.sdc" \
	  VIEW_SDC=flow/rem_cluster/constraints/rem_cluster.func.sdc VIEW_LIB=$(UPDATE_VIEWS)/rem_cluster_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$(UPDATE_VIEWS)/rem_cluster.lef ) \
	  $(SLICE_VIEWS_FLOW) $(UPDATE_KIT_ARGS) WORK_HOME=$(UPDATE_VIEWS)/work_$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/update_views.tcl RUN_LOG_NAME_STEM=views_$$corner & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# rem_slice, in four rounds: the first on the frozen top, each later one on
# the round before's database and extracted wires
SLICE_UPDATE_FLOW = $(SLICE_FLOW) $(UPDATE_KIT_ARGS) CLUSTER_VIEWS=$(CURDIR)/$(UPDATE_VIEWS) \
                    CLUSTER_GDS=$(CURDIR)/$(CLUSTER_UPDATE_RESULTS)/6_final.gds
SLICE_UPDATE1_RESULTS = $(SLICE_WORK)/results/asap7/rem_slice/update1
SLICE_UPDATE2_RESULTS = $(SLICE_WORK)/results/asap7/rem_slice/update2
SLICE_UPDATE3_RESULTS = $(SLICE_WORK)/results/asap7/rem_slice/update3

# Setup target of the last round, in ps at the slow corner
# Flat timing counts the port budgets from the mean clock arrival of every
# register of both levels, which lies later than the top's own mean, since
# the partitions' registers sit deeper in the tree. On slice-32 that took
# 13.3 ps from the stream input s_axis_tvalid into u_ingress, and flat timing
# read -7.9 ps where the top's own timing read +5.4 ps.
SLICE_UPDATE_LAST_TARGET = 20
SLICE_UPDATE_RESULTS  = $(SLICE_WORK)/results/asap7/rem_slice/update

# One round: $(1) source results, $(2) variant, $(3) setup target in ps
define slice_update_round
	UPDATE_SOURCE_ODB=$(CURDIR)/$(1)/6_final.odb UPDATE_SOURCE_SPEF=$(CURDIR)/$(SLICE_WORK)/results/asap7/rem_slice/$(2)/update_source.spef \
	  $(SLICE_UPDATE_FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/update_extract.tcl RUN_LOG_NAME_STEM=5_3_update_extract
	UPDATE_SOURCE_ODB=$(CURDIR)/$(1)/6_final.odb UPDATE_SOURCE_SDC=$(CURDIR)/$(1)/6_1_fill.sdc \
	UPDATE_SOURCE_SPEF=$(CURDIR)/$(SLICE_WORK)/results/asap7/rem_slice/$(2)/update_source.spef \
	UPDATE_SDC=$(CURDIR)/constraints/rem_slice.func.sdc UPDATE_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) \
	UPDATE_SETUP_TARGET=$(3) UPDATE_HOLD_FLOOR=$(UPDATE_HOLD_FLOOR) \
	UPDATE_HOLD_MARGIN=$(UPDATE_HOLD_MARGIN) UPDATE_MAX_SWAPS=$(UPDATE_MAX_SWAPS) \
	UPDATE_LOG=$(CURDIR)/$(SLICE_WORK)/logs/asap7/rem_slice/$(2)/5_4_update.log \
	  bash flow/common/eco_attempts.sh $(CURDIR)/$(SLICE_WORK)/logs/asap7/rem_slice/$(2)/5_4_update.log \
	  $(SLICE_UPDATE_FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/update.tcl RUN_LOG_NAME_STEM=5_4_update
	$(SLICE_UPDATE_FLOW) FLOW_VARIANT=$(2) do-6_report do-gds
endef

slice-update1: kit-update
	test -f $(SLICE_ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory slice-eco
	test -f $(UPDATE_VIEWS)/rem_cluster.lef || $(MAKE) --no-print-directory slice-update-views
	$(call slice_update_round,$(SLICE_ECO_RESULTS),update1,$(UPDATE_SETUP_TARGET))

# Each round runs where its final database is missing, so that a later one
# starts from the one before without running it again
slice-update2:
	test -f $(SLICE_UPDATE1_RESULTS)/6_final.gds || $(MAKE) --no-print-directory slice-update1
	$(call slice_update_round,$(SLICE_UPDATE1_RESULTS),update2,$(UPDATE_SETUP_TARGET))

slice-update3:
	test -f $(SLICE_UPDATE2_RESULTS)/6_final.gds || $(MAKE) --no-print-directory slice-update2
	$(call slice_update_round,$(SLICE_UPDATE2_RESULTS),update3,$(UPDATE_SETUP_TARGET))

slice-update:
	test -f $(SLICE_UPDATE3_RESULTS)/6_final.gds || $(MAKE) --no-print-directory slice-update3
	$(call slice_update_round,$(SLICE_UPDATE3_RESULTS),update,$(SLICE_UPDATE_LAST_TARGET))
	$(MAKE) --no-print-directory slice-update-typical

slice-update-typical:
	UPDATE_ODB=$(CURDIR)/$(SLICE_UPDATE_RESULTS)/6_final.odb UPDATE_SDC=$(CURDIR)/constraints/rem_slice.func.sdc \
	UPDATE_SCAN_SWITCH=SLICE_SCAN_FREE \
	UPDATE_TYPICAL_EXTRA_LIBS="$(CURDIR)/$(UPDATE_VIEWS)/rem_cluster_typ.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(CURDIR)/views/fakeregfile_128x64.lib" \
	  $(SLICE_UPDATE_FLOW) FLOW_VARIANT=update run RUN_SCRIPT=$(CURDIR)/flow/common/update_typical.tcl RUN_LOG_NAME_STEM=6_typical

# Picture of the kit update's routed top, supply grid hidden
.PHONY: slice-image-update
slice-image-update:
	SLICE_ODB=$(SLICE_UPDATE_RESULTS)/6_final.odb SLICE_IMAGE=doc/images/rem_slice_update.png \
	  $(SLICE_UPDATE_FLOW) FLOW_VARIANT=update run RUN_SCRIPT=$(CURDIR)/flow/rem_slice/save_image.tcl RUN_LOG_NAME_STEM=image
