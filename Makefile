# Reorder engine: bench, flow and sign-off entry points
SIGNOFF_CONFIG := signoff/reorder_engine.toml

.PHONY: all bench ci signoff lint

all: bench

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module reorder_engine rtl/reorder_pkg.sv $(filter-out rtl/reorder_pkg.sv,$(wildcard rtl/*.sv)) rtl/models/*.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

include flow/flow.mk
-include model/model.mk

ci: bench place early check-floorplan check-floorplan-selftest
