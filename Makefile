# Moray-REM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
export NUM_CORES

OPENROAD ?= openroad
PYTHON_EXE ?= python3

.PHONY: all
all: cluster-place

# rem_cluster partition
# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 is kept out because it has no scan twin.
CLUSTER_WORK     ?= build/rem_cluster
CLUSTER_CONFIG   ?= flow/rem_cluster/config.mk
CLUSTER_RESULTS  = $(CLUSTER_WORK)/results/asap7/rem_cluster/base
CLUSTER_LOGS     = $(CLUSTER_WORK)/logs/asap7/rem_cluster/base
CLUSTER_REPORTS  = $(CLUSTER_WORK)/reports/asap7/rem_cluster/base
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
CLUSTER_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) \
                   NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(CLUSTER_DONT_USE)" \
                   CLUSTER_SCAN_FREE=1 $(CLUSTER_FLOW_ARGS)

.PHONY: cluster-synth cluster-plan cluster-floorplan cluster-place cluster-check-place
.PHONY: cluster-cts cluster-grt cluster-route cluster-final cluster-eco cluster-gds cluster-abstract cluster-image

cluster-synth:
	$(CLUSTER_FLOW) synth
	$(OPENROAD) -python -exit flow/rem_cluster/cell_count.py $(CLUSTER_RESULTS)/1_synth.odb

cluster-plan: cluster-synth
	$(OPENROAD) -python -exit flow/rem_cluster/floorplan.py \
	  $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_WORK)/plan

cluster-floorplan: cluster-plan
	$(CLUSTER_FLOW) floorplan

cluster-place: cluster-floorplan
	$(CLUSTER_FLOW) place
	$(MAKE) --no-print-directory cluster-check-place

# Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
cluster-check-place:
	CLUSTER_SDC=flow/rem_cluster/constraints/rem_cluster.func.sdc \
	CLUSTER_SCAN_FREE=1 \
	CLUSTER_ODB=$(CLUSTER_RESULTS)/3_place.odb \
	CLUSTER_PLAN=$(CLUSTER_WORK)/plan \
	CLUSTER_LOGS=$(CLUSTER_LOGS) \
	  $(CLUSTER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rem_cluster/check_place.tcl

cluster-cts: cluster-place
	$(CLUSTER_FLOW) cts

# Global route alone, to judge congestion before detailed routing
cluster-grt: cluster-cts
	$(CLUSTER_FLOW) grt

cluster-route: cluster-grt
	$(CLUSTER_FLOW) route

cluster-final: cluster-route
	$(CLUSTER_FLOW) finish

# Repair of the routed partition, written as the fill stage of the eco variant
# and taken from there through the final report and GDS. Setup target and
# hold floor in ps at the slow and fast corners.
CLUSTER_ECO_RESULTS      = $(CLUSTER_WORK)/results/asap7/rem_cluster/eco
CLUSTER_ECO_SETUP_TARGET = 5
CLUSTER_ECO_HOLD_FLOOR   = 5
cluster-eco: cluster-final
	ECO_SOURCE_ODB=$(CURDIR)/$(CLUSTER_RESULTS)/6_final.odb ECO_SOURCE_SDC=$(CURDIR)/$(CLUSTER_RESULTS)/6_final.sdc \
	ECO_SOURCE_SPEF=$(CURDIR)/$(CLUSTER_RESULTS)/6_final.spef ECO_SETUP_TARGET=$(CLUSTER_ECO_SETUP_TARGET) \
	ECO_HOLD_FLOOR=$(CLUSTER_ECO_HOLD_FLOOR) ECO_LOG=$(CURDIR)/$(CLUSTER_WORK)/logs/asap7/rem_cluster/eco/5_4_eco.log \
	  bash flow/common/eco_attempts.sh $(CURDIR)/$(CLUSTER_WORK)/logs/asap7/rem_cluster/eco/5_4_eco.log \
	  $(CLUSTER_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/rem_cluster/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(CLUSTER_FLOW) FLOW_VARIANT=eco do-6_report do-gds

cluster-gds: cluster-eco

# Views for the top level, one corner a session, from the repaired partition
cluster-abstract: cluster-eco
	$(MAKE) --no-print-directory slice-cluster-views

cluster-image:
	$(OPENROAD) -python -exit flow/rem_cluster/placement_picture.py \
	  $(CLUSTER_RESULTS)/3_place.odb doc/images/rem_cluster_placed.png

# rem_slice top level
-include flow/rem_slice/rem_slice.mk

# Both levels, frozen and after the kit update, from a clean checkout to GDS,
# then the sign-off command and the project's own checks on each database and
# the hand-off views, in two lanes side by side (scripts/make_signoff.sh). It
# takes several hours and is not part of CI. The thread counts are those of
# the recorded runs (the frozen partition on 14, the frozen top on 12 and the
# kit update's top on 8): the detailed router gives the same result only at
# the same count.
SIGNOFF_CLUSTER_CORES ?= 14
SIGNOFF_SLICE_CORES   ?= 12
SIGNOFF_UPDATE_SLICE_CORES ?= 8
.PHONY: signoff selftest
signoff:
	SIGNOFF_CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES) SIGNOFF_SLICE_CORES=$(SIGNOFF_SLICE_CORES) \
	SIGNOFF_UPDATE_SLICE_CORES=$(SIGNOFF_UPDATE_SLICE_CORES) bash scripts/make_signoff.sh

# Each own check seen to fail on a bad input, on copies of the built databases
selftest:
	bash scripts/selftest.sh

# The own checks of one database set, with a verdict each under build/checks/SET/
.PHONY: checks-frozen checks-update
checks-frozen:
	bash scripts/own_checks.sh frozen

checks-update:
	bash scripts/own_checks.sh update

# Checks run on every landing: bench and mutants at both levels, the
# partition through global placement, early sign-off and the floorplan check
.PHONY: ci
ci:
	bash .ci/checks.sh

# Kit update ECO at both levels
-include flow/update.mk

# Hand-off views
-include flow/handoff.mk
