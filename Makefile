# Reorder engine: bench, flow and sign-off entry points
SIGNOFF_CONFIG := signoff/reorder_engine.toml

.PHONY: all bench ci ci-steps signoff signoff-record lint

all: bench

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module reorder_engine rtl/reorder_pkg.sv $(filter-out rtl/reorder_pkg.sv,$(wildcard rtl/*.sv)) rtl/models/*.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

include flow/flow.mk
-include model/model.mk

# The project's own checks run on the final views of the ECO stage.
FINAL_NETLIST = $(FLOW_ECO)/6_final.v
FINAL_ODB = $(FLOW_ECO)/6_final.odb
include scripts/scripts.mk

# Sign-off from this checkout: the layout through the ECO stage to GDS, the hand-off views, the signoff
# command in both modes at every corner (full-load power from the workload run), idle power from the idle
# run, the project's own checks and the clock tree figures. Every step runs; the target fails when any of
# them failed.
SIGNOFF_OUT = build/signoff/reorder_engine
signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory power-idle POWER_FLAGS="-D flow=$(FLOW_WORK)" || status=1; \
	$(MAKE) --no-print-directory power-ratio POWER_WORKLOAD=$(SIGNOFF_OUT) || status=1; \
	for check in scan-shift reset-xcheck check-layout clock-figures scan-shift-selftest reset-xcheck-selftest \
	  check-layout-selftest power-ratio-selftest clock-figures-selftest interface-slack-selftest \
	  check-handoff-selftest; do \
	  $(MAKE) --no-print-directory $$check POWER_WORKLOAD=$(SIGNOFF_OUT) || status=1; \
	done; \
	echo "make signoff: exit status $$status"; exit $$status

# CI runs the bench beside the flow, and the three checks of the placed database side by side. Each job's
# output is printed when it ends.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-steps

ci-steps: bench place early check-floorplan check-floorplan-selftest
