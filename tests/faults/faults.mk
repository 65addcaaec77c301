# Fault cases of the allocation proof and of the done decode checks

FAULTS_DIR ?= build/faults
DECODE_DIR = $(FAULTS_DIR)/decode
READY_DIR = $(FAULTS_DIR)/init_ready

# Bench build and run as the sign-off bench check does them
FAULT_RTL := $(shell jq -r '.files | join(" ")' $(DESIGN_JSON))
FAULT_BENCH := $(shell jq -r '.bench.files | join(" ")' $(DESIGN_JSON))
FAULT_BENCH_INC := $(addprefix -I,$(shell jq -r '.bench.inc | join(" ")' $(DESIGN_JSON)))
FAULT_BENCH_TOP := $(shell jq -r '.bench.top' $(DESIGN_JSON))
FAULT_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
FAULT_MODELS := tests/faults/cells.sv $(wildcard rtl/macro_models/*.v)
FAULT_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module $(FAULT_BENCH_TOP) -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# Done decode cases: path:line:input:change, where input is the line's AND (line) or its high or low nibble input,
# and change is stuck at 0, stuck at 1 or inv. Stuck at 0 is caught by the reuse check, the others by the silent tags.
DECODE_CASES ?= 0:34:line:0 0:157:low:0 0:255:high:0 1:0:line:0 1:109:low:0 1:200:high:0 \
  0:34:low:1 1:17:high:1 1:102:low:1 1:238:high:1 1:68:low:inv 1:85:high:1

# A caught fault can leave a request that never completes, and the test then ends at the watchdog.
# The watchdog is moved from 3 ms to 600 us, twice the length of the test, to keep such cases short.
DECODE_LIMIT_NS ?= 600000

# Wider sweep: every fifth line stuck at 0, and every fifteenth with an input stuck at 1
DECODE_SWEEP ?= $(foreach path,0 1,$(foreach line,$(shell seq 0 5 255),$(path):$(line):line:0) \
  $(foreach line,$(shell seq 3 15 255),$(path):$(line):low:1 $(path):$(line):high:1))

.PHONY: faults proof-faults bench-faults bench-faults-sweep

faults: proof-faults bench-faults

# Allocation proof on a copy whose scoreboard allocates whatever init_ready says
proof-faults:
	@rm -rf $(READY_DIR)
	@mkdir -p $(READY_DIR)/tests
	@cp -r rtl $(READY_DIR)/rtl
	@cp -r tests/formal $(READY_DIR)/tests/formal
	patch -p1 -d $(READY_DIR) < tests/cases/init_ready_mutant.patch
	@echo "proof-faults: proving the allocation rule on the patched copy"
	@start=$$(date +%s); cd $(READY_DIR) && if sby -f -d proof tests/formal/init_ready.sby prove > proof.log 2>&1; then \
	  echo "proof-faults: the proof passed a scoreboard that ignores init_ready"; exit 1; fi; \
	  echo "proof-faults: sby ran in $$(($$(date +%s) - start)) s, log in $(READY_DIR)/proof.log"
	@grep -q "DONE (FAIL" $(READY_DIR)/proof.log && grep -q "failed assertion .*init_ready_props.sv" $(READY_DIR)/proof.log || \
	  { echo "proof-faults: the proof did not fail on its assertion"; tail -5 $(READY_DIR)/proof.log; exit 1; }
	@grep -o "failed assertion .*" $(READY_DIR)/proof.log
	@echo "proof-faults: the proof failed on the patched scoreboard, as it must"

# Bench on a copy whose done decode takes one faulted line from plusargs
$(DECODE_DIR)/obj/bench: $(FAULT_RTL) $(FAULT_BENCH) $(wildcard tb/*.svh) $(FAULT_MODELS) tests/cases/done_decode_faults.py
	@rm -rf $(DECODE_DIR)
	@mkdir -p $(DECODE_DIR)
	@cp -r rtl $(DECODE_DIR)/rtl
	python3 tests/cases/done_decode_faults.py $(DECODE_DIR)/rtl/timeout.sv
	@echo "bench-faults: building the bench on the copy"
	@start=$$(date +%s); \
	  $(FAULT_VERILATOR) --Mdir $(DECODE_DIR)/obj $(FAULT_BENCH_INC) -I$(DECODE_DIR)/rtl $(FAULT_MODELS) \
	    $(patsubst rtl/%,$(DECODE_DIR)/rtl/%,$(FAULT_RTL)) $(FAULT_BENCH) > $(DECODE_DIR)/build.log 2>&1 && \
	  $(MAKE) -s -C $(DECODE_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(DECODE_DIR)/build.log 2>&1 || \
	  { tail -20 $(DECODE_DIR)/build.log; exit 1; }; \
	  echo "bench-faults: built in $$(($$(date +%s) - start)) s"

bench-faults: $(DECODE_DIR)/obj/bench
	@echo "bench-faults: test=timeout on the copy with no fault"
	@start=$$(date +%s); $< +verilator+seed+1 +test=timeout +period_ns=$(FAULT_PERIOD_NS) > $(DECODE_DIR)/no_fault.log 2>&1; \
	  tail -5 $(DECODE_DIR)/no_fault.log | grep -qx "BENCH PASS" || \
	  { echo "bench-faults: the copy fails with no fault"; grep "ERROR" $(DECODE_DIR)/no_fault.log | head; exit 1; }; \
	  echo "bench-faults: passed with no fault in $$(($$(date +%s) - start)) s"
	@printf '%s\n' $(DECODE_CASES) | xargs -P $(THREADS) -I{} \
	  sh tests/faults/decode_case.sh $< $(DECODE_DIR) $(FAULT_PERIOD_NS) $(DECODE_LIMIT_NS) {} || \
	  { echo "bench-faults: a case was not caught by the done decode check"; exit 1; }
	@echo "bench-faults: every case failed on the done decode check, as it must"

# Every sweep case must fail; other checks may catch some first
bench-faults-sweep: $(DECODE_DIR)/obj/bench
	@echo "bench-faults: sweep of $(words $(DECODE_SWEEP)) cases, $(THREADS) at a time"
	@printf '%s\n' $(DECODE_SWEEP) | xargs -P $(THREADS) -I{} \
	  sh tests/faults/decode_case.sh $< $(DECODE_DIR) $(FAULT_PERIOD_NS) $(DECODE_LIMIT_NS) {} | tee $(DECODE_DIR)/sweep.txt; true
	@echo "bench-faults: $$(grep -c ': caught in' $(DECODE_DIR)/sweep.txt) caught by the done decode check," \
	  "$$(grep -c ': failed in' $(DECODE_DIR)/sweep.txt) by another check first, $$(grep -c ': passed in' $(DECODE_DIR)/sweep.txt) not caught"
	@test $$(grep -c ': \(caught\|failed\|passed\) in' $(DECODE_DIR)/sweep.txt) -eq $(words $(DECODE_SWEEP)) || \
	  { echo "bench-faults: some sweep cases gave no verdict"; exit 1; }
	@! grep -q ': passed in' $(DECODE_DIR)/sweep.txt
