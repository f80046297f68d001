# Reorder engine: bench, flow and sign-off entry points
SIGNOFF_CONFIG := signoff/reorder_engine.toml

.PHONY: all bench bench-miss-range release-depth release-depth-selftest ci ci-steps signoff signoff-record lint \
  worst-paths handoff-figures handoff-figures-fault

all: bench

include tb/directed.mk

# The clock gate wrapper instantiates the kit's ICG cell, whose model is in the platform's sequential cells.
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module reorder_engine rtl/reorder_pkg.sv $(filter-out rtl/reorder_pkg.sv,$(wildcard rtl/*.sv)) rtl/models/*.sv \
	  -v $(ASAP7_SEQ_CELLS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory bench-miss-range
	$(MAKE) --no-print-directory release-depth release-depth-selftest
	$(MAKE) --no-print-directory bank-latency bank-latency-selftest bank-latency-requesters \
	  bank-latency-requesters-selftest
	$(MAKE) --no-print-directory next-row next-row-selftest bench-seeds
	$(MAKE) --no-print-directory directed directed-selftest

# The bench with the top's MISS_ENTRIES at the ends of its specified range, 8 and 32. The signoff command's bench
# may not set a parameter, so this build defines BENCH_MISS_ENTRIES and the bench passes it to the top. A run passes
# when it prints BENCH PASS and no error. MISS_RANGE_RUNS="workload idle ..." runs more of the bench's runs.
MISS_RANGE = 8 32
MISS_RANGE_RUNS ?= miss
MISS_RANGE_WORK = build/miss_range
MISS_RANGE_JOBS ?= 3
BENCH_SOURCES = rtl/models/*.sv tb/icg_cell.sv rtl/reorder_pkg.sv $(filter-out rtl/reorder_pkg.sv,$(wildcard rtl/*.sv)) \
  tb/ref_model.sv tb/reorder_engine_tb.sv

bench-miss-range:
	@status=0; \
	for entries in $(MISS_RANGE); do \
	  work=$(MISS_RANGE_WORK)/$$entries; \
	  rm -rf $$work; mkdir -p $$work; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(MISS_RANGE_JOBS) \
	      --top-module reorder_engine_tb -DBENCH_MISS_ENTRIES=$$entries --Mdir $$work/obj -o bench \
	      $(BENCH_SOURCES) > $$work/build.log 2>&1; then \
	    echo "MISS_ENTRIES=$$entries: bench build failed ($$work/build.log)"; status=1; continue; \
	  fi; \
	  for run in $(MISS_RANGE_RUNS); do \
	    timeout 120 $$work/obj/bench +test=$$run > $$work/$$run.log 2>&1; \
	    if grep -q '^BENCH PASS' $$work/$$run.log && ! grep -q 'BENCH FAIL\|%Error' $$work/$$run.log; then \
	      echo "MISS_ENTRIES=$$entries $$run: pass"; \
	    else \
	      echo "MISS_ENTRIES=$$entries $$run: FAIL ($$work/$$run.log)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The bench with the release FIFO's direct entries at 8, at 11 and at the design's own 12 ('default', no define),
# which a build sets with RELEASE_DIRECT_DEPTH. The signoff command's bench may not set it. At 11 the agreement run
# failed without the eviction fence. Each build runs agreement, workload and soak, and a run passes when it prints
# BENCH PASS and no error. The swapped-pair figures are printed but not judged here, because a smaller FIFO may lower
# them.
RELEASE_DEPTHS = 8 11 default
RELEASE_DEPTH_RUNS ?= agreement workload soak
RELEASE_DEPTH_WORK = build/release_depth
RELEASE_DEPTH_JOBS ?= 3
RELEASE_DEPTH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(RELEASE_DEPTH_JOBS) --top-module reorder_engine_tb

release-depth:
	@status=0; \
	for depth in $(RELEASE_DEPTHS); do \
	  work=$(RELEASE_DEPTH_WORK)/$$depth; \
	  define=$$([ $$depth = default ] || echo -DRELEASE_DIRECT_DEPTH=$$depth); \
	  rm -rf $$work; mkdir -p $$work; \
	  if ! $(RELEASE_DEPTH_BUILD) $$define --Mdir $$work/obj -o bench $(BENCH_SOURCES) > $$work/build.log 2>&1; then \
	    echo "direct entries $$depth: bench build failed ($$work/build.log)"; status=1; continue; \
	  fi; \
	  for run in $(RELEASE_DEPTH_RUNS); do \
	    timeout 120 $$work/obj/bench +test=$$run > $$work/$$run.log 2>&1; \
	    figures=$$(sed -n 's/^FIGURE \(swapped_hit_[a-z]*\)_per_cycle \(.*\)/\1 \2/p' $$work/$$run.log | paste -sd, - | sed "s/,/, /g"); \
	    if grep -q '^BENCH PASS' $$work/$$run.log && ! grep -q 'BENCH FAIL\|%Error' $$work/$$run.log; then \
	      echo "direct entries $$depth $$run: pass$${figures:+ ($$figures)}"; \
	    else \
	      grep -m 1 'BENCH FAIL\|%Error' $$work/$$run.log; \
	      echo "direct entries $$depth $$run: FAIL ($$work/$$run.log)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The same bench at 8 direct entries on a copy of the release engine whose eviction fence is tied off
# (scripts/release_fence_fault.py). The agreement run with seed 21 must then fail on a record write that comes
# before the release of a frame that its key's row drain took; with the fence it passes. Since the row drain from a
# row's last position, seeds 1 to 25 of agreement and soak at 11 and 12 entries meet that order in no run without
# the fence.
release-depth-selftest:
	@work=$(RELEASE_DEPTH_WORK)/fault; \
	rm -rf $$work; mkdir -p $$work; \
	python3 scripts/release_fence_fault.py rtl/release_engine.sv $$work/release_engine.sv > /dev/null || exit 1; \
	if ! $(RELEASE_DEPTH_BUILD) -DRELEASE_DIRECT_DEPTH=8 --Mdir $$work/obj -o bench \
	    $(filter-out rtl/release_engine.sv,$(BENCH_SOURCES)) $$work/release_engine.sv > $$work/build.log 2>&1; then \
	  echo "selftest: build without the fence failed ($$work/build.log)"; exit 1; \
	fi; \
	timeout 120 $$work/obj/bench +test=agreement +seed=21 > $$work/agreement.log 2>&1; \
	says='observed record write [^,]*, but'; \
	if ! grep -q "^BENCH FAIL.*$$says" $$work/agreement.log; then \
	  echo "selftest: agreement without the fence did not fail on a record write ahead of a release"; \
	  grep -m 2 '^BENCH' $$work/agreement.log; exit 1; \
	fi; \
	echo "no fence, 8 direct entries, agreement seed 21: $$(grep -m 1 '^BENCH FAIL' $$work/agreement.log)"
	@echo "selftest: the agreement run caught the record write-back without the fence"

# Every run of the bench with seeds 1 to BENCH_SEEDS, where the signoff command runs seed 1 only. A run passes when
# it prints BENCH PASS within its time limit. At 99565f4 the soak run with seed 27 hung on the eviction fence, which
# no run with seed 1 showed.
.PHONY: bench-seeds
BENCH_SEEDS ?= 30
BENCH_SEEDS_WORK = build/bench_seeds
BENCH_SEEDS_RUNS = workload idle bank_latency miss reorder flush evict axi_error core_reset fabric_reset review soak \
  swapped_link held_ahead run_crossing drain_hazards agreement sweep_sizes freed_row replay_drain own_group \
  starved_walker timeout_drain

bench-seeds:
	@rm -rf $(BENCH_SEEDS_WORK); mkdir -p $(BENCH_SEEDS_WORK)
	@$(RELEASE_DEPTH_BUILD) --assert --Mdir $(BENCH_SEEDS_WORK)/obj -o bench $(BENCH_SOURCES) \
	  > $(BENCH_SEEDS_WORK)/build.log 2>&1 || { echo "bench-seeds: build failed ($(BENCH_SEEDS_WORK)/build.log)"; exit 1; }
	@for seed in $$(seq 1 $(BENCH_SEEDS)); do for run in $(BENCH_SEEDS_RUNS); do echo $$run $$seed; done; done | \
	  xargs -P $(RELEASE_DEPTH_JOBS) -L 1 sh -c 'log=$(BENCH_SEEDS_WORK)/$$0.$$1.log; \
	    timeout 200 $(BENCH_SEEDS_WORK)/obj/bench +test=$$0 +seed=$$1 > $$log 2>&1; \
	    grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log || echo "$$0 seed $$1: FAIL ($$log)"' \
	  > $(BENCH_SEEDS_WORK)/failures.txt
	@runs=$$(ls $(BENCH_SEEDS_WORK)/*.log | grep -vc build.log); \
	if [ -s $(BENCH_SEEDS_WORK)/failures.txt ] || [ $$runs -ne $$(( $(BENCH_SEEDS) * $(words $(BENCH_SEEDS_RUNS)) )) ]; then \
	  cat $(BENCH_SEEDS_WORK)/failures.txt; echo "bench-seeds: FAIL, $$runs runs"; exit 1; fi; \
	echo "bench-seeds: $$runs runs with seeds 1 to $(BENCH_SEEDS) pass"

# Unit bench of bank_crossbar alone, which times every bank read from its grant to the requester's register.
# It passes when it prints BANK LATENCY PASS and no error.
.PHONY: bank-latency bank-latency-selftest
BANK_LATENCY_WORK = build/bank_latency
BANK_LATENCY_SOURCES = rtl/models/fakeram_256x64.sv tb/icg_cell.sv rtl/reorder_pkg.sv rtl/clock_gate.sv rtl/bank_ram.sv
BANK_LATENCY_BUILD = verilator --binary --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module bank_latency_tb

bank-latency:
	@work=$(BANK_LATENCY_WORK)/design; \
	rm -rf $$work; mkdir -p $$work; \
	if ! $(BANK_LATENCY_BUILD) --Mdir $$work/obj -o bench $(BANK_LATENCY_SOURCES) rtl/bank_crossbar.sv \
	    tb/bank_latency_tb.sv > $$work/build.log 2>&1; then \
	  echo "bank latency: build failed ($$work/build.log)"; exit 1; \
	fi; \
	timeout 60 $$work/obj/bench > $$work/run.log 2>&1; \
	grep '^FIGURE' $$work/run.log; \
	failures='BANK LATENCY FAIL\|ERROR\|%Error\|%Fatal'; \
	if grep -q '^BANK LATENCY PASS' $$work/run.log && ! grep -q "$$failures" $$work/run.log; then \
	  echo "BANK LATENCY PASS"; \
	else \
	  grep "$$failures" $$work/run.log | head -n 12; \
	  echo "bank latency: FAIL ($$work/run.log)"; exit 1; \
	fi

# The bench runs on a copy of the crossbar behind a wrapper with a planted fault. One more register on the read
# data and one late bank must each fail on the latency, and a stuck row bit of one bank on its data. The copy
# without a fault must pass.
bank-latency-selftest:
	@work=$(BANK_LATENCY_WORK)/fault; \
	rm -rf $$work; mkdir -p $$work; \
	python3 scripts/bank_latency_fault.py rtl/bank_crossbar.sv $$work/bank_crossbar.sv > /dev/null || exit 1; \
	if ! $(BANK_LATENCY_BUILD) --Mdir $$work/obj -o bench $(BANK_LATENCY_SOURCES) $$work/bank_crossbar.sv \
	    tb/bank_latency_tb.sv > $$work/build.log 2>&1; then \
	  echo "selftest: build of the faulty crossbar failed ($$work/build.log)"; exit 1; \
	fi; \
	if ! timeout 60 $$work/obj/bench > $$work/none.log 2>&1 || ! grep -q '^BANK LATENCY PASS' $$work/none.log; then \
	  echo "selftest: the bench failed the copy without a fault ($$work/none.log)"; exit 1; \
	fi; \
	for case in late:"6 cycles after the grant, not 5" bank:"bank 12 row [0-9]*: read data at the requester 6 cycles" \
	    stuck:"bank 9 row [0-9]*: expected word not at the requester"; do \
	  fault=$${case%%:*}; says=$${case#*:}; \
	  if timeout 60 $$work/obj/bench +fault=$$fault > $$work/$$fault.log 2>&1; then \
	    echo "selftest: the bench passed the fault $$fault"; exit 1; \
	  fi; \
	  if ! grep -q "^BANK LATENCY FAIL.*$$says" $$work/$$fault.log; then \
	    echo "selftest: the bench failed the fault $$fault, but not with '$$says'"; \
	    tail -n 3 $$work/$$fault.log; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep '^BANK LATENCY FAIL' $$work/$$fault.log)"; \
	done
	@echo "selftest: the bank latency bench caught all three planted faults"

# The top-level bench with tb/bank_latency_monitor.sv bound into the release engine and the crossbar. The monitor
# times every granted bank read from its grant to its word in the release engine's return register, for each
# requester: a row drain, the walker for the release FIFO and the walker for an eviction. A run passes when it prints
# BENCH PASS and REQUESTER LATENCY PASS and no error, and over the runs each requester must read every bank. These
# are the bench's runs that read the banks, which leaves out core_reset.
.PHONY: bank-latency-requesters bank-latency-requesters-selftest
REQUESTER_LATENCY_WORK = build/bank_latency_requesters
REQUESTER_LATENCY_RUNS = workload idle bank_latency miss reorder flush evict axi_error fabric_reset review soak \
  swapped_link held_ahead run_crossing drain_hazards agreement sweep_sizes freed_row replay_drain own_group \
  starved_walker timeout_drain
REQUESTER_LATENCY_BUILD = verilator --binary --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module reorder_engine_tb
REQUESTER_LATENCY_FAILURES = BENCH FAIL\|REQUESTER LATENCY FAIL\|REQUESTER LATENCY ERROR\|%Error\|%Fatal

bank-latency-requesters:
	@work=$(REQUESTER_LATENCY_WORK)/design; \
	rm -rf $$work; mkdir -p $$work; \
	if ! $(REQUESTER_LATENCY_BUILD) --Mdir $$work/obj -o bench $(BENCH_SOURCES) tb/bank_latency_monitor.sv \
	    > $$work/build.log 2>&1; then \
	  echo "requester latency: build failed ($$work/build.log)"; exit 1; \
	fi; \
	status=0; \
	for run in $(REQUESTER_LATENCY_RUNS); do \
	  timeout 120 $$work/obj/bench +test=$$run > $$work/$$run.log 2>&1; \
	  timed=$$(sed -n 's/^REQUESTER LATENCY \([a-z_]*\): [0-9]* granted, \([0-9]*\) timed.*/\1 \2/p' $$work/$$run.log \
	    | paste -sd, - | sed 's/,/, /g'); \
	  if grep -q '^BENCH PASS' $$work/$$run.log && grep -q '^REQUESTER LATENCY PASS' $$work/$$run.log \
	      && ! grep -q '$(REQUESTER_LATENCY_FAILURES)' $$work/$$run.log; then \
	    echo "$$run: pass, reads timed: $$timed"; \
	  else \
	    grep '$(REQUESTER_LATENCY_FAILURES)' $$work/$$run.log | head -n 4; \
	    echo "$$run: FAIL ($$work/$$run.log)"; status=1; \
	  fi; \
	done; \
	for run in $(REQUESTER_LATENCY_RUNS); do cat $$work/$$run.log; done | awk ' \
	  $$1 == "FIGURE" && $$2 ~ /^bank_latency_[a-z_]+_bank[0-9]+_(reads|min|max)$$/ { \
	    name = $$2; sub(/^bank_latency_/, "", name); \
	    kind = name; sub(/.*_/, "", kind); sub(/_[a-z]+$$/, "", name); \
	    bank = name; sub(/.*_bank/, "", bank); requester = name; sub(/_bank[0-9]+$$/, "", requester); \
	    key = requester " " bank; \
	    if (kind == "reads") reads[key] += $$3; \
	    if (kind == "min" && (!(key in lowest) || $$3 < lowest[key])) lowest[key] = $$3; \
	    if (kind == "max" && (!(key in highest) || $$3 > highest[key])) highest[key] = $$3; \
	  } \
	  END { \
	    split("drain walker_fifo walker_spill", requesters, " "); \
	    missing = ""; \
	    for (r = 1; r <= 3; r++) { \
	      line["reads"] = ""; line["min"] = ""; line["max"] = ""; \
	      for (b = 0; b < 16; b++) { \
	        key = requesters[r] " " b; \
	        if (reads[key] > 0) { \
	          line["reads"] = line["reads"] " " reads[key]; \
	          line["min"] = line["min"] " " lowest[key]; line["max"] = line["max"] " " highest[key]; \
	        } else { \
	          line["reads"] = line["reads"] " 0"; line["min"] = line["min"] " -"; line["max"] = line["max"] " -"; \
	          missing = missing " " requesters[r] "/bank" b; \
	        } \
	      } \
	      printf "%-13s reads by bank 0 to 15:%s\n", requesters[r], line["reads"]; \
	      printf "%-13s min cycles by bank:   %s\n", requesters[r], line["min"]; \
	      printf "%-13s max cycles by bank:   %s\n", requesters[r], line["max"]; \
	    } \
	    if (missing != "") { print "banks not read:" missing; exit 1 } \
	    print "every requester read every bank"; \
	  }' || status=1; \
	if [ $$status -eq 0 ]; then echo "REQUESTER LATENCY PASS"; else echo "REQUESTER LATENCY FAIL ($$work)"; fi; \
	exit $$status

# The same bench on the copy of the crossbar with a planted fault (scripts/bank_latency_fault.py), in which the read
# data of bank 12 comes one cycle late. The copy without a fault must pass, and with the fault the monitor must fail
# on the latency of bank 12 for a drain and an eviction read (bank_latency run) and a walker read for the FIFO (flush
# run). The bench itself may fail as well.
bank-latency-requesters-selftest:
	@work=$(REQUESTER_LATENCY_WORK)/fault; \
	rm -rf $$work; mkdir -p $$work; \
	python3 scripts/bank_latency_fault.py rtl/bank_crossbar.sv $$work/bank_crossbar.sv > /dev/null || exit 1; \
	if ! $(REQUESTER_LATENCY_BUILD) --Mdir $$work/obj -o bench $(filter-out rtl/bank_crossbar.sv,$(BENCH_SOURCES)) \
	    $$work/bank_crossbar.sv tb/bank_latency_monitor.sv > $$work/build.log 2>&1; then \
	  echo "selftest: build with the faulty crossbar failed ($$work/build.log)"; exit 1; \
	fi; \
	timeout 120 $$work/obj/bench +test=bank_latency > $$work/none.log 2>&1; \
	if ! grep -q '^BENCH PASS' $$work/none.log || ! grep -q '^REQUESTER LATENCY PASS' $$work/none.log \
	    || grep -q '$(REQUESTER_LATENCY_FAILURES)' $$work/none.log; then \
	  echo "selftest: the copy without a fault failed ($$work/none.log)"; exit 1; \
	fi; \
	echo "no fault, bank_latency: $$(grep '^REQUESTER LATENCY PASS' $$work/none.log)"; \
	for case in bank_latency:drain bank_latency:walker_spill flush:walker_fifo; do \
	  run=$${case%%:*}; requester=$${case#*:}; \
	  [ -f $$work/$$run.log ] || timeout 120 $$work/obj/bench +test=$$run +fault=bank > $$work/$$run.log 2>&1; \
	  says="bank 12 row [0-9]* $$requester read .*: word in the return register 6 cycles after the grant"; \
	  if ! grep -q "^REQUESTER LATENCY \(FAIL\|ERROR\) $$says" $$work/$$run.log \
	      || ! grep -q '^REQUESTER LATENCY FAIL bank 12 .* 6 cycles after the grant' $$work/$$run.log; then \
	    echo "selftest: the monitor did not fail bank 12 for $$requester in $$run ($$work/$$run.log)"; \
	    grep '^REQUESTER LATENCY \(FAIL\|ERROR\)' $$work/$$run.log | head -n 4; exit 1; \
	  fi; \
	  echo "fault bank, $$run, $$requester: $$(grep -m 1 "^REQUESTER LATENCY \(FAIL\|ERROR\) $$says" $$work/$$run.log)"; \
	done; \
	for run in bank_latency flush; do \
	  echo "fault bank, $$run: $$(grep '^REQUESTER LATENCY FAIL' $$work/$$run.log)"; \
	  echo "fault bank, $$run: $$(grep '^BENCH \(PASS\|FAIL\)' $$work/$$run.log)"; \
	done
	@echo "selftest: the requester latency monitor caught the late bank 12 for every requester"

# The top-level bench with tb/next_row_monitor.sv bound into the context pipeline and the engine core. The monitor
# keeps a shadow of the bitmap RAM from its write port and checks every cycle the pipeline's copies of bits 0 and 1
# of each row, the row that L4 uses and the next-row bits that L4 uses. A run passes when it prints BENCH PASS and
# NEXT ROW MONITOR PASS and no error, and over the runs the monitor must see at least one next-row drain and one
# lookup that the L4 loop gives a next-row write. Every run of the bench runs with its default seed. The bench's
# runs never put a lookup of the key in another row right behind a next-row drain, so seeded runs that do
# (run:seed) are added for the next-row match. Which seeds do depends on the RTL's timing: agreement 3 and 9 and soak 3
# and 10 did at 73120f3, and soak 8, 36 and 38 at the eviction fence of the current RTL.
.PHONY: next-row next-row-selftest
NEXT_ROW_WORK = build/next_row
NEXT_ROW_RUNS = workload idle bank_latency miss reorder flush evict axi_error core_reset fabric_reset review soak \
  swapped_link held_ahead run_crossing drain_hazards agreement sweep_sizes freed_row replay_drain own_group \
  starved_walker timeout_drain agreement:3 agreement:9 soak:3 soak:10 soak:8 soak:36 soak:38
NEXT_ROW_BUILD = verilator --binary --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module reorder_engine_tb
NEXT_ROW_FAILURES = BENCH FAIL\|NEXT ROW MONITOR FAIL\|%Error\|%Fatal
NEXT_ROW_COUNTS = s/^NEXT ROW MONITOR: .* \([0-9]*\) next-row drains, \([0-9]*\) next-row forwards.*/\1 \2/p

# One run of the bench, named run or run:seed, into $$log
define next_row_run
name=$${entry%%:*}; seed=1; case $$entry in *:*) seed=$${entry#*:};; esac; \
log=$$work/$$(echo $$entry | tr : _).log; \
timeout 120 $$work/obj/bench +test=$$name +seed=$$seed > $$log 2>&1
endef

next-row:
	@work=$(NEXT_ROW_WORK)/design; \
	rm -rf $$work; mkdir -p $$work; \
	if ! $(NEXT_ROW_BUILD) --Mdir $$work/obj -o bench $(BENCH_SOURCES) tb/next_row_monitor.sv \
	    > $$work/build.log 2>&1; then \
	  echo "next row: build failed ($$work/build.log)"; exit 1; \
	fi; \
	status=0; drains=0; forwards=0; \
	for entry in $(NEXT_ROW_RUNS); do \
	  $(next_row_run); \
	  counts=$$(sed -n '$(NEXT_ROW_COUNTS)' $$log); \
	  if grep -q '^BENCH PASS' $$log && grep -q '^NEXT ROW MONITOR PASS' $$log && [ -n "$$counts" ] \
	      && ! grep -q '$(NEXT_ROW_FAILURES)' $$log; then \
	    set -- $$counts; drains=$$((drains + $$1)); forwards=$$((forwards + $$2)); \
	    echo "$$entry: pass, $$1 next-row drains, $$2 next-row forwards"; \
	  else \
	    grep '$(NEXT_ROW_FAILURES)' $$log | head -n 4; \
	    echo "$$entry: FAIL ($$log)"; status=1; \
	  fi; \
	done; \
	echo "next-row drains $$drains, next-row forwards $$forwards over the runs"; \
	if [ $$drains -lt 1 ] || [ $$forwards -lt 1 ]; then \
	  echo "next row: the monitor saw no next-row drain or no next-row forward"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "NEXT ROW PASS"; else echo "NEXT ROW FAIL ($$work)"; fi; \
	exit $$status

# The same runs on copies of the context pipeline with a planted fault (scripts/next_row_fault.py). M3, M5 and M9
# break the next-row forwarding, and copies, next_bits and take_row break what the row copy, next-row bit and take
# checks look at. Every fault must fail at least one run, in the monitor or in the bench.
NEXT_ROW_FAULTS = M3 M5 M9 copies next_bits take_row

next-row-selftest:
	@status=0; \
	for fault in $(NEXT_ROW_FAULTS); do \
	  work=$(NEXT_ROW_WORK)/$$fault; \
	  rm -rf $$work; mkdir -p $$work; \
	  python3 scripts/next_row_fault.py rtl/context_pipeline.sv $$work/context_pipeline.sv $$fault > /dev/null \
	    || { status=1; continue; }; \
	  if ! $(NEXT_ROW_BUILD) --Mdir $$work/obj -o bench $(filter-out rtl/context_pipeline.sv,$(BENCH_SOURCES)) \
	      $$work/context_pipeline.sv tb/next_row_monitor.sv > $$work/build.log 2>&1; then \
	    echo "fault $$fault: build failed ($$work/build.log)"; status=1; continue; \
	  fi; \
	  caught=""; \
	  for entry in $(NEXT_ROW_RUNS); do \
	    $(next_row_run); \
	    by=""; \
	    grep -q 'NEXT ROW MONITOR FAIL' $$log && by="monitor"; \
	    if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	      by="$${by:+$$by and }bench"; \
	    fi; \
	    if ! grep -q '^NEXT ROW MONITOR:' $$log; then by="$${by:+$$by and }no monitor summary"; fi; \
	    [ -n "$$by" ] && caught="$$caught $$entry ($$by)"; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    echo "fault $$fault: caught by$$caught"; \
	    echo "fault $$fault: first $$(grep -h -m 1 'NEXT ROW MONITOR FAIL\|BENCH FAIL' $$work/*.log | head -n 1)"; \
	  else \
	    echo "fault $$fault: NOT CAUGHT by any run ($$work)"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "selftest: the next row monitor or the bench caught every planted fault"; \
	else \
	  echo "selftest: FAIL"; \
	fi; \
	exit $$status

include flow/flow.mk
ASAP7_SEQ_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-include model/model.mk

# The project's own checks run on the final views of the ECO stage.
FINAL_NETLIST = $(FLOW_ECO)/6_final.v
FINAL_ODB = $(FLOW_ECO)/6_final.odb
include scripts/scripts.mk

# Sign-off from this checkout, from the layout to the project's own checks. Every step runs, and the target
# fails if any failed.
SIGNOFF_OUT = build/signoff/reorder_engine
signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory power-idle POWER_FLAGS="-D flow=$(FLOW_WORK)" || status=1; \
	$(MAKE) --no-print-directory power-ratio POWER_WORKLOAD=$(SIGNOFF_OUT) || status=1; \
	for check in scan-shift reset-xcheck check-layout clock-figures scan-shift-selftest reset-xcheck-selftest \
	  check-layout-selftest power-ratio-selftest clock-figures-selftest interface-slack-selftest \
	  check-handoff-selftest bank-latency bank-latency-selftest bank-latency-requesters \
	  bank-latency-requesters-selftest release-depth release-depth-selftest next-row next-row-selftest \
	  bench-seeds directed directed-selftest worst-paths; do \
	  $(MAKE) --no-print-directory $$check POWER_WORKLOAD=$(SIGNOFF_OUT) || status=1; \
	done; \
	echo "make signoff: exit status $$status"; exit $$status

# CI runs the bench beside the flow, and the three checks of the placed database side by side. Each job's
# output is printed when it ends.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-steps

ci-steps: bench place early check-floorplan check-floorplan-selftest

# Worst setup and hold paths of the signoff run, for runs/ (the commit and run named by WORST_PATHS_RUN)
WORST_PATHS_RUN ?= the signoff run of build/signoff/reorder_engine
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing "$(WORST_PATHS_RUN)" > build/worst_paths.txt

# Figures of the integration notes, read from a build folder after make signoff
FIGURES_BUILD ?= build
handoff-figures:
	python3 scripts/handoff_figures.py $(FIGURES_BUILD)

# Copies of the build folder, linked file by file, with one hand-off report removed, cut short or garbled must
# each fail on that report, while the build folder itself passes. A faulty file is unlinked before it is written,
# so that the write never reaches the build folder.
FIGURES_FAULT ?= $(CHECKS_WORK)/figures_fault
handoff-figures-fault:
	@rm -rf $(FIGURES_FAULT); mkdir -p $(FIGURES_FAULT)
	@set -e; build=$(abspath $(FIGURES_BUILD)); cd $(FIGURES_FAULT); \
	if ! python3 $(CHECKS_ROOT)/scripts/handoff_figures.py $$build > clean.log 2>&1; then \
	  echo "fault: the figures fail on $$build itself"; tail -n 1 clean.log; exit 1; fi; \
	for case in removed:"cannot read" truncated:"lacks links output hold" garbled:"unparsed line"; do \
	  fault=$${case%%:*}; says=$${case#*:}; \
	  mkdir $$fault; ln -s $$build/signoff $$build/checks $$fault/; cp -rs $$build/handoff $$fault/; \
	  slack=$$fault/handoff/interface_slack.txt; arrival=$$fault/handoff/reorder_engine_FF.arrival; \
	  case $$fault in \
	    removed) rm $$arrival ;; \
	    truncated) rm $$slack; head -n 4 $$build/handoff/interface_slack.txt > $$slack ;; \
	    garbled) rm $$arrival; sed '2s/ [0-9]*$$/ many/' $$build/handoff/reorder_engine_FF.arrival > $$arrival ;; \
	  esac; \
	  if python3 $(CHECKS_ROOT)/scripts/handoff_figures.py $$fault > $$fault.log 2>&1; then \
	    echo "fault: the figures passed the fault $$fault"; exit 1; fi; \
	  if ! grep -q "$$says" $$fault.log; then \
	    echo "fault: the figures failed the fault $$fault, but not with '$$says'"; tail -n 3 $$fault.log; exit 1; fi; \
	  tail -n 1 $$fault.log; \
	done
	@echo "fault: the figures failed on all three planted faults"
