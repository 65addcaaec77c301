# Bench at three windows a port, outside sign-off and CI

WINDOWS_DIR ?= build/windows
BENCH_WINDOWS ?= 3
WINDOWS_FAULT_DIR = $(WINDOWS_DIR)/fault

# Bench build as the sign-off bench check does it, with the design's parameter set through the bench's define
WINDOWS_RTL := $(shell jq -r '.files | join(" ")' $(DESIGN_JSON))
WINDOWS_BENCH := $(shell jq -r '.bench.files | join(" ")' $(DESIGN_JSON))
WINDOWS_BENCH_INC := $(addprefix -I,$(shell jq -r '.bench.inc | join(" ")' $(DESIGN_JSON)))
WINDOWS_BENCH_TOP := $(shell jq -r '.bench.top' $(DESIGN_JSON))
WINDOWS_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
WINDOWS_MODELS := tests/faults/cells.sv $(wildcard rtl/macro_models/*.v)
WINDOWS_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DWINDOWS_PER_PORT=$(BENCH_WINDOWS) --cc --main --exe \
  --prefix Vbench --top-module $(WINDOWS_BENCH_TOP) -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000

# Every run of the sign-off bench passes at three windows
WINDOWS_RUNS ?= $(shell jq -r '.bench.plusargs[] | gsub(" "; ":")' $(DESIGN_JSON))

# The fault case: windows 1 and 2 miss the last megabyte of their range
WINDOWS_FAULT_RUNS ?= +test=targets

.PHONY: bench-windows3 bench-windows3-fault

# Build the bench in a folder: $(1) folder, $(2) RTL folder
define windows_build
	@echo "bench-windows3: building the bench at WINDOWS_PER_PORT=$(BENCH_WINDOWS) in $(1)"
	@start=$$(date +%s); \
	  $(WINDOWS_VERILATOR) --Mdir $(1)/obj $(WINDOWS_BENCH_INC) -I$(2) $(WINDOWS_MODELS) \
	    $(patsubst rtl/%,$(2)/%,$(WINDOWS_RTL)) $(WINDOWS_BENCH) > $(1)/build.log 2>&1 && \
	  $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }; \
	  echo "bench-windows3: built in $$(($$(date +%s) - start)) s"
endef

$(WINDOWS_DIR)/obj/bench: $(WINDOWS_RTL) $(WINDOWS_BENCH) $(wildcard tb/*.svh) $(WINDOWS_MODELS) tests/windows/windows.mk
	@rm -rf $(WINDOWS_DIR)/obj
	@mkdir -p $(WINDOWS_DIR)
	$(call windows_build,$(WINDOWS_DIR),rtl)

$(WINDOWS_FAULT_DIR)/obj/bench: $(WINDOWS_RTL) $(WINDOWS_BENCH) $(wildcard tb/*.svh) $(WINDOWS_MODELS) tests/windows/windows.mk \
  tests/cases/window_extra_limit.patch
	@rm -rf $(WINDOWS_FAULT_DIR)
	@mkdir -p $(WINDOWS_FAULT_DIR)
	@cp -r rtl $(WINDOWS_FAULT_DIR)/rtl
	patch -s -p1 -d $(WINDOWS_FAULT_DIR) < tests/cases/window_extra_limit.patch
	$(call windows_build,$(WINDOWS_FAULT_DIR),$(WINDOWS_FAULT_DIR)/rtl)

bench-windows3: $(WINDOWS_DIR)/obj/bench
	@echo "bench-windows3: $(words $(WINDOWS_RUNS)) runs, $(THREADS) at a time"
	@rm -f $(WINDOWS_DIR)/results.txt
	@printf '%s\n' $(WINDOWS_RUNS) | xargs -P $(THREADS) -I{} \
	  sh tests/windows/run_case.sh $< $(WINDOWS_DIR) $(WINDOWS_PERIOD_NS) {} | tee $(WINDOWS_DIR)/results.txt; true
	@passed=$$(grep -c ': passed in' $(WINDOWS_DIR)/results.txt); failed=$$(grep -c ': FAILED in' $(WINDOWS_DIR)/results.txt); \
	  echo "bench-windows3: $$passed passed, $$failed failed"; \
	  test $$passed -eq $(words $(WINDOWS_RUNS)) && test $$failed -eq 0

# Every run of the faulted copy must fail
bench-windows3-fault: $(WINDOWS_FAULT_DIR)/obj/bench
	@rm -f $(WINDOWS_FAULT_DIR)/results.txt
	@printf '%s\n' $(WINDOWS_FAULT_RUNS) | xargs -P $(THREADS) -I{} \
	  sh tests/windows/run_case.sh $< $(WINDOWS_FAULT_DIR) $(WINDOWS_PERIOD_NS) {} | tee $(WINDOWS_FAULT_DIR)/results.txt; true
	@test $$(grep -c ': FAILED in' $(WINDOWS_FAULT_DIR)/results.txt) -eq $(words $(WINDOWS_FAULT_RUNS)) || \
	  { echo "bench-windows3-fault: the bench passed a copy whose windows 1 and 2 miss their last megabyte"; exit 1; }
	@echo "bench-windows3-fault: the bench failed on the faulted copy, as it must"
