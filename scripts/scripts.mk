# Project checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),$(CHECKS_ROOT)/build/flow/results/asap7/reorder_engine/base)
FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FINAL_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_CONFIG = $(CHECKS_ROOT)/flow/config.mk
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 3 -exit

# power runs: each activity in its own sign-off run and folder
POWER_CONFIG = signoff/reorder_engine.toml
POWER_WORKLOAD = $(CHECKS_ROOT)/build/signoff/power-workload
POWER_IDLE = $(CHECKS_ROOT)/build/signoff/power-idle

.PHONY: checks checks-selftest scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest \
  check-layout check-layout-selftest power-workload power-idle power-ratio power-ratio-selftest \
  clock-figures clock-figures-selftest

checks: scan-shift reset-xcheck check-layout power-ratio

checks-selftest: scan-shift-selftest reset-xcheck-selftest check-layout-selftest power-ratio-selftest

# scan shift through every chain
scan-shift:
	$(CHECKS_ROOT)/scripts/scan_shift.sh $(FINAL_NETLIST) $(CHECKS_WORK)/scan_shift

# A chain that skips two flops must fail on its length, a scan input tied low on its bits, and a missing
# netlist must fail outright.
scan-shift-selftest:
	@mkdir -p $(CHECKS_WORK)/scan_selftest
	@set -e; cd $(CHECKS_WORK)/scan_selftest; \
	for case in bypass:"flops in all" stuck:"bits wrong"; do \
	  fault=$${case%%:*}; says=$${case#*:}; \
	  python3 $(CHECKS_ROOT)/scripts/scan_shift_fault.py $(FINAL_NETLIST) $$fault.v $$fault; \
	  if $(CHECKS_ROOT)/scripts/scan_shift.sh $$fault.v $$fault > $$fault.log 2>&1; then \
	    echo "selftest: the scan shift passed the fault $$fault"; exit 1; fi; \
	  if ! grep -q "$$says" $$fault.log; then \
	    echo "selftest: the scan shift failed the fault $$fault, but not with '$$says'"; \
	    tail -n 12 $$fault.log; exit 1; fi; \
	  grep "$$says" $$fault.log; \
	done; \
	if $(CHECKS_ROOT)/scripts/scan_shift.sh missing.v missing > missing.log 2>&1; then \
	  echo "selftest: the scan shift passed a missing netlist"; exit 1; fi; \
	cat missing.log
	@echo "selftest: the scan shift caught all three planted faults"

# four-state reset
reset-xcheck:
	$(CHECKS_ROOT)/scripts/reset_xcheck.sh $(FINAL_NETLIST) $(CHECKS_WORK)/reset_xcheck

# A control flop without its reset, in each clock domain, must show as an unknown port.
reset-xcheck-selftest:
	@mkdir -p $(CHECKS_WORK)/reset_selftest
	@set -e; cd $(CHECKS_WORK)/reset_selftest; \
	for port in rel_valid ahb_hreadyout; do \
	  python3 $(CHECKS_ROOT)/scripts/reset_xcheck_fault.py $(FINAL_NETLIST) $$port.v $$port; \
	  if $(CHECKS_ROOT)/scripts/reset_xcheck.sh $$port.v $$port > $$port.log 2>&1; then \
	    echo "selftest: the reset check passed the fault on $$port"; exit 1; fi; \
	  if ! grep -q ": $$port is [xz]" $$port.log; then \
	    echo "selftest: the reset check failed the fault on $$port for another reason"; \
	    tail -n 12 $$port.log; exit 1; fi; \
	  grep -m 1 ": $$port is [xz]" $$port.log; \
	done
	@echo "selftest: the reset check caught both planted faults"

# floorplan targets on the routed database
check-layout:
	CHECK_ODB=$(FINAL_ODB) CHECK_CONFIG=$(CHECKS_CONFIG) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_layout.tcl

# Each fault must turn its item from PASS on the clean database to FAIL.
check-layout-selftest:
	@mkdir -p $(CHECKS_WORK)/layout_selftest
	@set -e; cd $(CHECKS_WORK)/layout_selftest; \
	CHECK_ODB=$(FINAL_ODB) CHECK_CONFIG=$(CHECKS_CONFIG) \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_layout.tcl > clean.log 2>&1 || true; \
	for case in m8_wire:signal-layers slvt:slvt outline:outline; do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  if ! grep -q "^PASS $$item " clean.log; then \
	    echo "selftest: $$item does not pass on $(FINAL_ODB), so the fault $$fault proves nothing"; \
	    grep "$$item" clean.log; exit 1; fi; \
	  FAULT=$$fault FAULT_IN=$(FINAL_ODB) FAULT_OUT=$$fault.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_layout_fault.tcl > $$fault.fault.log 2>&1; \
	  if CHECK_ODB=$$fault.odb CHECK_CONFIG=$(CHECKS_CONFIG) \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_layout.tcl > $$fault.log 2>&1; then \
	    echo "selftest: the layout check passed the fault $$fault"; exit 1; fi; \
	  if ! grep -q "^FAIL $$item " $$fault.log; then \
	    echo "selftest: the layout check failed the fault $$fault, but not on $$item"; cat $$fault.log; exit 1; fi; \
	  grep "^FAIL $$item " $$fault.log; \
	done
	@echo "selftest: the layout check caught all three planted faults"

# idle against full-load standard-cell power
power-workload:
	cd $(CHECKS_ROOT) && signoff run $(POWER_CONFIG) --only power $(POWER_FLAGS) -D activity=workload \
	  -D window_start=workload_start_ns -D window_end=workload_end_ns --out $(POWER_WORKLOAD)

power-idle:
	cd $(CHECKS_ROOT) && signoff run $(POWER_CONFIG) --only power $(POWER_FLAGS) -D activity=idle \
	  -D window_start=idle_start_ns -D window_end=idle_end_ns --out $(POWER_IDLE)

power-ratio:
	python3 $(CHECKS_ROOT)/scripts/power_ratio.py $(POWER_IDLE)/report.json $(POWER_WORKLOAD)/report.json

# A made-up idle report at 10% of the full-load one must pass, and one at 20%, one with a missing figure or a
# failed power check, and one of the workload run must fail. The recipe works in a folder of its own, so the
# report's path is made absolute first.
POWER_WORKLOAD_REPORT = $(abspath $(POWER_WORKLOAD))/report.json
power-ratio-selftest:
	@mkdir -p $(CHECKS_WORK)/power_selftest
	@set -e; cd $(CHECKS_WORK)/power_selftest; \
	for fault in quiet busy missing failed workload; do \
	  python3 $(CHECKS_ROOT)/scripts/power_ratio_fault.py $(POWER_WORKLOAD_REPORT) $$fault.json $$fault; \
	  if python3 $(CHECKS_ROOT)/scripts/power_ratio.py $$fault.json $(POWER_WORKLOAD_REPORT) \
	    > $$fault.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  tail -n 1 $$fault.log; \
	  if [ $$fault = quiet ] && [ $$verdict = fail ]; then \
	    echo "selftest: the ratio failed a 10% idle run"; exit 1; fi; \
	  if [ $$fault != quiet ] && [ $$verdict = pass ]; then \
	    echo "selftest: the ratio passed the fault $$fault"; exit 1; fi; \
	done
	@echo "selftest: the power ratio passed the good input and caught all four planted faults"

# Clock tree figures of the routed database, one openroad session for each corner, and the clock's share of
# power from the two power runs
CLOCK_SPEF ?= $(dir $(FINAL_ODB))6_final.spef
CLOCK_WORK ?= $(CHECKS_WORK)/clock_figures
clock-figures:
	@mkdir -p $(CLOCK_WORK)
	@for corner in slow fast; do \
	  rm -f $(CLOCK_WORK)/$$corner.txt; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CHECKS_ROOT)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=7_clock_$$corner \
	    CORNERS=$$corner CLOCK_ODB=$(abspath $(FINAL_ODB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	    CLOCK_OUT=$(abspath $(CLOCK_WORK))/$$corner.txt > $(CLOCK_WORK)/$$corner.log 2>&1; \
	done
	python3 $(CHECKS_ROOT)/scripts/clock_table.py $(CLOCK_WORK)/slow.txt $(CLOCK_WORK)/fast.txt \
	  $(POWER_WORKLOAD)/report.json $(POWER_IDLE)/report.json $(CLOCK_WORK)/clock_figures.rpt

# A placed database without a clock tree must fail, as must an unparsed line, a missing section and the two
# power reports given the wrong way round.
CLOCK_UNBUILT_ODB ?= $(dir $(FINAL_ODB))../base/3_place.odb
clock-figures-selftest:
	@mkdir -p $(CLOCK_WORK)/selftest
	@set -e; cd $(CLOCK_WORK)/selftest; \
	$(ORFS_ECO) run RUN_SCRIPT=$(CHECKS_ROOT)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=7_clock_selftest \
	  CORNERS=slow CLOCK_ODB=$(abspath $(CLOCK_UNBUILT_ODB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	  CLOCK_OUT=$(abspath $(CLOCK_WORK))/selftest/no_tree.txt > no_tree.log 2>&1; \
	cp ../fast.txt fast.txt; \
	sed '$$i clock core_clk latency 336.2' ../slow.txt > unparsed.txt; \
	grep -v 'clock core_clk port_registers' ../slow.txt > missing.txt; \
	for case in no_tree:"no clock tree" unparsed:"unparsed line" missing:"lacks" swapped:"not test=workload"; do \
	  fault=$${case%%:*}; says=$${case#*:}; \
	  slow=$$fault.txt; full=$(abspath $(POWER_WORKLOAD))/report.json; idle=$(abspath $(POWER_IDLE))/report.json; \
	  if [ $$fault = swapped ]; then slow=../slow.txt; full=$$idle; fi; \
	  if python3 $(CHECKS_ROOT)/scripts/clock_table.py $$slow fast.txt $$full $$idle $$fault.rpt > $$fault.out 2>&1; then \
	    echo "selftest: the clock figures passed the fault $$fault"; exit 1; fi; \
	  if ! grep -q "$$says" $$fault.out; then \
	    echo "selftest: the clock figures failed the fault $$fault, but not with '$$says'"; cat $$fault.out; exit 1; fi; \
	  tail -n 1 $$fault.out; \
	done
	@echo "selftest: the clock figures caught all four planted faults"
