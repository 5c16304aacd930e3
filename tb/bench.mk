# Top-level testbench: Verilator build and every run, from the project root
BENCH_DIR ?= build/bench
BENCH_TOP := winchcombe_tb
BENCH_RTL ?= $(wildcard rtl/*.sv models/*.v tb/models/*.v)
BENCH_SOURCES := $(BENCH_RTL) tb/winchcombe_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS ?= 0.943
BENCH_RUNS ?= workload layout82 layout161 exponents partners gap backpressure \
              reset_core reset_ring ring malformed empty
BENCH_SEED ?= 1

VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
                         --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

# A run passes when its last line is BENCH PASS and nothing failed on the way. Lines that
# start with '- ' are the trailer that Verilator prints after $finish.
bench: $(BENCH_BINARY)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
