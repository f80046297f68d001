# Directed runs of tb/directed_tb.sv
.PHONY: directed directed-selftest

DIRECTED_WORK ?= build/directed
DIRECTED_JOBS ?= 3
DIRECTED_BENCH ?= tb/directed_tb.sv
DIRECTED_RUNS = idle_age idle_enable idle_wrap victim victim_wrap starve_unread starve_shared starve_victim reset \
  timeout_window timeout_enable timeout_wrap walker_mark bar_clean timeout_lock timeout_lock_random
DIRECTED_RTL = rtl/reorder_pkg.sv $(filter-out rtl/reorder_pkg.sv,$(wildcard rtl/*.sv))
DIRECTED_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(DIRECTED_JOBS) \
  --top-module directed_tb
DIRECTED_FAILURES = BENCH FAIL\|%Error\|%Fatal

# One run into $$work/$$run.log, setting $$verdict to pass or FAIL
define directed_run
log=$$work/$$run.log; \
timeout 120 $$work/obj/bench +test=$$run > $$log 2>&1; code=$$?; \
if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '$(DIRECTED_FAILURES)' $$log; then \
  verdict=pass; \
else \
  verdict=FAIL; \
fi
endef

# Idle ages and the sweep, also past the wrap of the 15-bit tick stamp, the fill victim, the sweep's evictions and the
# fill victim with link hits taking every arbiter cycle until the stamp has wrapped (starve_*), the port flops in core
# reset, the reorder timers, the idle mark that a walk done writes back behind hold evictions of its key
# (walker_mark), the record write-back of a context that only a BAR moved, evicted by the sweep, a fill and the hold
# command (bar_clean), and reorder timeouts that find their keys locked by flushes (timeout_lock, timeout_lock_random).
# A run passes when it ends with exit code 0 within 120 s and prints BENCH PASS and no error.
# The fragment sets all that it uses, so it also runs alone (make -f tb/directed.mk directed), for example in a
# checkout of another commit with DIRECTED_BENCH set to this bench.
directed:
	@work=$(DIRECTED_WORK)/design; \
	rm -rf $$work; mkdir -p $$work; \
	if ! $(DIRECTED_BUILD) --Mdir $$work/obj -o bench rtl/models/*.sv tb/icg_cell.sv $(DIRECTED_RTL) \
	    $(DIRECTED_BENCH) > $$work/build.log 2>&1; then \
	  echo "directed: build failed ($$work/build.log)"; echo "DIRECTED FAIL"; exit 1; \
	fi; \
	status=0; \
	for run in $(DIRECTED_RUNS); do \
	  $(directed_run); \
	  if [ $$verdict = pass ]; then echo "$$run: pass"; else echo "$$run: FAIL ($$log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "DIRECTED PASS"; else echo "DIRECTED FAIL"; fi; \
	exit $$status

# The runs on copies of the RTL with one fault planted back (scripts/directed_fault.py). Every run listed for a fault
# must fail on its copy. The other runs are run and shown as well.
DIRECTED_FAULTS = age:idle_age,idle_enable,idle_wrap,victim,victim_wrap,starve_unread,starve_shared,starve_victim \
  mark:idle_wrap,victim_wrap,starve_shared,starve_victim quiet:starve_unread \
  flags:idle_age,idle_wrap,starve_unread,starve_shared unmark:idle_wrap reset:reset \
  timer:timeout_window,timeout_enable,timeout_wrap epoch:timeout_window,timeout_enable,timeout_wrap own:walker_mark \
  bar:bar_clean lock:timeout_lock,timeout_lock_random

directed-selftest:
	@status=0; \
	for entry in $(DIRECTED_FAULTS); do \
	  fault=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr , ' '); \
	  work=$(DIRECTED_WORK)/fault_$$fault; \
	  rm -rf $$work; mkdir -p $$work; \
	  if ! python3 scripts/directed_fault.py $$fault rtl $$work/rtl > $$work/files.txt; then \
	    echo "fault $$fault: the fault could not be planted"; status=1; continue; \
	  fi; \
	  sources=""; \
	  for file in $(DIRECTED_RTL); do \
	    copy=$$work/rtl/$$(basename $$file); \
	    if [ -f $$copy ]; then sources="$$sources $$copy"; else sources="$$sources $$file"; fi; \
	  done; \
	  if ! $(DIRECTED_BUILD) --Mdir $$work/obj -o bench rtl/models/*.sv tb/icg_cell.sv $$sources \
	      $(DIRECTED_BENCH) > $$work/build.log 2>&1; then \
	    echo "fault $$fault: build failed ($$work/build.log)"; status=1; continue; \
	  fi; \
	  for run in $(DIRECTED_RUNS); do \
	    $(directed_run); \
	    first=$$(grep -m 1 '$(DIRECTED_FAILURES)' $$log); \
	    case " $$expected " in \
	      *" $$run "*) \
	        if [ $$verdict = FAIL ]; then \
	          echo "fault $$fault, $$run: fails as it must: $${first:-no BENCH PASS, exit code $$code}"; \
	        else \
	          echo "fault $$fault, $$run: NOT CAUGHT ($$log)"; status=1; \
	        fi ;; \
	      *) echo "fault $$fault, $$run: $$verdict$${first:+: $$first}" ;; \
	    esac; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "DIRECTED SELFTEST PASS"; else echo "DIRECTED SELFTEST FAIL"; fi; \
	exit $$status
