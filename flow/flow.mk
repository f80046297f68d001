# Flow targets of reorder_engine: synthesis to placement, the early sign-off run and the floorplan check

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/reorder_engine/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/reorder_engine/base
FLOW_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A constraint whose name or pattern matches nothing is only a warning in OpenSTA; here it stops the flow.
FLOW_UNMATCHED = STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)
define check_logs
	@if grep -E -H "$(FLOW_UNMATCHED)" $(FLOW_LOGS)/*.log; then \
	  echo "flow: a constraint matches nothing (lines above)"; exit 1; fi
endef

.PHONY: synth floorplan place place-full cts route eco layout handoff early check-floorplan check-floorplan-selftest layout-image

synth:
	$(ORFS) synth
	$(check_logs)

floorplan: synth
	$(ORFS) floorplan
	$(check_logs)

place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(check_logs)

place-full: place
	$(ORFS) place
	$(check_logs)

cts: place-full
	$(ORFS) cts
	$(check_logs)

route: cts
	$(ORFS) route
	$(check_logs)

# ECO stage: a variant of its own that starts from the routed database and goes on to the GDS
FLOW_ECO = $(FLOW_WORK)/results/asap7/reorder_engine/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

eco: route
	mkdir -p $(FLOW_ECO)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO)/5_3_eco_input.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO)/5_3_eco_input.sdc
	rm -f $(FLOW_ECO)/5_route.odb $(FLOW_ECO)/5_3_eco_input.spef
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(FLOW_ECO)/5_route.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract ECO_EXTRACT_STEM=5_route
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report

layout: eco
	$(ORFS_ECO) do-finish do-gds
	test -f $(FLOW_ECO)/6_final.gds

# Hand-off views, one session for each corner
HANDOFF_DIR = $(PROJECT_ROOT)/build/handoff
handoff: layout
	rm -rf $(HANDOFF_DIR)
	for corner in slow fast; do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$corner \
	    CORNERS=$$corner HANDOFF_DIR=$(HANDOFF_DIR) || exit 1; \
	  test -f $(HANDOFF_DIR)/reorder_engine_$$corner.lib || exit 1; \
	done
	cp $(FLOW_ECO)/6_final.gds $(HANDOFF_DIR)/reorder_engine.gds

early: place
	cd $(PROJECT_ROOT) && signoff run signoff/reorder_engine.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

# picture of the final layout, committed as runs/images/final.png
layout-image: layout
	IMAGE_ODB=$(FLOW_ECO)/6_final.odb IMAGE_PNG=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/image.tcl

check-floorplan: place-full
	CHECK_ODB=$(FLOW_RESULTS)/3_5_place_dp.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The floorplan check must fail on a bank turned R90 and on a link pin moved to the east edge.
SELFTEST = $(FLOW_WORK)/selftest
check-floorplan-selftest: place-full
	mkdir -p $(SELFTEST)
	@set -e; for case in rotated:orientation moved_pin:pin-sides; do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  FAULT=$$fault FAULT_IN=$(FLOW_RESULTS)/3_5_place_dp.odb FAULT_OUT=$(SELFTEST)/$$fault.odb \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/floorplan_fault.tcl > $(SELFTEST)/$$fault.fault.log 2>&1; \
	  if CHECK_ODB=$(SELFTEST)/$$fault.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST)/$$fault.log 2>&1; then \
	    echo "selftest: the check passed a database with the fault $$fault"; exit 1; fi; \
	  if ! grep -q "^FAIL $$item " $(SELFTEST)/$$fault.log; then \
	    echo "selftest: the check failed the fault $$fault, but not on $$item"; cat $(SELFTEST)/$$fault.log; exit 1; fi; \
	  grep "^FAIL $$item " $(SELFTEST)/$$fault.log; \
	done
	@echo "selftest: the floorplan check caught both planted faults"
