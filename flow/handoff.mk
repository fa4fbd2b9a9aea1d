# Hand-off views
# The root Makefile sets FLOW_HOME, OPENROAD and PYTHON_EXE.

# Source databases: the kit-update ECO (eco) or the frozen sign-off (frozen)
HANDOFF_FROM ?= eco
HANDOFF_DIR  ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_JOBS ?= 3

ifeq ($(HANDOFF_FROM),frozen)
HANDOFF_CLUSTER  = build/rem_cluster/results/asap7/rem_cluster/eco
HANDOFF_SLICE    = build/rem_slice/results/asap7/rem_slice/eco
HANDOFF_VIEWS    = build/rem_slice/cluster_views
HANDOFF_LAYER_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
HANDOFF_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_SCRIPTS  = scripts/kit_update.py flow/common/eco_attempts.sh flow/common/eco_route.tcl \
                   flow/common/eco_setup.tcl flow/rem_cluster/eco.tcl flow/rem_slice/eco.tcl
HANDOFF_OTHER_GDS = build/rem_cluster/results/asap7/rem_cluster/base/6_final.gds
else ifeq ($(HANDOFF_FROM),eco)
HANDOFF_CLUSTER  = build/rem_cluster/results/asap7/rem_cluster/update
HANDOFF_SLICE    = build/rem_slice/results/asap7/rem_slice/update
HANDOFF_VIEWS    = build/rem_slice/update_views
HANDOFF_LAYER_RC = build/kit_update/setRC.tcl
HANDOFF_RULES    = build/kit_update/rcx_patterns.rules
HANDOFF_SCRIPTS  = scripts/kit_update.py flow/update.mk $(sort $(wildcard flow/common/update_*.tcl)) \
                   flow/rem_cluster/update.tcl flow/rem_slice/update.tcl
HANDOFF_OTHER_GDS = build/rem_cluster/results/asap7/rem_cluster/eco/6_final.gds
else
$(error HANDOFF_FROM is eco or frozen, not $(HANDOFF_FROM))
endif

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
HANDOFF_INPUTS  = $(foreach level,$(HANDOFF_CLUSTER) $(HANDOFF_SLICE),$(level)/6_final.odb $(level)/6_final.gds $(level)/6_final.v) \
                  $(HANDOFF_VIEWS)/rem_cluster.lef $(foreach view,slow typ fast,$(HANDOFF_VIEWS)/rem_cluster_$(view).lib) \
                  $(HANDOFF_LAYER_RC) $(HANDOFF_RULES) $(HANDOFF_SCRIPTS)
HANDOFF_SESSION = $(OPENROAD) -no_splash -threads 1 -exit
HANDOFF_ENV     = HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF_VIEWS) FLOW_HOME=$(FLOW_HOME)
handoff_odb     = $(if $(filter rem_cluster,$(1)),$(HANDOFF_CLUSTER),$(HANDOFF_SLICE))/6_final.odb
handoff_sdc     = $(if $(filter rem_cluster,$(1)),flow/rem_cluster/constraints/rem_cluster.$(2).sdc,constraints/rem_slice.$(2).sdc)

HANDOFF_VIEW_FILES = $(HANDOFF_DIR)/gds/rem_slice.gds \
  $(HANDOFF_DIR)/lef/rem_slice.lef $(HANDOFF_DIR)/lef/rem_cluster.lef \
  $(HANDOFF_DIR)/verilog/rem_slice.v $(HANDOFF_DIR)/verilog/rem_cluster.v \
  $(foreach level,rem_slice rem_cluster,$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level).$(corner).spef \
    $(HANDOFF_DIR)/reports/$(level).clocks.$(corner).rpt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).$(corner).sdc))) \
  $(addprefix $(HANDOFF_DIR)/scripts/,$(HANDOFF_SCRIPTS))

.PHONY: handoff handoff-inputs handoff-views handoff-check handoff-check-fault

# Views of the other databases are removed first, because their files can be
# newer than the sources and would then not be written again
handoff: handoff-inputs
	@if [ -d $(HANDOFF_DIR) ] && ! grep -qsx "$(HANDOFF_FROM)" $(HANDOFF_DIR)/FROM; then \
	  echo "handoff: $(HANDOFF_DIR) holds views of other databases, removing it"; rm -rf $(HANDOFF_DIR); \
	fi
	mkdir -p $(HANDOFF_DIR)
	echo "$(HANDOFF_FROM)" > $(HANDOFF_DIR)/FROM
	@echo "handoff: views from the $(HANDOFF_FROM) databases into $(HANDOFF_DIR), $(HANDOFF_JOBS) sessions at a time"
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-check
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS ! -path './logs/*' ! -path './check/*' | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: done, $(HANDOFF_DIR)/SHA256SUMS lists the views"

