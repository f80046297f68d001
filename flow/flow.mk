# Flow targets of reorder_engine

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/reorder_engine/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/reorder_engine/base
FLOW_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The flow's steps run one at a time, also under make ci's parallel jobs.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A constraint whose name or pattern matches nothing is only a warning in OpenSTA, so the flow stops on it here.
FLOW_UNMATCHED = STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)
define check_logs
	@if grep -E -H "$(FLOW_UNMATCHED)" $(FLOW_LOGS)/*.log; then \
	  echo "flow: a constraint matches nothing (lines above)"; exit 1; fi
endef

.PHONY: synth floorplan place place-full cts route eco eco-stage layout handoff early check-floorplan check-floorplan-selftest layout-image place-image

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

# The ECO stage's changes are routed incrementally first (flow/eco_route.tcl), and the whole block again only if the
# incremental router stops on a pin without an access point (DRT-1231), as it did in run E's ECO stage. The argument
# is the stem of the pass's log.
define eco_route
	if test -f $(FLOW_ECO)/5_4_eco_placed.odb; then \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(1) || \
	  { grep -q "DRT-1231" $(FLOW_WORK)/logs/asap7/reorder_engine/eco/$(1).log && \
	    echo "eco: incremental routing stopped on DRT-1231; the whole block is routed again" && \
	    $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_full \
	      ECO_ROUTE_FULL=1; }; \
	fi
endef

# The stage is kept while the routed database and the stage's scripts and settings have the content that made it, so
# that make handoff and the checks after make signoff's layout do not repeat it. The stamp holds the digests alone,
# without the paths, so a build folder moved to another checkout keeps its stage.
ECO_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(sort $(wildcard $(PROJECT_ROOT)/flow/eco*.tcl)) \
  $(PROJECT_ROOT)/flow/hold_mend.tcl $(PROJECT_ROOT)/flow/config.mk
ECO_STAMP = $(FLOW_ECO)/eco_inputs.sha1
eco: route
	@if [ -f $(FLOW_ECO)/5_route.odb ] && [ -f $(ECO_STAMP) ] && sha1sum $(ECO_INPUTS) | cut -d ' ' -f 1 | cmp -s - $(ECO_STAMP); then \
	  echo "eco: routed database, scripts and settings unchanged since the stage ran; its result is kept"; \
	else \
	  rm -f $(ECO_STAMP) $(HOLD_RESIZE_STAMP) && $(MAKE) --no-print-directory eco-stage && \
	    sha1sum $(ECO_INPUTS) | cut -d ' ' -f 1 > $(ECO_STAMP); \
	fi

# A repair pass (flow/eco.tcl with ECO_PASS=repair) on the routed result of the pass before it, extracted in a
# session of its own, then routed. The arguments are the stems of its extraction, repair and routing logs.
define eco_repair_pass
	mv $(FLOW_ECO)/5_route.odb $(FLOW_ECO)/5_3_eco_input.odb
	mv $(FLOW_ECO)/5_route.sdc $(FLOW_ECO)/5_3_eco_input.sdc
	rm -f $(FLOW_ECO)/5_3_eco_input.spef $(FLOW_ECO)/5_4_eco_placed.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2) ECO_PASS=repair
	$(call eco_route,$(3))
	test -f $(FLOW_ECO)/5_route.odb
endef

# Four passes (flow/eco.tcl), each routed and extracted. The clock pass copies the drivers of slow register clock
# pins, and three repair passes repair slew, setup and hold, each on the parasitics of the routed result before it. In
# run H's repeat of the stage the first repair pass took setup from -23.8 to -1.8 ps once routed, and a pass that
# finds nothing to repair leaves the database as it is.
eco-stage:
	mkdir -p $(FLOW_ECO)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO)/5_3_eco_input.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO)/5_3_eco_input.sdc
	rm -f $(FLOW_ECO)/5_route.odb $(FLOW_ECO)/5_3_eco_input.spef $(FLOW_ECO)/5_4_eco_placed.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_clock ECO_PASS=clock
	$(call eco_route,5_4_eco_clock_route)
	test -f $(FLOW_ECO)/5_route.odb
	$(call eco_repair_pass,5_4_eco_clock_extract,5_4_eco,5_4_eco_route)
	$(MAKE) --no-print-directory eco-repair-pass-2
	$(MAKE) --no-print-directory eco-repair-pass-3
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract ECO_EXTRACT_STEM=5_route
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report

# The second and third repair passes, targets of their own so that they can also be run on a stage's result
.PHONY: eco-repair-pass-2 eco-repair-pass-3
eco-repair-pass-2:
	echo "second repair pass" >> $(FLOW_WORK)/reports/asap7/reorder_engine/eco/eco.rpt
	$(call eco_repair_pass,5_4_eco_2_extract,5_4_eco_2,5_4_eco_2_route)

eco-repair-pass-3:
	echo "third repair pass" >> $(FLOW_WORK)/reports/asap7/reorder_engine/eco/eco.rpt
	$(call eco_repair_pass,5_4_eco_3_extract,5_4_eco_3,5_4_eco_3_route)

# Hold buffer resizing and area recovery (flow/hold_resize.tcl): a pass on the ECO stage's result, on the parasitics
# extracted for the stage's report, routed and extracted again for a report of its own. It runs once on each result of the ECO stage:
# its stamp holds the ECO stage's stamp, its script and its settings, which stay here, outside the ECO stage's inputs.
# A pass that ran before with other inputs sends the ECO stage back to its start, since the pass changes the stage's
# result. The margins are the ECO stage's 5 ps for hold and twice that for setup (15 ps for area recovery, in the
# script), and the slew bound keeps a resized cell's output far from Liberty's limits.
HOLD_RESIZE_HOLD = 5
HOLD_RESIZE_SETUP = 10
HOLD_RESIZE_SLEW = 100
HOLD_RESIZE_STAMP = $(FLOW_ECO)/hold_resize_inputs.sha1
HOLD_RESIZE_DIGEST = { cat $(ECO_STAMP) $(PROJECT_ROOT)/flow/hold_resize.tcl && \
  echo "$(HOLD_RESIZE_HOLD) $(HOLD_RESIZE_SETUP) $(HOLD_RESIZE_SLEW)"; } | sha1sum | cut -d ' ' -f 1
.PHONY: hold-resize hold-resize-pass
hold-resize: eco
	@if [ -f $(HOLD_RESIZE_STAMP) ] && $(HOLD_RESIZE_DIGEST) | cmp -s - $(HOLD_RESIZE_STAMP); then \
	  echo "hold-resize: ECO stage's result, script and settings unchanged since the pass ran; its result is kept"; \
	else \
	  if [ -f $(HOLD_RESIZE_STAMP) ]; then rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory eco; fi && \
	  rm -f $(HOLD_RESIZE_STAMP) && $(MAKE) --no-print-directory hold-resize-pass && \
	    $(HOLD_RESIZE_DIGEST) > $(HOLD_RESIZE_STAMP); \
	fi

hold-resize-pass:
	echo "hold buffer resizing pass" >> $(FLOW_WORK)/reports/asap7/reorder_engine/eco/eco.rpt
	test -f $(FLOW_ECO)/5_route.spef
	mv $(FLOW_ECO)/5_route.odb $(FLOW_ECO)/5_3_eco_input.odb
	mv $(FLOW_ECO)/5_route.sdc $(FLOW_ECO)/5_3_eco_input.sdc
	mv $(FLOW_ECO)/5_route.spef $(FLOW_ECO)/5_3_eco_input.spef
	rm -f $(FLOW_ECO)/5_4_eco_placed.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/hold_resize.tcl RUN_LOG_NAME_STEM=5_7_hold_resize \
	  HOLD_RESIZE_HOLD=$(HOLD_RESIZE_HOLD) HOLD_RESIZE_SETUP=$(HOLD_RESIZE_SETUP) HOLD_RESIZE_SLEW=$(HOLD_RESIZE_SLEW)
	$(call eco_route,5_7_hold_resize_route)
	test -f $(FLOW_ECO)/5_route.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_eco_extract ECO_EXTRACT_STEM=5_route
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_8_eco_report

# A repair pass (flow/eco.tcl with ECO_PASS=repair) on the resizing pass's routed result, because the new routes of
# the nets that the pass changed move some paths by a few ps: in run S the pass read +5.2 ps of setup in its own
# session and -0.4 ps on the parasitics extracted after its routes. A pass that finds nothing to repair leaves the
# database as it is. Its stamp holds the resizing pass's, and a pass that ran before with other inputs sends the ECO
# stage back to its start, as the resizing pass does.
FINAL_REPAIR_STAMP = $(FLOW_ECO)/final_repair_inputs.sha1
FINAL_REPAIR_DIGEST = sha1sum $(HOLD_RESIZE_STAMP) | cut -d ' ' -f 1
.PHONY: final-repair final-repair-pass
final-repair: hold-resize
	@if [ -f $(FINAL_REPAIR_STAMP) ] && $(FINAL_REPAIR_DIGEST) | cmp -s - $(FINAL_REPAIR_STAMP); then \
	  echo "final-repair: resizing pass's result unchanged since the repair pass ran; its result is kept"; \
	else \
	  if [ -f $(FINAL_REPAIR_STAMP) ]; then rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory hold-resize; fi && \
	  rm -f $(FINAL_REPAIR_STAMP) && $(MAKE) --no-print-directory final-repair-pass && \
	    $(FINAL_REPAIR_DIGEST) > $(FINAL_REPAIR_STAMP); \
	fi

final-repair-pass:
	echo "repair pass after hold buffer resizing" >> $(FLOW_WORK)/reports/asap7/reorder_engine/eco/eco.rpt
	$(call eco_repair_pass,5_9_eco_extract,5_9_eco,5_9_eco_route)
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_eco_final_extract ECO_EXTRACT_STEM=5_route
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_9_eco_report

layout: final-repair
	$(ORFS_ECO) do-finish do-gds
	test -f $(FLOW_ECO)/6_final.gds

# Hand-off views: a session for each corner, one for the shift mode's SDC, then the checks of the views. The
# pin order and SRAM placement tables must equal their committed copies in doc/.
HANDOFF_DIR = $(PROJECT_ROOT)/build/handoff
HANDOFF_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
.PHONY: handoff-views interface-slack interface-slack-fast interface-slack-selftest check-handoff-selftest
handoff: layout
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF_DIR)
	for session in slow:func typical:func fast:func slow:shift; do \
	  corner=$${session%%:*}; mode=$${session##*:}; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$${corner}_$$mode \
	    CORNERS=$$corner HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_LIBS) || exit 1; \
	done
	cp $(FLOW_ECO)/6_final.gds $(HANDOFF_DIR)/reorder_engine.gds
	python3 $(PROJECT_ROOT)/scripts/check_handoff.py $(HANDOFF_DIR) $(PROJECT_ROOT)/signoff/reorder_engine.toml
	diff -u $(PROJECT_ROOT)/doc/pins.rst $(HANDOFF_DIR)/pins.rst
	diff -u $(PROJECT_ROOT)/doc/srams.rst $(HANDOFF_DIR)/srams.rst
	$(MAKE) --no-print-directory interface-slack

# Interface slack of the SS model in a wrapper against the flat block's, held to the expected agreement
SLACK_FLAT = $(HANDOFF_DIR)/interface_slack_flat.txt
SLACK_STA = SLACK_SDC=$(HANDOFF_DIR)/reorder_engine_func.sdc sta -no_init -no_splash -exit \
  $(PROJECT_ROOT)/scripts/interface_slack.tcl
interface-slack:
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flat_port_slack.tcl RUN_LOG_NAME_STEM=7_handoff_flat_slack \
	  CORNERS=slow SLACK_SPEF=$(HANDOFF_DIR)/reorder_engine_SS.spef SLACK_FLAT=$(SLACK_FLAT)
	HANDOFF_DIR=$(HANDOFF_DIR) SLACK_MODEL=$(HANDOFF_DIR)/reorder_engine_SS.lib SLACK_FLAT=$(SLACK_FLAT) $(SLACK_STA)

# The same comparison at FF, outside make handoff, with its report in build/handoff/fast
SLACK_FAST = $(HANDOFF_DIR)/fast
interface-slack-fast:
	mkdir -p $(SLACK_FAST)
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flat_port_slack.tcl RUN_LOG_NAME_STEM=7_handoff_flat_slack_fast \
	  CORNERS=fast SLACK_SPEF=$(HANDOFF_DIR)/reorder_engine_FF.spef SLACK_FLAT=$(SLACK_FAST)/interface_slack_flat.txt
	cp $(HANDOFF_DIR)/reorder_engine_FF.lib $(HANDOFF_DIR)/reorder_engine_FF.arrival $(SLACK_FAST)/
	HANDOFF_DIR=$(SLACK_FAST) SLACK_MODEL=$(SLACK_FAST)/reorder_engine_FF.lib \
	  SLACK_FLAT=$(SLACK_FAST)/interface_slack_flat.txt $(SLACK_STA)

# The comparison must fail on a copy of the model whose setup arc at the worst link input is 50 ps later.
SLACK_FAULT = $(HANDOFF_DIR)/selftest
interface-slack-selftest:
	mkdir -p $(SLACK_FAULT)
	python3 $(PROJECT_ROOT)/scripts/model_fault.py $(HANDOFF_DIR)/reorder_engine_SS.lib \
	  $(SLACK_FAULT)/reorder_engine_SS.lib \
	  $$(awk '$$1 == "links" && $$2 == "input" && $$3 == "setup" {print $$5}' $(SLACK_FLAT)) 50
	cp $(HANDOFF_DIR)/reorder_engine_SS.arrival $(SLACK_FAULT)/
	@if HANDOFF_DIR=$(SLACK_FAULT) SLACK_MODEL=$(SLACK_FAULT)/reorder_engine_SS.lib SLACK_FLAT=$(SLACK_FLAT) \
	  $(SLACK_STA) > $(SLACK_FAULT)/interface_slack.log 2>&1; then \
	  echo "selftest: the interface slack passed a model with a moved arc"; exit 1; fi
	@grep "OUTSIDE\|FAIL" $(SLACK_FAULT)/interface_slack.log
	@echo "selftest: the interface slack failed the model with a moved arc"

# The view check must fail on the stock abstract's M5 obstruction, which stops 0.715 um short of the south edge,
# and on an FF model whose hold arc of link0_valid is gone.
CHECK_FAULT = $(HANDOFF_DIR)/check_selftest
check-handoff-selftest:
	rm -rf $(CHECK_FAULT) && mkdir -p $(CHECK_FAULT)
	for view in $(HANDOFF_DIR)/*.*; do ln -s $$view $(CHECK_FAULT)/; done
	rm $(CHECK_FAULT)/reorder_engine.lef $(CHECK_FAULT)/reorder_engine_FF.lib
	sed '/^    LAYER M5 ;$$/{n;s/RECT 0.000 0.000 /RECT 0.000 0.715 /}' $(HANDOFF_DIR)/reorder_engine.lef \
	  > $(CHECK_FAULT)/reorder_engine.lef
	sed '/pin("link0_valid")/,/^    }/s/hold_rising/removal_rising/' $(HANDOFF_DIR)/reorder_engine_FF.lib \
	  > $(CHECK_FAULT)/reorder_engine_FF.lib
	@if python3 $(PROJECT_ROOT)/scripts/check_handoff.py $(CHECK_FAULT) $(PROJECT_ROOT)/signoff/reorder_engine.toml \
	  > $(CHECK_FAULT)/check.log; then echo "selftest: the view check passed both faults"; exit 1; fi
	@cat $(CHECK_FAULT)/check.log
	@grep -q "FAIL lef: M5 is not blocked" $(CHECK_FAULT)/check.log
	@grep -q "FAIL FF: input link0_valid lacks \['hold_rising'\]" $(CHECK_FAULT)/check.log
	@echo "selftest: the view check caught both planted faults"

# CI stops at global placement, and the early sign-off and the floorplan check read its database.
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
early: place
	cd $(PROJECT_ROOT) && signoff run signoff/reorder_engine.toml --early $(PLACED_ODB)

# picture of the final layout, committed as runs/images/final.png
layout-image: layout
	IMAGE_ODB=$(FLOW_ECO)/6_final.odb IMAGE_PNG=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/image.tcl

# picture of the placed cells by unit, committed as runs/images/place.png
place-image: place-full
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/place_image.tcl

# A target listed in signoff/pending is reported as open and does not fail the check; the layout check at the end of
# make signoff still fails on it.
check-floorplan: place
	CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk CHECK_PENDING=$(PROJECT_ROOT)/signoff/pending \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The floorplan check must fail on a bank turned R90, on a link pin moved to the east edge and on a bank
# whose halo has lost its blockage, and on a utilization range of 40 to 50% with nothing listed open, which it
# reports as open when utilization is listed.
SELFTEST = $(FLOW_WORK)/selftest
check-floorplan-selftest: place
	mkdir -p $(SELFTEST)
	@set -e; for case in rotated:orientation moved_pin:pin-sides open_halo:halos; do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  FAULT=$$fault FAULT_IN=$(PLACED_ODB) FAULT_OUT=$(SELFTEST)/$$fault.odb \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/floorplan_fault.tcl > $(SELFTEST)/$$fault.fault.log 2>&1; \
	  if CHECK_ODB=$(SELFTEST)/$$fault.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST)/$$fault.log 2>&1; then \
	    echo "selftest: the check passed a database with the fault $$fault"; exit 1; fi; \
	  if ! grep -q "^FAIL $$item " $(SELFTEST)/$$fault.log; then \
	    echo "selftest: the check failed the fault $$fault, but not on $$item"; cat $(SELFTEST)/$$fault.log; exit 1; fi; \
	  grep "^FAIL $$item " $(SELFTEST)/$$fault.log; \
	done
	@sed 's/^export UTILIZATION_RANGE = .*/export UTILIZATION_RANGE = 40 50/' $(PROJECT_ROOT)/flow/config.mk \
	  > $(SELFTEST)/tight.mk; \
	: > $(SELFTEST)/none_open; echo "utilization  planted by the self-test" > $(SELFTEST)/utilization_open; \
	if CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=$(SELFTEST)/tight.mk CHECK_PENDING=$(SELFTEST)/none_open \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST)/tight.log 2>&1 \
	    || ! grep -q "^FAIL utilization " $(SELFTEST)/tight.log; then \
	  echo "selftest: the check did not fail utilization against 40 to 50%"; cat $(SELFTEST)/tight.log; exit 1; fi; \
	grep "^FAIL utilization " $(SELFTEST)/tight.log; \
	if ! CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=$(SELFTEST)/tight.mk CHECK_PENDING=$(SELFTEST)/utilization_open \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST)/tight_open.log 2>&1 \
	    || ! grep -q "^OPEN utilization " $(SELFTEST)/tight_open.log; then \
	  echo "selftest: the check did not report listed utilization as open"; cat $(SELFTEST)/tight_open.log; exit 1; fi; \
	grep "^OPEN utilization " $(SELFTEST)/tight_open.log
	@echo "selftest: the floorplan check caught all three planted faults and the utilization miss, listed and not"
