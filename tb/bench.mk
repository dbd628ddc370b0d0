# testbench: built by the simulator into build/bench, one run per line of tb/runs.txt

BENCH_DIR := build/bench
BENCH_TOP := icm_tb
BENCH_FILES := tb/icm_ref_model.sv tb/icm_traffic.sv tb/icm_bench_if.sv tb/icm_bench.sv tb/icm_tb.sv
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/eurydome_icm.json"))["files"])') \
  $(wildcard rtl/macros/*.sv)
BENCH_PERIOD_NS := 1.111
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
VERILATOR ?= verilator

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL) designs/eurydome_icm.json
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --Mdir $(BENCH_DIR)/obj \
	  --top-module $(BENCH_TOP) -o V$(BENCH_TOP) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

# a run passes when its last line is BENCH PASS
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %s  %8s cycles  %6.2f s\n' "$$name" $$verdict "$$cycles" $$seconds; \
	done < tb/runs.txt; \
	test $$failed -eq 0