# Stop on a missing source database, view or script
handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -f $$file ]; then echo "handoff: missing $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then \
	  echo "handoff: $$missing inputs of HANDOFF_FROM=$(HANDOFF_FROM) are missing; build them first, or take the frozen databases with HANDOFF_FROM=frozen"; \
	  exit 1; \
	fi

handoff-views: $(HANDOFF_VIEW_FILES)
	mkdir -p $(HANDOFF_DIR)
	{ echo "source $(HANDOFF_FROM)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- flow constraints scripts views || echo ', with uncommitted changes')"; \
	  cd $(CURDIR) && sha256sum $(HANDOFF_INPUTS); } > $(HANDOFF_DIR)/SOURCES

# Merged GDS, checked cell by cell
$(HANDOFF_DIR)/gds/rem_slice.gds: $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_CLUSTER)/6_final.gds flow/handoff/gds.py
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_CLUSTER)/6_final.gds $@ \
	  > $(HANDOFF_DIR)/logs/gds.log 2>&1 || { cat $(HANDOFF_DIR)/logs/gds.log; exit 1; }
	grep '^gds:' $(HANDOFF_DIR)/logs/gds.log

# Abstracts: the top's from its database, the partition's as the top was built on it
$(HANDOFF_DIR)/lef/rem_slice.lef: $(HANDOFF_SLICE)/6_final.odb flow/handoff/write_lef.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(HANDOFF_SESSION) flow/handoff/write_lef.tcl > $(HANDOFF_DIR)/logs/rem_slice.lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/rem_slice.lef.log; exit 1; }
	@echo "handoff: wrote $@"

$(HANDOFF_DIR)/lef/rem_cluster.lef: $(HANDOFF_VIEWS)/rem_cluster.lef
	mkdir -p $(@D)
	cp $< $@

# Final netlists
$(HANDOFF_DIR)/verilog/rem_slice.v: $(HANDOFF_SLICE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/verilog/rem_cluster.v: $(HANDOFF_CLUSTER)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# ECO and kit scripts
$(HANDOFF_DIR)/scripts/%: %
	mkdir -p $(@D)
	cp $< $@

# Parasitics, extracted once a level
# The kit's extraction rules have one process corner, so the three corners'
# files hold the same extraction, and the corners differ in their Liberty only.
define handoff_spef
$(HANDOFF_DIR)/spef/$(1).SS.spef: $(call handoff_odb,$(1)) $(HANDOFF_LAYER_RC) $(HANDOFF_RULES) flow/handoff/extract.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_ODB=$$< HANDOFF_LAYER_RC=$(HANDOFF_LAYER_RC) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$$@ \
	  $(HANDOFF_SESSION) flow/handoff/extract.tcl > $(HANDOFF_DIR)/logs/$(1).extract.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1).extract.log; exit 1; }
	@echo "handoff: wrote $$@"

$(HANDOFF_DIR)/spef/$(1).TT.spef $(HANDOFF_DIR)/spef/$(1).FF.spef: $(HANDOFF_DIR)/spef/$(1).SS.spef
	cp $$< $$@
endef
$(foreach level,rem_slice rem_cluster,$(eval $(call handoff_spef,$(level))))

# Constraints of each mode and corner, and the clock insertion of each corner
define handoff_constraints
$(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc: $(call handoff_odb,$(1)) $(HANDOFF_DIR)/spef/$(1).$(3).spef $(call handoff_sdc,$(1),$(2)) \
  flow/handoff/write_sdc.tcl flow/handoff/libraries.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_ODB=$$< \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1).$(3).spef HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) HANDOFF_OUT=$$@ \
	  $(if $(filter func,$(2)),HANDOFF_CLOCKS=$(HANDOFF_DIR)/reports/$(1).clocks.$(3).rpt) \
	  $(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $(HANDOFF_DIR)/logs/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1).$(2).$(3).sdc.log; exit 1; }
	@echo "handoff: wrote $$@"
endef
$(foreach level,rem_slice rem_cluster,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))
$(foreach level,rem_slice rem_cluster,$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(HANDOFF_DIR)/reports/$(level).clocks.$(corner).rpt: $(HANDOFF_DIR)/sdc/$(level).func.$(corner).sdc)))

# Timing models: the top's from its functional constraints without port drivers,
# the partition's as the top was built and signed off on them
define handoff_liberty
$(HANDOFF_DIR)/lib/rem_slice_$(1).lib: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_DIR)/sdc/rem_slice.func.$(1).sdc \
  $(HANDOFF_DIR)/spef/rem_slice.$(1).spef flow/handoff/write_liberty.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_LEVEL=rem_slice HANDOFF_CORNER=$(1) HANDOFF_ODB=$$< HANDOFF_SDC=$(HANDOFF_DIR)/sdc/rem_slice.func.$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/rem_slice.$(1).spef HANDOFF_OUT=$$@ \
	  $(HANDOFF_SESSION) flow/handoff/write_liberty.tcl > $(HANDOFF_DIR)/logs/rem_slice.$(1).lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/rem_slice.$(1).lib.log; exit 1; }
	@echo "handoff: wrote $$@"

$(HANDOFF_DIR)/lib/rem_cluster_$(1).lib: $(HANDOFF_VIEWS)/rem_cluster_$(2).lib
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_liberty,SS,slow))
$(eval $(call handoff_liberty,TT,typ))
$(eval $(call handoff_liberty,FF,fast))

# Written constraints against the sign-off ones, and the models linked in sta
HANDOFF_CHECK = python3 flow/handoff/check_views.py --handoff $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS) \
  --cluster-odb $(call handoff_odb,rem_cluster) --slice-odb $(call handoff_odb,rem_slice) --views $(HANDOFF_VIEWS)

handoff-check:
	mkdir -p $(HANDOFF_DIR)/reports
	$(HANDOFF_CHECK) --work $(HANDOFF_DIR)/check --report $(HANDOFF_DIR)/reports/check.txt

# The checks on bad inputs, each of which must fail: a written SDC with one
# value changed, a model whose cell is renamed, an abstract with one pin
# renamed, and a partition GDS other than the one that the top holds
# (HANDOFF_OTHER_GDS, the database before repair)
handoff-check-fault:
	mkdir -p $(HANDOFF_WORK)/fault
	sed 's/^set_clock_uncertainty -setup 30.000000 core_clk$$/set_clock_uncertainty -setup 31.000000 core_clk/' \
	  $(HANDOFF_DIR)/sdc/rem_cluster.func.SS.sdc > $(HANDOFF_WORK)/fault/rem_cluster.func.SS.sdc
	! cmp -s $(HANDOFF_DIR)/sdc/rem_cluster.func.SS.sdc $(HANDOFF_WORK)/fault/rem_cluster.func.SS.sdc
	sed 's/cell ("rem_cluster")/cell ("rem_cluster_renamed")/' $(HANDOFF_DIR)/lib/rem_cluster_SS.lib > $(HANDOFF_WORK)/fault/rem_cluster_SS.lib
	! cmp -s $(HANDOFF_DIR)/lib/rem_cluster_SS.lib $(HANDOFF_WORK)/fault/rem_cluster_SS.lib
	sed 's/^  PIN clk_active$$/  PIN clk_enable/' $(HANDOFF_DIR)/lef/rem_cluster.lef > $(HANDOFF_WORK)/fault/rem_cluster.lef
	! cmp -s $(HANDOFF_DIR)/lef/rem_cluster.lef $(HANDOFF_WORK)/fault/rem_cluster.lef
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/fault/check --only rem_cluster.func.SS \
	  --written rem_cluster.func.SS=$(HANDOFF_WORK)/fault/rem_cluster.func.SS.sdc \
	  --library rem_cluster.SS=$(HANDOFF_WORK)/fault/rem_cluster_SS.lib --lef rem_cluster=$(HANDOFF_WORK)/fault/rem_cluster.lef \
	  --report $(HANDOFF_WORK)/fault/check.txt; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'rem_cluster.func.SS: [0-9]* figures differ' $(HANDOFF_WORK)/fault/check.txt \
	     && grep -q 'rem_cluster_SS.lib does not read and link' $(HANDOFF_WORK)/fault/check.txt \
	     && grep -q 'rem_cluster.lef pins differ' $(HANDOFF_WORK)/fault/check.txt; then \
	    echo "handoff: the check failed on the changed SDC, the renamed model and the renamed pin, as it must"; \
	  else \
	    echo "handoff: the check did not fail on all three bad inputs (exit $$status)"; exit 1; \
	  fi
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_OTHER_GDS) \
	  $(HANDOFF_WORK)/fault/rem_slice.gds > $(HANDOFF_WORK)/fault/gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/fault/gds.log; \
	  if [ $$status -ne 0 ] && grep -q 'differs from' $(HANDOFF_WORK)/fault/gds.log; then \
	    echo "handoff: the GDS step refused $(HANDOFF_OTHER_GDS), as it must"; \
	  else \
	    echo "handoff: the GDS step did not refuse $(HANDOFF_OTHER_GDS) (exit $$status)"; exit 1; \
	  fi
